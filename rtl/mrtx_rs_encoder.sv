// Byte-serial RS(255,239) encoder over GF(256) with the generator roots alpha^0 to alpha^15.
module mrtx_rs_encoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  input  logic       out_shift,
  output logic [7:0] out_data
);

  // Coefficients g0 .. g15 of g(x) = (x + 1)(x + alpha) ... (x + alpha^15); g16 = 1
  localparam logic [7:0] GENERATOR [16] = '{
    8'h3B, 8'h24, 8'h32, 8'h62, 8'hE5, 8'h29, 8'h41, 8'hA3,
    8'h08, 8'h1E, 8'hD1, 8'h44, 8'hBD, 8'h68, 8'h0D, 8'h3B
  };

  // Multiply by a constant over x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] gf_multiply(input logic [7:0] value, input logic [7:0] constant);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = value;
    for (int k = 0; k < 8; k++) begin
      if (constant[k]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  logic [7:0] remainder [16];   // remainder[k] is the x^k coefficient
  logic [7:0] feedback;

  // A start byte divides into an empty register
  assign feedback = start ? in_data : (in_data ^ remainder[15]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        remainder[k] <= '0;
      end
    end else if (in_valid) begin
      remainder[0] <= gf_multiply(feedback, GENERATOR[0]);
      for (int k = 1; k < 16; k++) begin
        remainder[k] <= gf_multiply(feedback, GENERATOR[k]) ^ (start ? 8'h00 : remainder[k-1]);
      end
    end else if (out_shift) begin
      remainder[0] <= '0;
      for (int k = 1; k < 16; k++) begin
        remainder[k] <= remainder[k-1];
      end
    end
  end

  assign out_data = remainder[15];

endmodule
