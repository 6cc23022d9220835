// One 512x32 two-port SRAM macro with its chip selects held off in test mode.
module mrtx_sram (
  input  logic        clk,
  input  logic        rst_n,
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
  logic clk0;
  logic clk1;

  assign csb0_gated = csb0 | scan_mode;
  assign csb1_gated = csb1 | scan_mode;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0),
    .csb0   (csb0_gated),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1_gated),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // PORT CLOCKS
  // In the derivative a port clock passes the edge that samples an access and
  // the edge after it, so that the macro deselects itself before its clock
  // stops low. Stopped after an access, it would keep its word line on. Reset
  // keeps the clocks running, and the test enables are tied off.
`ifdef MRTX_SRAM_CLOCK_GATE
  logic accessed0;
  logic accessed1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accessed0 <= 1'b1;
      accessed1 <= 1'b1;
    end else begin
      accessed0 <= !csb0_gated;
      accessed1 <= !csb1_gated;
    end
  end

  mrtx_clock_gate u_clock_gate0 (
    .clk     (clk),
    .enable  (!csb0_gated || accessed0),
    .scan_en (1'b0),
    .gclk    (clk0)
  );

  mrtx_clock_gate u_clock_gate1 (
    .clk     (clk),
    .enable  (!csb1_gated || accessed1),
    .scan_en (1'b0),
    .gclk    (clk1)
  );
`else
  assign clk0 = clk;
  assign clk1 = clk;
`endif

endmodule
