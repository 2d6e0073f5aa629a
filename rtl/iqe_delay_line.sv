// Delay line of 0 to 255 samples, registers P2 to P4 of the channel.
// Every word {valid, pair} passes two staging registers and is then written
// into the register file. Each cycle we read the word at lag d = DELAY / 2,
// and an odd DELAY takes sample 1 and the valid bit from the word read one
// cycle earlier. A count of the words taken since enable forces zero wherever
// the history is still shorter than the lag, so nothing from before a disable
// or reset is ever read back.
module iqe_delay_line
  import iqe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              enable,
  input  logic [7:0]        delay,
  input  logic [WORD_W-1:0] word_in,
  output logic [WORD_W-1:0] word_out
);

  localparam int HALF_W = PAIR_W / 2;

  logic [DLINE_AW-1:0] lag;
  logic [DLINE_AW-1:0] head;
  logic [DLINE_AW:0]   history_size;

  logic [WORD_W-1:0]   stage2_word;
  logic [DLINE_AW-1:0] read_addr;
  logic                stage2_filled;
  logic                stage2_has_history;
  logic                stage2_odd;
  logic                stage2_from_memory;

  logic [WORD_W-1:0]   stage3_word;
  logic [DLINE_W-1:0]  read_data;
  logic                stage3_filled;
  logic                stage3_odd;
  logic                stage3_from_memory;

  logic [WORD_W-1:0]   newer;
  logic [HALF_W-1:0]   older;
  logic                older_valid;
  logic [PAIR_W-1:0]   out_pair;
  logic                out_valid;

  assign lag = delay[7:1];

  // write pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= head + 1'b1;
    end
  end

  // The count stops at 128, which already covers the longest lag of 127.
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      history_size <= '0;
    end else if (!history_size[DLINE_AW]) begin
      history_size <= history_size + 1'b1;
    end
  end

  // P2: address and selection for the lag
  always_ff @(posedge clk) begin
    stage2_word <= word_in;
    read_addr <= head - lag;
    stage2_odd <= delay[0];
    stage2_from_memory <= lag != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_filled <= 1'b0;
      stage2_has_history <= 1'b0;
    end else begin
      stage2_filled <= history_size > {1'b0, lag};
      stage2_has_history <= history_size != '0;
    end
  end

  // P3: memory read, staging copy for lag 0
  // The word of lag 0 is written at this very edge, so it comes from the
  // staging register instead, and the two ports never meet on one address.
  iqe_dline_ram u_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .read      (stage2_from_memory),
    .read_addr (read_addr),
    .read_data (read_data),
    .write     (1'b1),
    .write_addr(head - 1'b1),
    .write_data({{(DLINE_W - WORD_W){1'b0}}, stage2_word})
  );

  always_ff @(posedge clk) begin
    stage3_word <= stage2_word;
    stage3_odd <= stage2_odd;
    stage3_from_memory <= stage2_from_memory;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_filled <= 1'b0;
    end else begin
      stage3_filled <= stage2_filled;
    end
  end

  // P4: pair assembly
  always_comb begin
    newer = stage3_from_memory ? read_data[WORD_W-1:0] : stage3_word;
    if (!stage3_filled) begin
      newer = '0;
    end
  end

  // The older word of an odd delay is the one read a cycle earlier, or zero
  // if the history was emptied in between. With one read port we cannot
  // fetch both words again when d changes, so the first pair after such a
  // change still takes its sample 0 and valid bit from the previous lag.
  always_ff @(posedge clk) begin
    older <= stage2_has_history ? newer[PAIR_W-1:HALF_W] : '0;
    if (stage3_odd) begin
      out_pair <= {newer[HALF_W-1:0], older};
    end else begin
      out_pair <= newer[PAIR_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      older_valid <= stage2_has_history & newer[PAIR_W];
      out_valid <= enable & (stage3_odd ? older_valid : newer[PAIR_W]);
    end
  end

  assign word_out = {out_valid, out_pair};

endmodule
