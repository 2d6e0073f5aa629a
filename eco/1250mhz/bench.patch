--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,8 +8,11 @@
 makes both clocks itself and runs from the project root. Release 2.2 is
 built from a patched copy of the repository in ``build/r22/src/``, so the
 bench reads its cases from ``build/r22/src/tests/cases/NAME/``
-(``CASE_ROOT`` in ``iqe_tb.sv``). The cases are timed for a 1 ns clk_dsp,
-so a ``+period_ns`` other than 1 fails the run.
+(``CASE_ROOT`` in ``iqe_tb.sv``) unless ``+cases=FOLDER`` names another
+folder. clk_dsp runs at the ``+period_ns`` of the run, or at the case's own
+period where none is given, and clk_ring at 10 ns with its first edge at
+5.25 ns. A case is timed for the period that its ``info.txt`` gives, and a
+``+period_ns`` more than 1% away from it fails the run.
 
 Beside the line-by-line compare, the bench checks on its own that every
 ``dac<n>_data`` is zero while ``dac<n>_valid`` is 0, that ``ring_out_data``
@@ -54,10 +57,11 @@
 ==============  ===============================================================
 Key             Use
 ==============  ===============================================================
-cycles          Number of clk_dsp cycles, checked against ``dsp.hex``
+cycles          Number of clk_dsp cycles, checked against ``dsp.hex``, which ``ring.hex`` and ``ring_out.hex`` cover in clk_ring cycles of 10 ns
+period_ns       clk_dsp period in ns that the case is timed for (1 when absent)
 measure_from    First cycle of the throughput window
 measure_to      Cycle after the last one of the window
-latency         Expected latency at delay 0 (18 when absent)
+latency         Expected latency at delay 0; a case with ``period_ns`` must give it for the workload run and for ``step_at``, and one without, which is release 2.2's, takes 18
 marker          Cycle from which the first ``tvalid`` change is taken for the latency
 align_at        After this cycle, the first change of each DAC port must fall in the same cycle on all eight channels
 step_at         After this cycle, the first DAC sample that departs from its input sample of ``latency`` cycles before must fall in the same cycle on all eight channels
@@ -71,7 +75,8 @@
 steps.
 
 In the workload run the bench prints ``FIGURE throughput_gsps`` (valid output
-samples per ns over the window) and ``FIGURE latency_cycles``. The latency
+samples per ns over the window, at the run's clk_dsp period) and ``FIGURE
+latency_cycles``. The latency
 runs from the first change of ``tvalid`` at or after ``marker`` to the next
 change of ``dac<n>_valid`` in the same direction on the same channel. It must
 be the same on all eight channels and must not exceed 21 cycles. Every run
--- a/tb/iqe_tb.sv
+++ b/tb/iqe_tb.sv
@@ -11,8 +11,8 @@
   localparam int MAX_LATENCY = 21;
 
   // The build applies the release 2.2 patches to a copy of the repository, and the cases that
-  // go with them are read from that copy.
-  localparam string CASE_ROOT = "build/r22/src/tests/cases/";
+  // go with them are read from that copy unless +cases names another folder.
+  localparam string CASE_ROOT = "build/r22/src/tests/cases";
 
   // -2048 has no negation in 12 bits, so no valid DAC sample may carry it, whose code is 800 in
   // two's complement and 000 in offset binary
@@ -48,12 +48,14 @@
   // clocks
   logic clk_dsp;
   logic clk_ring;
+  real period_ns = 0.0;
 
   initial begin
     clk_dsp = 1'b0;
+    wait (period_ns > 0.0);
     forever begin
-      #500ps clk_dsp = 1'b1;
-      #500ps clk_dsp = 1'b0;
+      #(period_ns / 2) clk_dsp = 1'b1;
+      #(period_ns / 2) clk_dsp = 1'b0;
     end
   end
 
@@ -152,6 +154,7 @@
   bit ring_done;
 
   // settings from info.txt
+  real case_period;
   int info_cycles;
   int measure_from;
   int measure_to;
@@ -399,6 +402,7 @@
       value = trim(text.substr(split + 1, text.len() - 1));
       case (key)
         "cycles": info_cycles = value.atoi();
+        "period_ns": case_period = value.atoreal();
         "measure_from": measure_from = value.atoi();
         "measure_to": measure_to = value.atoi();
         "latency": expected_latency = value.atoi();
@@ -570,7 +574,7 @@
   // dsp player
   task automatic play_dsp();
     for (int k = 0; k < run_cycles; k++) begin
-      #1ns;
+      #(period_ns);
       check_dac(k);
       measure(k);
       apply_dsp(k);
@@ -622,7 +626,7 @@
       if (measure_to <= measure_from) begin
         report("no throughput window in info.txt");
       end else begin
-        throughput = 2.0 * valid_pairs / (measure_to - measure_from);
+        throughput = 2.0 * valid_pairs / ((measure_to - measure_from) * period_ns);
         $display("FIGURE throughput_gsps %0.3f", throughput);
       end
 
@@ -707,13 +711,15 @@
   // main
   initial begin
     string period_text;
-    real period_ns;
+    string case_root;
+    real requested;
 
     errors = 0;
     messages = 0;
     message_limit = MESSAGE_LIMIT;
     void'($value$plusargs("messages=%d", message_limit));
     loaded = 1'b0;
+    case_period = 0.0;
     info_cycles = -1;
     measure_from = 0;
     measure_to = 0;
@@ -752,23 +758,33 @@
       report("no +test=NAME given");
       finish_run();
     end
+    case_root = CASE_ROOT;
+    void'($value$plusargs("cases=%s", case_root));
+    case_dir = {case_root, "/", test_name, "/"};
+    load_info();
+
+    // A case without period_ns is one of release 2.2's, timed for 1 ns with 18 cycles of
+    // latency. Any other must state its latency where a check needs it.
+    if (case_period > 0.0 && expected_latency < 0 && (step_at.size() > 0 || test_name == "workload")) begin
+      report("info.txt gives period_ns but no latency for the latency or step check");
+    end
+    if (case_period == 0.0) case_period = 1.0;
+    requested = case_period;
     if ($value$plusargs("period_ns=%s", period_text)) begin
-      period_ns = period_text.atoreal();
-      if (period_ns < 0.99 || period_ns > 1.01) begin
-        report($sformatf("cases are timed for period_ns=1, got %s", period_text));
+      requested = period_text.atoreal();
+      if (requested < 0.99 * case_period || requested > 1.01 * case_period) begin
+        report($sformatf("%s is timed for period_ns=%0g, got %s", test_name, case_period, period_text));
         finish_run();
       end
     end
-
-    case_dir = {CASE_ROOT, test_name, "/"};
-    load_info();
+    period_ns = requested;
     load_dsp();
     load_dac();
     load_ring();
     load_ring_out();
 
     run_cycles = dsp_lines.size();
-    ring_cycles = (run_cycles + 9) / 10;
+    ring_cycles = int'($ceil(run_cycles * case_period / 10.0 - 1.0e-6));
     if (run_cycles == 0) report("empty dsp.hex");
     if (dac_lines.size() != run_cycles) begin
       report($sformatf("dac.hex has %0d lines, dsp.hex %0d", dac_lines.size(), run_cycles));
