// GF(256) inverse by table, with 0 mapped to 0.
module mrtx_gf_inverse (
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  // The table is filled at elaboration from the powers of alpha = 0x02
  function automatic logic [255:0][7:0] build_table();
    logic [255:0][7:0] table_out;
    logic [254:0][7:0] power;
    power[0] = 8'h01;
    for (int k = 1; k < 255; k++) begin
      power[k] = {power[k-1][6:0], 1'b0} ^ ({8{power[k-1][7]}} & 8'h1D);
    end
    table_out[0] = 8'h00;
    for (int k = 0; k < 255; k++) begin
      table_out[power[k]] = power[(255 - k) % 255];
    end
    return table_out;
  endfunction

  localparam logic [255:0][7:0] INVERSE_TABLE = build_table();

  assign inverse = INVERSE_TABLE[value];

endmodule
