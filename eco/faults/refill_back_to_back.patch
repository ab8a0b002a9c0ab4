A deliberate test bug: refill_ready stays high in the cycle after an
accepted beat, so refill can take beats in two cycles in a row, against the
interface rule of at most one beat in two cycles.
--- a/rtl/ingest.sv
+++ b/rtl/ingest.sv
@@ -154,7 +154,7 @@
             skid_valid <= skid_valid_next;
             refill_port_valid <= refill_port_valid_next;
             in_ready_q <= ingest_allowed & ~(port_valid_next & skid_valid_next);
-            refill_ready_q <= refill_allowed & ~refill_port_valid_next;
+            refill_ready_q <= refill_allowed & (~refill_port_valid | pop_refill);
         end
     end
 
