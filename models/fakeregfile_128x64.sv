// Simulation model of the kit macro fakeregfile_128x64 with its LEF pins
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  // Each port notes the time and address of its last access, so that the
  // port that runs second at a shared edge can spoil the read data.
  realtime read_time = -1.0;
  realtime write_time = -1.0;
  logic [6:0] read_addr;
  logic [6:0] write_addr;

  always @(posedge rclk) begin
    if (!ren_in) begin
      read_time = -1.0;
      rdata_out <= 'x;
    end else begin
      read_time = $realtime;
      read_addr = raddr_in;
      if (write_time == $realtime && write_addr == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      write_time = $realtime;
      write_addr = waddr_in;
      if (read_time == $realtime && read_addr == waddr_in) begin
        rdata_out <= 'x;
      end
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
