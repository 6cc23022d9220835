// The locked testbench with unknown checks on the valid output data, for the timing simulation.
`timescale 1ns/1ps
module timing_sim_top;

  mallow_rtx_tb tb ();
  timing_sim_captures captures ();  // written from the netlist at run time

  // RECEIVE ERRORS
  // The bench's tests send correctable codewords only while the reorder buffer
  // is almost empty, so port 0 of the upper receive macros would never be read.
  // This plusarg turns on the bench's own error source (per mille of codewords,
  // 1 to 4 bytes each) from the start, and the bench keeps its counts.
  int rx_errors = 0;

  initial
    if ($value$plusargs("rx_errors=%d", rx_errors)) begin
      tb.far_tx_err = rx_errors;
      tb.far_tx_err_min = 1;
      tb.far_tx_err_max = 4;
    end

  // UNKNOWN OUTPUT DATA
  int unknowns = 0;

  function automatic void unknown(input string what);
    unknowns++;
    if (unknowns <= 12)
      $display("TIMING FAIL: %.3f ns: %s", $realtime, what);
  endfunction

  // Sampled where the bench samples, at the falling edge of each clock.
  always @(negedge tb.clk_core) begin
    if (tb.tps_rx_valid === 1'b1 && $isunknown({tb.tps_rx_data, tb.tps_rx_sop}))
      unknown($sformatf("tps_rx_data %h sop %b while valid", tb.tps_rx_data, tb.tps_rx_sop));
    if (tb.pms_tx_valid === 1'b1 && $isunknown({tb.pms_tx_data, tb.pms_tx_sod}))
      unknown($sformatf("pms_tx_data %h sod %b while valid", tb.pms_tx_data, tb.pms_tx_sod));
    if (tb.rrc_tx_valid === 1'b1 && $isunknown(tb.rrc_tx_word))
      unknown($sformatf("rrc_tx_word %h while valid", tb.rrc_tx_word));
    if (tb.rst_core_n === 1'b1 && $isunknown({tb.tps_rx_valid, tb.pms_tx_valid, tb.rrc_tx_valid, tb.tps_tx_ready, tb.pms_tx_ready}))
      unknown("a valid or ready output");
  end

  always @(negedge tb.clk_reg) begin
    if (tb.rst_reg_n === 1'b1 && $isunknown(tb.reg_ack))
      unknown("reg_ack");
    if (tb.reg_ack === 1'b1 && tb.reg_we === 1'b0 && $isunknown(tb.reg_rdata))
      unknown($sformatf("reg_rdata %h at a read of 0x%04h", tb.reg_rdata, tb.reg_addr));
  end

  // START-UP
  // The netlist starts from unknowns and settles while both resets are held,
  // so timing checks count from their first release on.
  initial begin
    wait (tb.rst_core_n === 1'b1 && tb.rst_reg_n === 1'b1);
    $display("TIMING RESETS RELEASED %0t", $realtime);
  end

  final
    $display("TIMING UNKNOWNS %0d", unknowns);

endmodule
