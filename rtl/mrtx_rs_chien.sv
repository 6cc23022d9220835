// Chien search over the N positions of a shortened codeword, one position a cycle from byte N-1 down.
module mrtx_rs_chien (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            dec_abort,
  input  logic            locator_valid,
  input  logic [8:0][7:0] locator,
  input  logic [7:0][7:0] evaluator,
  input  logic [3:0]      locator_degree,
  input  logic            locator_fail,
  input  logic [6:0]      locator_last_index,
  input  logic            forney_busy,
  output logic            gated_clk,          // also clocks the Forney registers
  output logic            position_root,
  output logic            position_last,
  output logic [6:0]      position_index,     // byte index, N - 1 down to 0
  output logic [7:0]      position_odd,       // odd part of the locator, x * locator'(x)
  output logic [7:0]      position_omega,     // x^16 * evaluator(x)
  output logic [3:0]      position_degree,
  output logic            position_fail
);

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] power;
    power = 8'h01;
    for (int k = 0; k < exponent; k++) begin
      power = {power[6:0], 1'b0} ^ ({8{power[7]}} & 8'h1D);
    end
    return power;
  endfunction

  logic            scanning;
  logic            evaluate;       // locator worth a search: 1 to 8 errors
  logic [6:0]      counter;
  logic            counter_last;
  logic [3:0]      codeword_degree;
  logic            codeword_fail;

  logic [8:0][7:0] term_locator;
  logic [7:0][7:0] term_omega;
  logic [8:0][7:0] step_locator;
  logic [7:0][7:0] step_omega;
  logic [7:0]      sum_locator;
  logic [7:0]      sum_odd;
  logic [7:0]      sum_omega;

  // CLOCK GATE
  mrtx_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (locator_valid | (scanning & evaluate) | forney_busy),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // SCAN CONTROL
  assign counter_last = counter == 7'd0;

  // A new locator may arrive in the cycle of the last position, so loading wins over the end of the scan
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      evaluate <= 1'b0;
      counter <= '0;
    end else if (dec_abort) begin
      scanning <= 1'b0;
    end else if (locator_valid) begin
      scanning <= 1'b1;
      evaluate <= ~locator_fail & (locator_degree != 4'd0);
      counter <= locator_last_index;
    end else if (scanning) begin
      scanning <= ~counter_last;
      counter <= counter - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (locator_valid) begin
      codeword_degree <= locator_degree;
      codeword_fail <= locator_fail;
    end
  end

  // TERMS
  // Position n is x = alpha^-n, starting at x = 1, so the terms load unscaled
  for (genvar i = 0; i < 9; i++) begin : g_locator_term
    mrtx_gf_multiplier u_step (
      .a       (term_locator[i]),
      .b       (alpha_power((255 - i) % 255)),
      .product (step_locator[i])
    );
  end

  // The evaluator terms carry x^16 so that the Forney step needs no further scaling
  for (genvar i = 0; i < 8; i++) begin : g_omega_term
    mrtx_gf_multiplier u_step (
      .a       (term_omega[i]),
      .b       (alpha_power(239 - i)),
      .product (step_omega[i])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (locator_valid) begin
      term_locator <= locator;
      term_omega <= evaluator;
    end else begin
      term_locator <= step_locator;
      term_omega <= step_omega;
    end
  end

  // SUMS
  always_comb begin
    sum_odd = term_locator[1] ^ term_locator[3] ^ term_locator[5] ^ term_locator[7];
    sum_locator = sum_odd ^ term_locator[0] ^ term_locator[2] ^ term_locator[4] ^ term_locator[6] ^ term_locator[8];
    sum_omega = '0;
    for (int i = 0; i < 8; i++) begin
      sum_omega = sum_omega ^ term_omega[i];
    end
  end

  // POSITION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_root <= 1'b0;
      position_last <= 1'b0;
    end else begin
      position_root <= scanning & evaluate & (sum_locator == 8'h00) & ~dec_abort;
      position_last <= scanning & counter_last & ~dec_abort;
    end
  end

  always_ff @(posedge gated_clk) begin
    position_index <= counter;
    position_odd <= sum_odd;
    position_omega <= sum_omega;
  end

  always_ff @(posedge clk) begin
    if (scanning & counter_last) begin
      position_degree <= codeword_degree;
      position_fail <= codeword_fail;
    end
  end

endmodule
