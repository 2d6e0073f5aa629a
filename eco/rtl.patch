--- a/rtl/iqe_rotator.sv
+++ b/rtl/iqe_rotator.sv
@@ -1,7 +1,8 @@
 // Phase rotator on the filter outputs, with its own angle for each sample of
 // the pair. Every product of a filter output and an angle component is split
 // at the filter output's top byte into two partial products, which are
-// registered, then added with the rounding offset, and the sums are saturated.
+// registered, then added with the rounding offset, and the sums are saturated
+// to +-2047.
 module iqe_rotator
   import iqe_pkg::*;
 (
@@ -26,7 +27,9 @@
   localparam logic signed [TOTAL_W-1:0] HALF = TOTAL_W'(1) <<< (ANGLE_FRAC - 1);
 
   localparam logic signed [SAMPLE_W-1:0] SAMPLE_MAX = {1'b0, {(SAMPLE_W - 1){1'b1}}};
-  localparam logic signed [SAMPLE_W-1:0] SAMPLE_MIN = {1'b1, {(SAMPLE_W - 1){1'b0}}};
+  // The floor is -SAMPLE_MAX and not the lowest code, so that a result can be negated in
+  // SAMPLE_W bits, as the DAC lane does with Q for the inverted spectrum.
+  localparam logic signed [SAMPLE_W-1:0] SAMPLE_MIN = -SAMPLE_MAX;
 
   // operands, indexed [sample][0 = I, 1 = Q] and [sample][0 = cos, 1 = sin]
   logic signed [FILT_W-1:0] filtered [2][2];
