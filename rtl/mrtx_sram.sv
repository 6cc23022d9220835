// One 512x32 two-port SRAM macro with its chip selects held off in test mode.
module mrtx_sram (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic csb0_gated;
  logic csb1_gated;

  assign csb0_gated = csb0 | scan_mode;
  assign csb1_gated = csb1 | scan_mode;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0_gated),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1_gated),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
