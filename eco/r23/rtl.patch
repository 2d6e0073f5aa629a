--- a/rtl/iqe_xfer.sv
+++ b/rtl/iqe_xfer.sv
@@ -58,7 +58,9 @@
     end
   end
 
-  assign busy = in_flight | pending;
+  // At the first edge of a reset the ACK synchronizer clears while REQ is cleared one edge later, so
+  // in_flight reads 1 for that edge. started masks it, and pending is never set without started.
+  assign busy = (in_flight & started) | pending;
   assign idle = started & ~busy;
 
   // The clk_dsp end is reset only once the ring end is, through its started
