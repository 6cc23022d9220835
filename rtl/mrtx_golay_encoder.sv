// Systematic extended Golay (24,12) encoder for the RRC word.
module mrtx_golay_encoder (
  input  logic [11:0] info,
  output logic [23:0] word
);

  // Rows of the parity matrix B, column 0 in bit 11
  localparam logic [11:0] PARITY_ROW [12] = '{
    12'b110111000101,
    12'b101110001011,
    12'b011100010111,
    12'b111000101101,
    12'b110001011011,
    12'b100010110111,
    12'b000101101111,
    12'b001011011101,
    12'b010110111001,
    12'b101101110001,
    12'b011011100011,
    12'b111111111110
  };

  logic [11:0] parity;

  always_comb begin
    parity = '0;
    for (int i = 0; i < 12; i++) begin
      if (info[11-i]) begin
        parity = parity ^ PARITY_ROW[i];
      end
    end
  end

  assign word = {info, parity};

endmodule
