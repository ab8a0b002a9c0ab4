The reference model no longer assumes that a texture keeps its bucket when its older records leave
while newer ones are still on their way in, because the bucket can then be freed and a new one started.
The sample queue interface allows this (Drain scheduling, Spill and refill, and Where requests meet: a
bucket that drains empty is freed, and a record of its texture that arrives later opens a new bucket,
whose first page starts on a page boundary). The model counted the texture's removals across both
buckets and reported an episode that ended inside a page where the design moved whole pages (spill 222
of run 83).

--- a/tb/sq_reference_pkg.sv
+++ b/tb/sq_reference_pkg.sv
@@ -401,6 +401,20 @@
             end
         endfunction
 
+        // When the older records of a texture have all left and its other records arrived
+        // in the last 16 cycles, these may still be on their way to the bucket match. The
+        // bucket can then close and be freed, and they start a new one on a page boundary.
+        function bit only_recent_left(int name);
+            for (int lane = 0; lane < NUM_LANES; lane++) begin
+                int list;
+                list = name * NUM_LANES + lane;
+                if (order.exists(list) && cycle - appended_at[order[list][0]] > 16) begin
+                    return 1'b0;
+                end
+            end
+            return 1'b1;
+        endfunction
+
         // Take a record off its list, which must be at the head
         function void list_pop(int unsigned key, int lane, logic [15:0] texture, string port);
             int list;
@@ -447,6 +461,8 @@
             texture_records[int'(texture)]--;
             if (texture_records[int'(texture)] == 0) begin
                 texture_records.delete(int'(texture));
+            end else if (only_recent_left(int'(texture))) begin
+                head_known[int'(texture)] = 1'b0;
             end
         endfunction
 
