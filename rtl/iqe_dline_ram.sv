// Delay-line memory on the kit register file, both ports on one clock
module iqe_dline_ram
  import iqe_pkg::*;
(
  input  logic                clk,
  input  logic                test_mode,
  input  logic                read,
  input  logic [DLINE_AW-1:0] read_addr,
  output logic [DLINE_W-1:0]  read_data,
  input  logic                write,
  input  logic [DLINE_AW-1:0] write_addr,
  input  logic [DLINE_W-1:0]  write_data
);

  fakeregfile_128x64 u_regfile (
    .rclk     (clk),
    .ren_in   (read & ~test_mode),
    .raddr_in (read_addr),
    .rdata_out(read_data),
    .wclk     (clk),
    .wen_in   (write & ~test_mode),
    .waddr_in (write_addr),
    .wdata_in (write_data),
    .wmask_in ({DLINE_W{1'b1}})
  );

endmodule
