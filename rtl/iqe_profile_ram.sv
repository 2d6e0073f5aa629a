// Profile memory on the kit macro, held idle in test mode
module iqe_profile_ram
  import iqe_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  enable,
  input  logic                  write,
  input  logic [PROFILE_AW-1:0] addr,
  input  logic [PROFILE_W-1:0]  wdata,
  output logic [PROFILE_W-1:0]  rdata
);

  logic chip_enable;
  logic write_enable;

  assign chip_enable = enable & ~test_mode;
  assign write_enable = write & ~test_mode;

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
