// Shift test of every scan chain of one level, from a table of chains
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CHAINS = 64;
  localparam int PATTERN_BITS = 96;
  localparam int MESSAGE_LIMIT = 20;
  localparam realtime PERIOD = 10.0;

  // Both clocks run together at the shift period, so every chain moves one place an edge.
  logic clock = 1'b0;
  always #(PERIOD / 2) clock = ~clock;

  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  wire [MAX_CHAINS-1:0] scan_out;

  scan_dut dut (
    .clock     (clock),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // chain table: port bit, length in flops, 1 where the chain inverts
  int chains;
  int port_bit [MAX_CHAINS];
  int length [MAX_CHAINS];
  int inverts [MAX_CHAINS];
  int checked [MAX_CHAINS];
  int wrong [MAX_CHAINS];
  int messages;

  // Alternating bits, a walking one and a walking zero at a place that differs from chain to
  // chain, then a scrambled tail, so that a chain one flop long or short, crossed with another
  // chain or stuck at either value shows.
  function automatic logic pattern_bit(int chain, int position);
    int unsigned mixed;
    if (position < 16) return position[0];
    if (position < 32) return (position - 16) == (chain % 16);
    if (position < 48) return (position - 32) != ((chain * 5 + 3) % 16);
    mixed = (position * 32'd2654435761) ^ (chain * 32'd40503 + 32'h9e37);
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'd2246822519;
    return mixed[13];
  endfunction

  function automatic logic next_input(int chain, int edge_index);
    return edge_index < PATTERN_BITS ? pattern_bit(chain, edge_index) : 1'b0;
  endfunction

  initial begin
    string table_file;
    int table_handle;
    int bit_index, flops, inverted;
    int longest;
    int failed;

    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "SCAN FAIL: no +chains=FILE");
    table_handle = $fopen(table_file, "r");
    if (table_handle == 0) $fatal(1, "SCAN FAIL: cannot open %s", table_file);
    chains = 0;
    longest = 0;
    while ($fscanf(table_handle, "%d %d %d", bit_index, flops, inverted) == 3) begin
      if (chains == MAX_CHAINS || bit_index < 0 || bit_index >= MAX_CHAINS || flops < 1)
        $fatal(1, "SCAN FAIL: bad chain table line %0d", chains + 1);
      port_bit[chains] = bit_index;
      length[chains] = flops;
      inverts[chains] = inverted;
      checked[chains] = 0;
      wrong[chains] = 0;
      if (flops > longest) longest = flops;
      chains++;
    end
    $fclose(table_handle);
    if (chains == 0) $fatal(1, "SCAN FAIL: the chain table is empty");
    $display("scan: %0d chains, the longest %0d flops, %0d pattern bits", chains, longest, PATTERN_BITS);

    for (int chain = 0; chain < chains; chain++) scan_in[port_bit[chain]] = next_input(chain, 0);

    // After edge e the last flop of a chain of length L holds the bit that went in before edge
    // e - L + 1, inverted once for every inversion on the way.
    for (int edge_index = 1; edge_index <= longest + PATTERN_BITS; edge_index++) begin
      @(posedge clock);
      #(PERIOD / 4);
      for (int chain = 0; chain < chains; chain++) begin
        int position;
        logic expected;
        position = edge_index - length[chain];
        if (position >= 0 && position < PATTERN_BITS) begin
          expected = pattern_bit(chain, position) ^ inverts[chain][0];
          checked[chain]++;
          if (scan_out[port_bit[chain]] !== expected) begin
            wrong[chain]++;
            if (messages < MESSAGE_LIMIT)
              $display("scan: chain at port bit %0d, pattern bit %0d after edge %0d: scan_out is %b, expected %b",
                       port_bit[chain], position, edge_index, scan_out[port_bit[chain]], expected);
            messages++;
          end
        end
      end
      #(PERIOD / 4);
      for (int chain = 0; chain < chains; chain++) scan_in[port_bit[chain]] = next_input(chain, edge_index);
    end

    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      $display("CHAIN %0d length %0d inverts %0d checked %0d wrong %0d",
               port_bit[chain], length[chain], inverts[chain], checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] != PATTERN_BITS) failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, chains);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
