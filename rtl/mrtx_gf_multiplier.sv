// GF(256) multiplier over x^8 + x^4 + x^3 + x^2 + 1.
module mrtx_gf_multiplier (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // Put a shared operand on a. Its multiples a * alpha^k then depend on a alone, so
  // synthesis merges them across every multiplier that reads the same a.
  logic [7:0] multiple [8];   // a * alpha^k

  always_comb begin
    multiple[0] = a;
    for (int k = 1; k < 8; k++) begin
      multiple[k] = {multiple[k-1][6:0], 1'b0} ^ ({8{multiple[k-1][7]}} & 8'h1D);
    end
  end

  always_comb begin
    product = '0;
    for (int k = 0; k < 8; k++) begin
      product = product ^ (multiple[k] & {8{b[k]}});
    end
  end

endmodule
