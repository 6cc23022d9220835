// Syndromes S0 to S15 of a received codeword, accumulated one byte a cycle.
module mrtx_rs_syndrome (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             dec_in_valid,
  input  logic [7:0]       dec_in_data,
  input  logic             dec_in_first,
  input  logic             dec_in_last,
  input  logic             dec_abort,
  output logic             syndrome_valid,      // one cycle, the cycle after the last byte
  output logic [15:0][7:0] syndrome,
  output logic [6:0]       syndrome_last_index  // N - 1
);

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] power;
    power = 8'h01;
    for (int k = 0; k < exponent; k++) begin
      power = {power[6:0], 1'b0} ^ ({8{power[7]}} & 8'h1D);
    end
    return power;
  endfunction

  logic gated_clk;
  logic codeword_open;

  // CLOCK GATE
  mrtx_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (dec_in_valid),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // HORNER ACCUMULATORS
  for (genvar i = 0; i < 16; i++) begin : g_root
    logic [7:0] scaled;

    mrtx_gf_multiplier u_scale (
      .a       (syndrome[i]),
      .b       (alpha_power(i)),
      .product (scaled)
    );

    // The first byte starts from zero, so the last codeword needs no clear
    always_ff @(posedge gated_clk) begin
      syndrome[i] <= (dec_in_first ? 8'h00 : scaled) ^ dec_in_data;
    end
  end

  // BYTE COUNT
  always_ff @(posedge gated_clk) begin
    syndrome_last_index <= dec_in_first ? 7'd0 : syndrome_last_index + 7'd1;
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codeword_open <= 1'b0;
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= dec_in_valid & dec_in_last & (dec_in_first | codeword_open) & ~dec_abort;
      if (dec_abort) begin
        codeword_open <= 1'b0;
      end else if (dec_in_valid) begin
        codeword_open <= (dec_in_first | codeword_open) & ~dec_in_last;
      end
    end
  end

endmodule
