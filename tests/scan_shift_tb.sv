// Shift test of the nine stitched scan chains on the placed or final netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam realtime PERIOD = 40.0;
  localparam int MARGIN = 200;         // shifts beyond the longest chain
  localparam int MAX_SHIFTS = 16384;

  // CLOCKS AND PORTS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_reg = ~clk_reg;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  mallow_rtx dut (
    .clk_core     (clk_core),
    .rst_core_n   (1'b1),
    .clk_reg      (clk_reg),
    .rst_reg_n    (1'b1),
    .tps_tx_data  (8'h00),
    .tps_tx_valid (1'b0),
    .tps_tx_sop   (1'b0),
    .tps_tx_ready (),
    .tps_rx_data  (),
    .tps_rx_valid (),
    .tps_rx_sop   (),
    .tps_rx_ready (1'b0),
    .pms_tx_req   (1'b0),
    .pms_tx_ready (),
    .pms_tx_sym   (1'b0),
    .pms_tx_data  (),
    .pms_tx_valid (),
    .pms_tx_sod   (),
    .rrc_rx_word  (24'h000000),
    .rrc_rx_valid (1'b0),
    .rrc_tx_word  (),
    .rrc_tx_valid (),
    .pms_rx_data  (8'h00),
    .pms_rx_valid (1'b0),
    .pms_rx_sod   (1'b0),
    .pms_rx_sym   (1'b0),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (16'h0000),
    .reg_wdata    (32'h00000000),
    .reg_ack      (),
    .reg_rdata    (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // PATTERNS
  int   length [CHAINS];
  bit   invert [CHAINS];
  bit   driven [CHAINS][MAX_SHIFTS];
  logic observed [CHAINS][MAX_SHIFTS];
  int   errors [CHAINS];
  int   longest;
  int   phase;
  int   total;

  // One Galois LFSR per chain, each from its own seed, so that two chains
  // crossed at equal length still disagree.
  function automatic bit [31:0] lfsr_step(bit [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA3000000 : state >> 1;
  endfunction

  task automatic load_patterns();
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1D872B41 ^ (32'h9E3779B9 * (chain + 1));
      for (int shift = 0; shift < total; shift++) begin
        if (shift < phase) begin
          driven[chain][shift] = state[0];
          state = lfsr_step(state);
        end else begin
          driven[chain][shift] = shift >= 2 * phase;
        end
      end
    end
  endtask

  // Smallest delay that explains the random part of the output, or -1.
  function automatic int matching_delay(int chain);
    for (int delay = 1; delay < phase; delay++) begin
      bit agrees = 1'b1;
      for (int shift = delay; shift < phase + delay && agrees; shift++) begin
        agrees = observed[chain][shift] === (driven[chain][shift - delay] ^ invert[chain]);
      end
      if (agrees) return delay;
    end
    return -1;
  endfunction

  // RUN
  initial begin
    bit failed;
    string failing;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverted;
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL: no length for chain %0d (+scan_length_%0d)", chain, chain);
        $error("missing chain length");
        $finish;
      end
      inverted = 0;
      void'($value$plusargs($sformatf("scan_invert_%0d=%%d", chain), inverted));
      invert[chain] = inverted != 0;
      errors[chain] = 0;
    end

    longest = 0;
    foreach (length[chain]) longest = length[chain] > longest ? length[chain] : longest;
    phase = longest + MARGIN;
    total = 3 * phase;
    if (total + longest >= MAX_SHIFTS) begin
      $display("SCAN FAIL: chains of %0d flops need more than %0d shifts", longest, MAX_SHIFTS);
      $error("chains too long for the testbench");
      $finish;
    end
    load_patterns();
    $display("SCAN shifting %0d random bits, %0d zeros and %0d ones into every chain", phase, phase, phase);

    // Bit b is applied between edges b and b + 1, so a chain of L flops
    // shows it a quarter period after edge b + L.
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = driven[chain][0];
    for (int edge_count = 1; edge_count < total + longest; edge_count++) begin
      @(posedge clk_core);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int shift;
        shift = edge_count - length[chain];
        observed[chain][edge_count] = scan_out[chain];
        if (shift >= 0 && shift < total && scan_out[chain] !== (driven[chain][shift] ^ invert[chain])) begin
          if (errors[chain] == 0) begin
            $display("SCAN chain %0d: first wrong bit at edge %0d, expected %b, got %b",
                     chain, edge_count, driven[chain][shift] ^ invert[chain], scan_out[chain]);
          end
          errors[chain]++;
        end
      end
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = edge_count < total ? driven[chain][edge_count] : 1'b0;
      end
    end

    // VERDICT
    failed = 1'b0;
    failing = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("SCAN chain %0d: PASS, %0d flops, %0d bits checked", chain, length[chain], total);
      end else begin
        int delay;
        delay = matching_delay(chain);
        failed = 1'b1;
        failing = {failing, $sformatf(" %0d", chain)};
        if (delay < 0)
          $display("SCAN chain %0d: FAIL, %0d of %0d bits wrong, no delay below %0d shifts fits (broken or crossed)",
                   chain, errors[chain], total, phase);
        else
          $display("SCAN chain %0d: FAIL, %0d of %0d bits wrong, output delayed by %0d shifts instead of %0d",
                   chain, errors[chain], total, delay, length[chain]);
      end
    end
    if (failed) begin
      $display("SCAN FAIL: chains%s", failing);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
