// Channel node of the register ring, one clk_ring register stage.
// The node counts the bytes of each frame, steps the header's hop count and
// takes the frame when it sees DONE = 0 with HOP = 0. As the target it reads
// or writes its register when the data byte passes, and marks ACK and REFUSED
// in the status byte. The profile buffer stays still while BUSY, so the clk_dsp
// side can copy it at any time during the transfer.
module iqe_ring_node
  import iqe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [RING_W-1:0]     in_data,
  input  logic                  in_valid,
  output logic [RING_W-1:0]     out_data,
  output logic                  out_valid,

  input  logic                  dsp_in_reset,
  input  logic                  settings_busy,
  input  logic                  profile_idle,
  output logic                  settings_write,
  output logic                  commit,
  output logic                  profile_pending,

  output logic [7:0]            delay,
  output logic                  enable,
  output logic [PROFILE_AW-1:0] profile_addr,
  output logic [PROFILE_W-1:0]  profile_data
);

  localparam int DATA_BYTES = PROFILE_W / 8;

  localparam logic [7:0] ADDR_DELAY     = 8'h00;
  localparam logic [7:0] ADDR_CTRL      = 8'h01;
  localparam logic [7:0] ADDR_PROF_ADDR = 8'h02;
  localparam logic [7:0] ADDR_COMMIT    = 8'h03;
  localparam logic [7:0] ADDR_STATUS    = 8'h04;
  localparam logic [3:0] PAGE_PROF_DATA = 4'h1;

  logic [1:0]        position;
  logic              targeted;
  logic              reading;
  logic [7:0]        address;
  logic              ack_flag;
  logic              refused_flag;

  logic              at_header;
  logic              at_data;
  logic              at_status;
  logic              done;
  logic [3:0]        hop;
  logic              write_request;
  logic              select_delay;
  logic              select_ctrl;
  logic              select_prof_addr;
  logic              select_commit;
  logic              select_prof_data;
  logic              busy;
  logic              refuse;
  logic              write_accepted;
  logic              buffer_write;
  logic [7:0]        read_value;
  logic [7:0]        next_byte;
  logic              buffer_clk;

  // frame position
  always_ff @(posedge clk) begin
    if (!rst_n || !in_valid) begin
      position <= 2'd0;
    end else begin
      position <= position + 2'd1;
    end
  end

  assign at_header = in_valid && position == 2'd0;
  assign at_data = in_valid && position == 2'd2;
  assign at_status = in_valid && position == 2'd3;
  assign done = in_data[4];
  assign hop = in_data[3:0];

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      targeted <= 1'b0;
      reading <= 1'b0;
    end else if (at_header) begin
      targeted <= !done && hop == 4'd0;
      reading <= in_data[7];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && position == 2'd1) begin
      address <= in_data;
    end
  end

  // register access
  assign select_delay = address == ADDR_DELAY;
  assign select_ctrl = address == ADDR_CTRL;
  assign select_prof_addr = address == ADDR_PROF_ADDR;
  assign select_commit = address == ADDR_COMMIT;
  assign select_prof_data = address[7:4] == PAGE_PROF_DATA;

  assign busy = profile_pending & ~profile_idle;
  assign write_request = at_data & targeted & ~reading;

  assign refuse = write_request
                & (((select_prof_addr | select_prof_data) & busy)
                   | (select_commit & (busy | dsp_in_reset)));

  assign write_accepted = write_request & ~refuse;
  assign settings_write = write_accepted & (select_delay | select_ctrl);
  assign commit = write_accepted & select_commit;
  assign buffer_write = write_accepted & (select_prof_addr | select_prof_data);

  always_comb begin
    case (address)
      ADDR_DELAY:     read_value = delay;
      ADDR_CTRL:      read_value = {7'd0, enable};
      ADDR_PROF_ADDR: read_value = profile_addr;
      ADDR_STATUS:    read_value = {5'd0, settings_busy, dsp_in_reset, busy};
      default:        read_value = select_prof_data ? profile_data[8*address[3:0] +: 8] : '0;
    endcase
  end

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay <= '0;
      enable <= 1'b0;
    end else if (settings_write) begin
      if (select_delay) begin
        delay <= in_data;
      end
      if (select_ctrl) begin
        enable <= in_data[0];
      end
    end
  end

  // BUSY lasts from the commit until the transfer completes, and also across
  // a reset of the crossing, when the transfer is sent again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      profile_pending <= 1'b0;
    end else if (commit) begin
      profile_pending <= 1'b1;
    end else if (profile_idle) begin
      profile_pending <= 1'b0;
    end
  end

  // profile buffer
  iqe_clock_gate u_buffer_gate (
    .clk      (clk),
    .enable   (buffer_write | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (!rst_n) begin
      profile_addr <= '0;
    end else if (select_prof_addr) begin
      profile_addr <= in_data;
    end
  end

  for (genvar i = 0; i < DATA_BYTES; i++) begin : g_data_byte
    always_ff @(posedge buffer_clk) begin
      if (!rst_n) begin
        profile_data[8*i +: 8] <= '0;
      end else if (select_prof_data && address[3:0] == i) begin
        profile_data[8*i +: 8] <= in_data;
      end
    end
  end

  // status byte flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_flag <= 1'b0;
      refused_flag <= 1'b0;
    end else if (at_data) begin
      ack_flag <= targeted;
      refused_flag <= refuse;
    end
  end

  // outgoing byte
  always_comb begin
    next_byte = in_data;
    if (at_header && !done) begin
      if (hop == 4'd0) begin
        next_byte[4] = 1'b1;
      end else begin
        next_byte[3:0] = hop - 4'd1;
      end
    end
    if (at_data && targeted && reading) begin
      next_byte = read_value;
    end
    if (at_status) begin
      next_byte[1:0] = in_data[1:0] | {refused_flag, ack_flag};
    end
  end

  // Data is zero while valid is low, so the ring carries no stale bytes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= in_valid;
      out_data <= in_valid ? next_byte : '0;
    end
  end

endmodule
