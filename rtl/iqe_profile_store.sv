// Profile memory of a channel with its load pipeline and write port.
// An accepted load reads the memory, the word is caught in the shadow set and
// then copied into two active sets, one for each sample phase of the filter.
// A profile write from the ring waits in the holding register until the
// memory's single port is not taken by a load.
module iqe_profile_store
  import iqe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_cross_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic                  prof_load,
  input  logic [PROFILE_AW-1:0] prof_index,
  input  logic                  wr_take,
  input  logic [PROFILE_AW-1:0] wr_addr,
  input  logic [PROFILE_W-1:0]  wr_data,
  output logic                  wr_ack,
  output logic [PROFILE_W-1:0]  coef_phase0,
  output logic [PROFILE_W-1:0]  coef_phase1
);

  // bits that the filter reads (the word's top byte is unused at TAPS = 3)
  localparam int COEF_BITS = (TAPS == 2) ? COEF_W : 10;
  localparam int USED_W = 4 * TAPS * COEF_BITS;

  // load port register (L1)
  logic load_held;
  logic [PROFILE_AW-1:0] load_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_held <= 1'b0;
    end else begin
      load_held <= prof_load & ~load_held;
    end
  end

  always_ff @(posedge clk) begin
    load_index <= prof_index;
  end

  // holding register and pending write
  logic hold_clk;
  logic [PROFILE_AW-1:0] hold_addr;
  logic [PROFILE_W-1:0] hold_data;
  logic write_pending;
  logic write_now;

  iqe_clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (wr_take),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= wr_addr;
    hold_data <= wr_data;
  end

  assign write_now = write_pending & ~load_held;
  assign wr_ack = write_now;

  always_ff @(posedge clk) begin
    if (!rst_cross_n) begin
      write_pending <= 1'b0;
    end else if (wr_take) begin
      write_pending <= 1'b1;
    end else if (write_now) begin
      write_pending <= 1'b0;
    end
  end

  // memory, one port shared by loads and writes
  logic [PROFILE_AW-1:0] ram_addr;
  logic [PROFILE_W-1:0] read_data;

  assign ram_addr = load_held ? load_index : hold_addr;

  iqe_profile_ram u_ram (
    .clk      (clk),
    .test_mode(test_mode),
    .enable   (load_held | write_pending),
    .write    (write_now),
    .addr     (ram_addr),
    .wdata    (hold_data),
    .rdata    (read_data)
  );

  // The macro's read data is only valid in the cycle after the read, so the
  // shadow set takes it exactly then.
  logic read_valid;
  logic shadow_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      shadow_fresh <= 1'b0;
    end else begin
      read_valid <= load_held;
      shadow_fresh <= read_valid;
    end
  end

  // The shadow set has no reset, because it is always loaded by a read before
  // the active sets copy it, so its contents after reset are never seen.
  logic shadow_clk;
  logic [USED_W-1:0] shadow;

  iqe_clock_gate u_shadow_gate (
    .clk      (clk),
    .enable   (read_valid),
    .scan_en  (scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= read_data[USED_W-1:0];
  end

  // Active sets, one copy for each phase. The copies are equal by design and
  // must stay two registers, because each one sits beside its own multipliers.
  logic active_enable;
  logic active0_clk;
  logic active1_clk;
  logic [USED_W-1:0] active0;
  logic [USED_W-1:0] active1;

  assign active_enable = shadow_fresh | ~rst_n;

  iqe_clock_gate u_active0_gate (
    .clk      (clk),
    .enable   (active_enable),
    .scan_en  (scan_en),
    .gated_clk(active0_clk)
  );

  iqe_clock_gate u_active1_gate (
    .clk      (clk),
    .enable   (active_enable),
    .scan_en  (scan_en),
    .gated_clk(active1_clk)
  );

  always_ff @(posedge active0_clk) begin
    if (!rst_n) begin
      active0 <= '0;
    end else begin
      active0 <= shadow;
    end
  end

  always_ff @(posedge active1_clk) begin
    if (!rst_n) begin
      active1 <= '0;
    end else begin
      active1 <= shadow;
    end
  end

  assign coef_phase0 = PROFILE_W'(active0);
  assign coef_phase1 = PROFILE_W'(active1);

endmodule
