A deliberate test bug: a link write goes to the register file even while a crossing
reads its word, instead of waiting in the write buffer. The design's own assertion on
that collision goes too, as in a netlist, so that the register-file model alone must
catch it.
--- a/rtl/queue_manager.sv
+++ b/rtl/queue_manager.sv
@@ -288,8 +288,8 @@
 
     always_comb begin
         for (int lane = 0; lane < 4; lane++) begin
-            buffer_blocked[lane] = link_read[lane] & (buffer_word[lane] == link_read_word[lane]);
-            incoming_blocked[lane] = link_read[lane] & (link_page[lane][6:2] == link_read_word[lane]);
+            buffer_blocked[lane] = 1'b0;
+            incoming_blocked[lane] = 1'b0;
             write_buffered[lane] = buffer_valid[lane] & ~buffer_blocked[lane];
             write_incoming[lane] = link_write[lane] & ~write_buffered[lane] & ~incoming_blocked[lane];
             merge_incoming[lane] = link_write[lane] & buffer_valid[lane] & ~write_buffered[lane]
@@ -824,9 +824,6 @@
                                 lane, bank_read_page[lane]);
                 assert (!(store_incoming[lane] && buffer_valid[lane] && !write_buffered[lane]))
                     else $error("queue_manager: lane %0d link write buffer overflows", lane);
-                assert (!(link_read[lane] && ram_write[lane] && link_read_word[lane] == ram_write_word[lane]))
-                    else $error("queue_manager: lane %0d reads and writes link word %0d together",
-                                lane, link_read_word[lane]);
             end
         end
     end
