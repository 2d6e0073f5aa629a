// Case-file player and checker for iqe_top
module iqe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS = 8;
  localparam int MESSAGE_LIMIT = 40;
  localparam int ERROR_LIMIT = 200;
  localparam int WATCHDOG_MARGIN = 400;
  localparam int MAX_LATENCY = 21;

  typedef struct packed {
    logic [3:0] resets;
    logic strobe;
    logic [7:0] mask;
    logic [7:0] index;
    logic [CHANNELS-1:0] valid;
    logic [CHANNELS-1:0][47:0] data;
  } dsp_line_t;

  typedef struct packed {
    logic check;
    logic [CHANNELS-1:0] valid;
    logic [CHANNELS-1:0][47:0] data;
  } dac_line_t;

  typedef struct packed {
    logic valid;
    logic [7:0] data;
  } ring_line_t;

  typedef struct packed {
    logic check;
    logic valid;
    logic [7:0] data;
  } ring_out_line_t;

  // clocks
  logic clk_dsp;
  logic clk_ring;

  initial begin
    clk_dsp = 1'b0;
    forever begin
      #500ps clk_dsp = 1'b1;
      #500ps clk_dsp = 1'b0;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #5250ps;
    forever begin
      clk_ring = 1'b1;
      #5000ps clk_ring = 1'b0;
      #5000ps;
    end
  end

  // design ports
  logic rst_dsp_n;
  logic rst_ring_n;
  logic [CHANNELS-1:0][47:0] in_data;
  logic [CHANNELS-1:0] in_valid;
  logic [CHANNELS-1:0][47:0] dac_data;
  logic [CHANNELS-1:0] dac_valid;
  logic [7:0] prof_index;
  logic [7:0] prof_mask;
  logic prof_strobe;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  iqe_top dut (
    .clk_dsp         (clk_dsp),
    .clk_ring        (clk_ring),
    .rst_dsp_n       (rst_dsp_n),
    .rst_ring_n      (rst_ring_n),
    .s_axis0_tdata   (in_data[0]),
    .s_axis0_tvalid  (in_valid[0]),
    .s_axis1_tdata   (in_data[1]),
    .s_axis1_tvalid  (in_valid[1]),
    .s_axis2_tdata   (in_data[2]),
    .s_axis2_tvalid  (in_valid[2]),
    .s_axis3_tdata   (in_data[3]),
    .s_axis3_tvalid  (in_valid[3]),
    .s_axis4_tdata   (in_data[4]),
    .s_axis4_tvalid  (in_valid[4]),
    .s_axis5_tdata   (in_data[5]),
    .s_axis5_tvalid  (in_valid[5]),
    .s_axis6_tdata   (in_data[6]),
    .s_axis6_tvalid  (in_valid[6]),
    .s_axis7_tdata   (in_data[7]),
    .s_axis7_tvalid  (in_valid[7]),
    .dac0_data       (dac_data[0]),
    .dac0_valid      (dac_valid[0]),
    .dac1_data       (dac_data[1]),
    .dac1_valid      (dac_valid[1]),
    .dac2_data       (dac_data[2]),
    .dac2_valid      (dac_valid[2]),
    .dac3_data       (dac_data[3]),
    .dac3_valid      (dac_valid[3]),
    .dac4_data       (dac_data[4]),
    .dac4_valid      (dac_valid[4]),
    .dac5_data       (dac_data[5]),
    .dac5_valid      (dac_valid[5]),
    .dac6_data       (dac_data[6]),
    .dac6_valid      (dac_valid[6]),
    .dac7_data       (dac_data[7]),
    .dac7_valid      (dac_valid[7]),
    .prof_index      (prof_index),
    .prof_mask       (prof_mask),
    .prof_strobe     (prof_strobe),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run state
  string test_name;
  string case_dir;
  dsp_line_t dsp_lines[$];
  dac_line_t dac_lines[$];
  ring_line_t ring_lines[$];
  ring_out_line_t ring_out_lines[$];
  int run_cycles;
  int ring_cycles;
  int errors;
  int messages;
  int message_limit;
  bit loaded;
  bit ring_done;

  // settings from info.txt
  int info_cycles;
  int measure_from;
  int measure_to;
  int expected_latency;
  int marker;
  int align_at[$];
  int step_at[$];
  int step_tolerance;

  // reset observation
  int dsp_low_edges;
  int ring_low_edges;
  bit dsp_armed;
  bit ring_armed;

  // measurements
  int valid_pairs;
  int input_change[CHANNELS];
  int output_change[CHANNELS];
  logic [CHANNELS-1:0] marker_level;
  logic [CHANNELS-1:0] previous_in_valid;
  logic [CHANNELS-1:0] previous_dac_valid;
  logic [CHANNELS-1:0][47:0] previous_dac_data;
  int first_change[$][CHANNELS];
  int first_step[$][CHANNELS];

  function automatic void report(string text);
    errors++;
    if (messages < message_limit) begin
      $display("ERROR %s", text);
      messages++;
      if (messages == message_limit) begin
        $display("further errors are counted but not printed");
      end
    end
  endfunction

  function automatic bit is_blank(byte character);
    return character == 8'h20 || character == 8'h09 || character == 8'h0a || character == 8'h0d;
  endfunction

  function automatic string trim(string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && is_blank(text[first])) first++;
    while (last >= first && is_blank(text[last])) last--;
    if (last < first) return "";
    return text.substr(first, last);
  endfunction

  function automatic int open_case(string name);
    int fd;
    fd = $fopen({case_dir, name}, "r");
    if (fd == 0) begin
      report($sformatf("cannot open %s%s", case_dir, name));
    end
    return fd;
  endfunction

  // case files
  task automatic load_dsp();
    int fd;
    int count;
    int line_number;
    string text;
    int resets;
    int strobe;
    int mask;
    int index;
    int valid[CHANNELS];
    logic [47:0] data[CHANNELS];
    dsp_line_t line;
    fd = open_case("dsp.hex");
    if (fd == 0) return;
    line_number = 0;
    while ($fgets(text, fd) > 0) begin
      text = trim(text);
      line_number++;
      if (text.len() == 0) continue;
      count = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                      resets, strobe, mask, index,
                      valid[0], data[0], valid[1], data[1], valid[2], data[2], valid[3], data[3],
                      valid[4], data[4], valid[5], data[5], valid[6], data[6], valid[7], data[7]);
      if (count != 20) begin
        report($sformatf("dsp.hex line %0d has %0d fields", line_number, count));
        break;
      end
      line.resets = resets[3:0];
      line.strobe = strobe[0];
      line.mask = mask[7:0];
      line.index = index[7:0];
      for (int n = 0; n < CHANNELS; n++) begin
        line.valid[n] = valid[n][0];
        line.data[n] = data[n];
      end
      dsp_lines.push_back(line);
    end
    $fclose(fd);
  endtask

  task automatic load_dac();
    int fd;
    int count;
    int line_number;
    string text;
    int check;
    int valid[CHANNELS];
    logic [47:0] data[CHANNELS];
    dac_line_t line;
    fd = open_case("dac.hex");
    if (fd == 0) return;
    line_number = 0;
    while ($fgets(text, fd) > 0) begin
      text = trim(text);
      line_number++;
      if (text.len() == 0) continue;
      count = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                      check,
                      valid[0], data[0], valid[1], data[1], valid[2], data[2], valid[3], data[3],
                      valid[4], data[4], valid[5], data[5], valid[6], data[6], valid[7], data[7]);
      if (count != 17) begin
        report($sformatf("dac.hex line %0d has %0d fields", line_number, count));
        break;
      end
      line.check = check[0];
      for (int n = 0; n < CHANNELS; n++) begin
        line.valid[n] = valid[n][0];
        line.data[n] = data[n];
      end
      dac_lines.push_back(line);
    end
    $fclose(fd);
  endtask

  task automatic load_ring();
    int fd;
    int count;
    int line_number;
    string text;
    int valid;
    int data;
    ring_line_t line;
    fd = open_case("ring.hex");
    if (fd == 0) return;
    line_number = 0;
    while ($fgets(text, fd) > 0) begin
      text = trim(text);
      line_number++;
      if (text.len() == 0) continue;
      count = $sscanf(text, "%h %h", valid, data);
      if (count != 2) begin
        report($sformatf("ring.hex line %0d has %0d fields", line_number, count));
        break;
      end
      line.valid = valid[0];
      line.data = data[7:0];
      ring_lines.push_back(line);
    end
    $fclose(fd);
  endtask

  task automatic load_ring_out();
    int fd;
    int count;
    int line_number;
    string text;
    int check;
    int valid;
    int data;
    ring_out_line_t line;
    fd = open_case("ring_out.hex");
    if (fd == 0) return;
    line_number = 0;
    while ($fgets(text, fd) > 0) begin
      text = trim(text);
      line_number++;
      if (text.len() == 0) continue;
      count = $sscanf(text, "%h %h %h", check, valid, data);
      if (count != 3) begin
        report($sformatf("ring_out.hex line %0d has %0d fields", line_number, count));
        break;
      end
      line.check = check[0];
      line.valid = valid[0];
      line.data = data[7:0];
      ring_out_lines.push_back(line);
    end
    $fclose(fd);
  endtask

  // The info file is optional, so a missing one is no error.
  task automatic load_info();
    int fd;
    int split;
    string text;
    string key;
    string value;
    fd = $fopen({case_dir, "info.txt"}, "r");
    if (fd == 0) return;
    while ($fgets(text, fd) > 0) begin
      text = trim(text);
      if (text.len() == 0 || text[0] == "#") continue;
      split = -1;
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] == "=") begin
          split = i;
          break;
        end
      end
      if (split <= 0 || split == text.len() - 1) continue;
      key = trim(text.substr(0, split - 1));
      value = trim(text.substr(split + 1, text.len() - 1));
      case (key)
        "cycles": info_cycles = value.atoi();
        "measure_from": measure_from = value.atoi();
        "measure_to": measure_to = value.atoi();
        "latency": expected_latency = value.atoi();
        "marker": marker = value.atoi();
        "align_at": align_at.push_back(value.atoi());
        "step_at": step_at.push_back(value.atoi());
        "step_tolerance": step_tolerance = value.atoi();
        default: ;
      endcase
    end
    $fclose(fd);
  endtask

  // drive one line
  task automatic apply_dsp(int k);
    dsp_line_t line;
    line = dsp_lines[k];
    rst_dsp_n = line.resets[0];
    rst_ring_n = line.resets[1];
    prof_strobe = line.strobe;
    prof_mask = line.mask;
    prof_index = line.index;
    in_valid = line.valid;
    in_data = line.data;
  endtask

  task automatic apply_ring(int m);
    ring_in_valid = ring_lines[m].valid;
    ring_in_data = ring_lines[m].data;
  endtask

  // DAC checks of one cycle
  task automatic check_dac(int k);
    dac_line_t expected;
    expected = dac_lines[k];

    if (expected.check) begin
      for (int n = 0; n < CHANNELS; n++) begin
        if (dac_valid[n] !== expected.valid[n] || dac_data[n] !== expected.data[n]) begin
          report($sformatf("dsp cycle %0d channel %0d: expected %h %h, observed %h %h",
                           k, n, expected.valid[n], expected.data[n], dac_valid[n], dac_data[n]));
        end
      end
    end

    if (dsp_armed) begin
      for (int n = 0; n < CHANNELS; n++) begin
        if ($isunknown(dac_valid[n])) begin
          report($sformatf("dsp cycle %0d channel %0d: dac valid is %b", k, n, dac_valid[n]));
        end else if (dac_valid[n] == 1'b0 && dac_data[n] !== '0) begin
          report($sformatf("dsp cycle %0d channel %0d: data %h while valid is 0",
                           k, n, dac_data[n]));
        end
      end
    end
  endtask

  task automatic check_ring(int m);
    ring_out_line_t expected;
    expected = ring_out_lines[m];

    if (expected.check) begin
      if (ring_out_valid !== expected.valid || ring_out_data !== expected.data) begin
        report($sformatf("ring cycle %0d: expected %h %h, observed %h %h",
                         m, expected.valid, expected.data, ring_out_valid, ring_out_data));
      end
    end

    if (ring_armed) begin
      if ($isunknown(ring_out_valid)) begin
        report($sformatf("ring cycle %0d: ring_out_valid is %b", m, ring_out_valid));
      end else if (ring_out_valid == 1'b0 && ring_out_data !== '0) begin
        report($sformatf("ring cycle %0d: ring_out_data %h while valid is 0", m, ring_out_data));
      end
    end
  endtask

  function automatic int latency_or_default();
    return expected_latency >= 0 ? expected_latency : 18;
  endfunction

  // an output sample further than the tolerance from its input sample
  function automatic bit departs(logic [47:0] observed, logic [47:0] source);
    int difference;
    for (int i = 0; i < 4; i++) begin
      difference = int'($signed(observed[12*i +: 12])) - int'($signed(source[12*i +: 12]));
      if (difference > step_tolerance || difference < -step_tolerance) return 1'b1;
    end
    return 1'b0;
  endfunction

  // measurements of one cycle
  task automatic measure(int k);
    logic [CHANNELS-1:0] in_now;
    in_now = dsp_lines[k].valid;

    if (k >= measure_from && k < measure_to) begin
      for (int n = 0; n < CHANNELS; n++) begin
        if (dac_valid[n] === 1'b1) valid_pairs++;
      end
    end

    // The first tvalid change at or after the marker, and the first change of
    // dac valid in the same direction after it, give the latency.
    if (k > 0 && k >= marker && dsp_armed) begin
      for (int n = 0; n < CHANNELS; n++) begin
        if (input_change[n] < 0 && in_now[n] != previous_in_valid[n]) begin
          input_change[n] = k;
          marker_level[n] = in_now[n];
        end else if (input_change[n] >= 0 && output_change[n] < 0 &&
                     dac_valid[n] === marker_level[n] && previous_dac_valid[n] === !marker_level[n]) begin
          output_change[n] = k;
        end
      end
    end

    foreach (align_at[event_number]) begin
      for (int n = 0; n < CHANNELS; n++) begin
        if (k > align_at[event_number] && first_change[event_number][n] < 0 &&
            (dac_valid[n] !== previous_dac_valid[n] || dac_data[n] !== previous_dac_data[n])) begin
          first_change[event_number][n] = k;
        end
      end
    end

    foreach (step_at[event_number]) begin
      if (k > step_at[event_number] && k >= latency_or_default()) begin
        for (int n = 0; n < CHANNELS; n++) begin
          if (first_step[event_number][n] < 0 &&
              departs(dac_data[n], dsp_lines[k - latency_or_default()].data[n])) begin
            first_step[event_number][n] = k;
          end
        end
      end
    end

    previous_in_valid = in_now;
    previous_dac_valid = dac_valid;
    previous_dac_data = dac_data;
  endtask

  // dsp player
  task automatic play_dsp();
    for (int k = 0; k < run_cycles; k++) begin
      #1ns;
      check_dac(k);
      measure(k);
      apply_dsp(k);
      if (errors >= ERROR_LIMIT) finish_run();
    end
  endtask

  // The ring player is a process of its own and starts once the case has been
  // read at time zero. A fork in the main process is avoided because the
  // functions that Verilator splits off a long process lose the fork's state.
  initial begin
    ring_done = 1'b0;
    #250ps;
    for (int m = 0; m < ring_cycles; m++) begin
      #10ns;
      check_ring(m);
      apply_ring(m);
      if (errors >= ERROR_LIMIT) finish_run();
    end
    ring_done = 1'b1;
  end

  // reset observation
  always @(posedge clk_dsp) begin
    if (rst_dsp_n === 1'b0) begin
      if (dsp_low_edges < 8) dsp_low_edges++;
    end else begin
      dsp_low_edges = 0;
    end
    if (dsp_low_edges >= 6) dsp_armed = 1'b1;
  end

  always @(posedge clk_ring) begin
    if (rst_ring_n === 1'b0) begin
      if (ring_low_edges < 8) ring_low_edges++;
    end else begin
      ring_low_edges = 0;
    end
    if (ring_low_edges >= 6) ring_armed = 1'b1;
  end

  // results
  task automatic summarize();
    real throughput;
    int latency;
    int measured;

    if (test_name == "workload") begin
      if (measure_to <= measure_from) begin
        report("no throughput window in info.txt");
      end else begin
        throughput = 2.0 * valid_pairs / (measure_to - measure_from);
        $display("FIGURE throughput_gsps %0.3f", throughput);
      end

      latency = -1;
      measured = 0;
      for (int n = 0; n < CHANNELS; n++) begin
        if (output_change[n] < 0) begin
          report($sformatf("latency of channel %0d not measured", n));
        end else begin
          measured++;
          if (latency < 0) latency = output_change[n] - input_change[n];
          if (output_change[n] - input_change[n] != latency) begin
            report($sformatf("channel %0d latency %0d differs from the first measured latency %0d",
                             n, output_change[n] - input_change[n], latency));
          end
        end
      end
      if (measured > 0) begin
        $display("FIGURE latency_cycles %0d", latency);
        if (latency > MAX_LATENCY) begin
          report($sformatf("latency %0d above %0d", latency, MAX_LATENCY));
        end
        if (expected_latency >= 0 && latency != expected_latency) begin
          report($sformatf("latency %0d, info.txt gives %0d", latency, expected_latency));
        end
      end
    end

    foreach (align_at[event_number]) begin
      for (int n = 0; n < CHANNELS; n++) begin
        if (first_change[event_number][n] < 0) begin
          report($sformatf("no output change after cycle %0d on channel %0d",
                           align_at[event_number], n));
        end else if (first_change[event_number][n] != first_change[event_number][0]) begin
          report($sformatf("after cycle %0d channel %0d changes in cycle %0d, channel 0 in cycle %0d",
                           align_at[event_number], n, first_change[event_number][n],
                           first_change[event_number][0]));
        end
      end
      if (first_change[event_number][0] >= 0) begin
        $display("change after cycle %0d reaches the DAC ports in cycle %0d",
                 align_at[event_number], first_change[event_number][0]);
      end
    end

    foreach (step_at[event_number]) begin
      for (int n = 0; n < CHANNELS; n++) begin
        if (first_step[event_number][n] < 0) begin
          report($sformatf("no output departs from its input after cycle %0d on channel %0d",
                           step_at[event_number], n));
        end else if (first_step[event_number][n] != first_step[event_number][0]) begin
          report($sformatf("after cycle %0d channel %0d departs in cycle %0d, channel 0 in cycle %0d",
                           step_at[event_number], n, first_step[event_number][n],
                           first_step[event_number][0]));
        end
      end
      if (first_step[event_number][0] >= 0) begin
        $display("step after cycle %0d reaches the DAC ports in cycle %0d",
                 step_at[event_number], first_step[event_number][0]);
      end
    end

    $display("FIGURE cycles %0d", run_cycles);
  endtask

  task automatic finish_run();
    $display("%s: %0d errors", test_name, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask

  // watchdog
  initial begin
    #1ns;
    wait (loaded);
    repeat (run_cycles + WATCHDOG_MARGIN) @(posedge clk_dsp);
    report("watchdog expired");
    finish_run();
  end

  // main
  initial begin
    string period_text;
    real period_ns;

    errors = 0;
    messages = 0;
    message_limit = MESSAGE_LIMIT;
    void'($value$plusargs("messages=%d", message_limit));
    loaded = 1'b0;
    info_cycles = -1;
    measure_from = 0;
    measure_to = 0;
    expected_latency = -1;
    marker = 0;
    step_tolerance = 12;
    dsp_low_edges = 0;
    ring_low_edges = 0;
    dsp_armed = 1'b0;
    ring_armed = 1'b0;
    valid_pairs = 0;
    previous_in_valid = '0;
    marker_level = '0;
    previous_dac_valid = '0;
    previous_dac_data = '0;
    for (int n = 0; n < CHANNELS; n++) begin
      input_change[n] = -1;
      output_change[n] = -1;
    end

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_dsp_n = 1'b0;
    rst_ring_n = 1'b0;
    prof_strobe = 1'b0;
    prof_mask = '0;
    prof_index = '0;
    in_valid = '0;
    in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    test_name = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      report("no +test=NAME given");
      finish_run();
    end
    if ($value$plusargs("period_ns=%s", period_text)) begin
      period_ns = period_text.atoreal();
      if (period_ns < 0.99 || period_ns > 1.01) begin
        report($sformatf("cases are timed for period_ns=1, got %s", period_text));
        finish_run();
      end
    end

    case_dir = {"tests/cases/", test_name, "/"};
    load_info();
    load_dsp();
    load_dac();
    load_ring();
    load_ring_out();

    run_cycles = dsp_lines.size();
    ring_cycles = (run_cycles + 9) / 10;
    if (run_cycles == 0) report("empty dsp.hex");
    if (dac_lines.size() != run_cycles) begin
      report($sformatf("dac.hex has %0d lines, dsp.hex %0d", dac_lines.size(), run_cycles));
    end
    if (ring_lines.size() != ring_cycles || ring_out_lines.size() != ring_cycles) begin
      report($sformatf("ring.hex has %0d lines and ring_out.hex %0d, expected %0d",
                       ring_lines.size(), ring_out_lines.size(), ring_cycles));
    end
    if (info_cycles >= 0 && info_cycles != run_cycles) begin
      report($sformatf("info.txt gives %0d cycles, dsp.hex has %0d", info_cycles, run_cycles));
    end
    if (errors > 0) finish_run();

    foreach (align_at[event_number]) begin
      first_change.push_back('{default: -1});
    end
    foreach (step_at[event_number]) begin
      first_step.push_back('{default: -1});
    end

    // Line 0 is driven from time zero as well, so the first edges see low resets
    // rather than unknown inputs.
    apply_dsp(0);
    apply_ring(0);
    loaded = 1'b1;

    play_dsp();
    wait (ring_done);

    summarize();
    finish_run();
  end

endmodule
