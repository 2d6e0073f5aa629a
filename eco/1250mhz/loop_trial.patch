--- a/rtl/iqe_pn_gen.sv
+++ b/rtl/iqe_pn_gen.sv
@@ -5,6 +5,10 @@
 // offset is added to both shaped samples, a 32-bit accumulator turns them into
 // the phases of sample 0 and sample 1, and a quarter-wave table gives cos and
 // sin of each phase two cycles later.
+// Trial form for the 1.25 GHz grade, not its RTL: the shaping loop and the
+// phase accumulator compute release 2.2's sums bit for bit, with the carries
+// of their last adds in written-out Kogge-Stone trees and the reset folded
+// into the last stage.
 module iqe_pn_gen
   import iqe_pkg::*;
 (
@@ -190,36 +194,77 @@
   // shaping loop
   // Y - (Y >>> K-1) + (Y >>> 2K) + U as two carry-save levels and one
   // carry-propagate add; the +1 of the negation rides in the free carry LSB.
+  // The select stays an OR over every set bit of shape, as in release 2.2,
+  // so the sum is the same for any value of that register and not only for a
+  // one-hot K. The equivalence check needs this, since it lets registers power
+  // up in any state.
   logic signed [39:0] y;
   logic [39:0] loop_minus;
   logic [39:0] loop_plus;
+  logic [39:0] u_wide;
   logic [39:0] first_sum;
-  logic [38:0] first_carry;
-  logic [39:0] second_in;
+  logic [39:0] first_carry;
   logic [39:0] second_sum;
-  logic [38:0] second_carry;
-  logic [39:0] u_wide;
+  logic [39:0] second_carry;
+  logic [39:0] loop_carry;
+  (* keep *) logic [39:0] y_or_u;
+  (* keep *) logic [39:0] carry_or_plus;
+  (* keep *) logic [39:0] loop_zero;
+  (* keep *) logic [39:0] loop_one;
+
+  // shift select, pairs of terms per bit
+  // The pairs are kept because synthesis otherwise shares terms between bits
+  // and builds a deeper select.
+  for (genvar i = 0; i < 40; i++) begin : g_select
+    (* keep *) logic [7:0] minus_pair;
+    (* keep *) logic [7:0] plus_pair;
+    for (genvar pair = 0; pair < 8; pair++) begin : g_pair
+      localparam int K = 2 * pair + 1;
+      localparam int MINUS_LOW = (i + K - 1 > 39) ? 39 : i + K - 1;
+      localparam int MINUS_HIGH = (i + K > 39) ? 39 : i + K;
+      localparam int PLUS_LOW = (i + 2 * K > 39) ? 39 : i + 2 * K;
+      localparam int PLUS_HIGH = (i + 2 * K + 2 > 39) ? 39 : i + 2 * K + 2;
+      if (K < 15) begin : g_two
+        assign minus_pair[pair] = (shape[K] & y[MINUS_LOW]) | (shape[K+1] & y[MINUS_HIGH]);
+        assign plus_pair[pair] = (shape[K] & y[PLUS_LOW]) | (shape[K+1] & y[PLUS_HIGH]);
+      end else begin : g_one
+        assign minus_pair[pair] = shape[K] & y[MINUS_LOW];
+        assign plus_pair[pair] = shape[K] & y[PLUS_LOW];
+      end
+    end
+    assign loop_minus[i] = |minus_pair;
+    assign loop_plus[i] = |plus_pair;
+  end
 
-  assign loop_minus = ~shift_by_shape(y, shape, 1, -1);
-  assign loop_plus = shift_by_shape(y, shape, 2, 0);
+  // carry-save levels
+  // U is ready at the edge and the shifted words only after the select, so the
+  // first level takes Y, U and ~minus, and the second takes plus. Each level
+  // is split at a kept XOR of two of its inputs, which also gives the carry:
+  // where those two differ it is the third input, else either of them. This
+  // keeps synthesis off the slow full-adder cell.
   assign u_wide = {{17{u[22]}}, u};
+  assign y_or_u = y ^ u_wide;
+  assign first_sum = ~(y_or_u ^ loop_minus);
+  assign first_carry = {(y_or_u[38:0] & ~loop_minus[38:0]) | (~y_or_u[38:0] & y[38:0]), 1'b1};
+  assign carry_or_plus = first_carry ^ loop_plus;
+  assign second_sum = first_sum ^ carry_or_plus;
+  assign second_carry = {(carry_or_plus[38:0] & first_sum[38:0])
+                       | (~carry_or_plus[38:0] & loop_plus[38:0]), 1'b0};
+
+  // carry-propagate add
+  // The reset is taken into both sum candidates, which are ready before the
+  // carries, so the carry only chooses between them.
+  iqe_prefix_carries #(.WIDTH(40)) u_loop_carries (
+    .a(second_sum),
+    .b(second_carry),
+    .carry(loop_carry)
+  );
 
-  assign first_sum = y ^ loop_minus ^ loop_plus;
-  assign first_carry = (y[38:0] & loop_minus[38:0])
-                     | (y[38:0] & loop_plus[38:0])
-                     | (loop_minus[38:0] & loop_plus[38:0]);
-  assign second_in = {first_carry, 1'b1};
-  assign second_sum = first_sum ^ second_in ^ u_wide;
-  assign second_carry = (first_sum[38:0] & second_in[38:0])
-                      | (first_sum[38:0] & u_wide[38:0])
-                      | (second_in[38:0] & u_wide[38:0]);
+  assign loop_zero = (second_sum ^ second_carry) & {40{rst_dsp_n}};
+  assign loop_one = ~(second_sum ^ second_carry) & {40{rst_dsp_n}};
 
   always_ff @(posedge clk_dsp) begin
-    if (!rst_dsp_n) begin
-      y <= '0;
-    end else begin
-      y <= second_sum + {second_carry, 1'b0};
-    end
+    y <= (loop_carry & loop_one) | (~loop_carry & loop_zero);
   end
 
   // sample 0 of the pair, YA = Y - rnd(Y, K) + XA3
@@ -249,6 +294,23 @@
   logic [31:0] da6;
   logic [31:0] acc;
   logic [9:0]  theta [2];
+  logic [31:0] acc_carry;
+  (* keep *) logic [31:0] acc_zero;
+  (* keep *) logic [31:0] acc_one;
+
+  // the same last stage as the loop's
+  iqe_prefix_carries #(.WIDTH(32)) u_acc_carries (
+    .a(acc),
+    .b(ds),
+    .carry(acc_carry)
+  );
+
+  assign acc_zero = (acc ^ ds) & {32{rst_dsp_n}};
+  assign acc_one = ~(acc ^ ds) & {32{rst_dsp_n}};
+
+  always_ff @(posedge clk_dsp) begin
+    acc <= (acc_carry & acc_one) | (~acc_carry & acc_zero);
+  end
 
   always_ff @(posedge clk_dsp) begin
     if (!rst_dsp_n) begin
@@ -256,7 +318,6 @@
       db <= '0;
       ds <= '0;
       da6 <= '0;
-      acc <= '0;
       theta[0] <= '0;
       theta[1] <= '0;
     end else begin
@@ -264,7 +325,6 @@
       db <= offset + y[39:8] + 32'(y[7]);
       ds <= da + db;
       da6 <= da;
-      acc <= acc + ds;
       theta[0] <= acc[31:22];
       theta[1] <= 10'((acc + da6) >> 22);
     end
@@ -318,3 +378,50 @@
   assign sin1 = sin_value[1];
 
 endmodule
+
+// Carries of a + b in a Kogge-Stone tree: carry[i] goes into bit i. Levels
+// alternate between inverted and true polarity, so that each node is one
+// AOI21 or OAI21 and each transfer one NAND2 or NOR2, and every level is kept
+// as written.
+module iqe_prefix_carries #(
+  parameter int WIDTH = 40
+) (
+  input  logic [WIDTH-1:0] a,
+  input  logic [WIDTH-1:0] b,
+  output logic [WIDTH-1:0] carry
+);
+
+  localparam int LEVELS = $clog2(WIDTH - 1);
+
+  // odd levels hold the complements
+  (* keep *) logic [WIDTH-1:0] carry_out [LEVELS+1];
+  (* keep *) logic [WIDTH-1:0] transfer [LEVELS+1];
+
+  assign carry_out[0] = a & b;
+  assign transfer[0] = a | b;
+
+  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
+    localparam int SPAN = 1 << (level - 1);
+    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
+      if (i < SPAN) begin : g_pass
+        assign carry_out[level][i] = ~carry_out[level-1][i];
+        assign transfer[level][i] = ~transfer[level-1][i];
+      end else if (level % 2 == 1) begin : g_inverted
+        assign carry_out[level][i] = ~(carry_out[level-1][i]
+                                       | (transfer[level-1][i] & carry_out[level-1][i-SPAN]));
+        assign transfer[level][i] = ~(transfer[level-1][i] & transfer[level-1][i-SPAN]);
+      end else begin : g_true
+        assign carry_out[level][i] = ~(carry_out[level-1][i]
+                                       & (transfer[level-1][i] | carry_out[level-1][i-SPAN]));
+        assign transfer[level][i] = ~(transfer[level-1][i] | transfer[level-1][i-SPAN]);
+      end
+    end
+  end
+
+  if (LEVELS % 2 == 1) begin : g_odd
+    assign carry = {~carry_out[LEVELS][WIDTH-2:0], 1'b0};
+  end else begin : g_even
+    assign carry = {carry_out[LEVELS][WIDTH-2:0], 1'b0};
+  end
+
+endmodule
