// Two-stage extended Golay (24,12) decoder that corrects three bit errors and detects four.
module mrtx_golay_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [23:0] in_word,
  input  logic [1:0]  max_errors,
  output logic        out_valid,
  output logic [11:0] out_info,
  output logic [2:0]  out_errors,
  output logic        out_accept
);

  // B is symmetric and B * B^T = I, so its columns equal its rows and
  // the second syndrome is simply r_info ^ r_parity * B.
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

  function automatic logic [3:0] weight(input logic [11:0] value);
    logic [3:0] count;
    count = '0;
    for (int k = 0; k < 12; k++) begin
      count = count + {3'b000, value[k]};
    end
    return count;
  endfunction

  // STAGE 1: SYNDROMES

  logic [11:0] received_info;
  logic [11:0] received_parity;
  logic [11:0] info_syndrome;
  logic [11:0] parity_syndrome;

  assign received_info = in_word[23:12];
  assign received_parity = in_word[11:0];

  always_comb begin
    info_syndrome = received_parity;
    parity_syndrome = received_info;
    for (int i = 0; i < 12; i++) begin
      if (received_info[11-i]) begin
        info_syndrome = info_syndrome ^ PARITY_ROW[i];
      end
      if (received_parity[11-i]) begin
        parity_syndrome = parity_syndrome ^ PARITY_ROW[i];
      end
    end
  end

  logic        stage1_valid;
  logic [11:0] stage1_info;
  logic [11:0] stage1_syndrome;   // r_info * B ^ r_parity
  logic [11:0] stage1_transposed; // r_info ^ r_parity * B

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_info <= received_info;
    stage1_syndrome <= info_syndrome;
    stage1_transposed <= parity_syndrome;
  end

  // STAGE 2: ERROR PATTERN SEARCH

  // Every pattern of weight 3 or less that matches the syndrome is the same
  // pattern (minimum distance 8), so the matching candidates are OR-ed
  // together instead of going through a priority chain.
  logic [11:0] info_error;
  logic [2:0]  error_count;
  logic        found;

  always_comb begin
    logic [3:0]  candidate_weight;
    logic [11:0] candidate;
    info_error = '0;
    error_count = '0;
    found = 1'b0;

    // errors in the parity half only
    candidate_weight = weight(stage1_syndrome);
    if (candidate_weight <= 4'd3) begin
      found = 1'b1;
      error_count = error_count | candidate_weight[2:0];
    end

    // errors in the information half only
    candidate_weight = weight(stage1_transposed);
    if (candidate_weight <= 4'd3) begin
      found = 1'b1;
      info_error = info_error | stage1_transposed;
      error_count = error_count | candidate_weight[2:0];
    end

    for (int i = 0; i < 12; i++) begin
      // one information bit plus up to two parity bits
      candidate = stage1_syndrome ^ PARITY_ROW[i];
      candidate_weight = weight(candidate);
      if (candidate_weight <= 4'd2) begin
        found = 1'b1;
        info_error[11-i] = 1'b1;
        error_count = error_count | (candidate_weight[2:0] + 3'd1);
      end

      // one parity bit plus up to two information bits
      candidate = stage1_transposed ^ PARITY_ROW[i];
      candidate_weight = weight(candidate);
      if (candidate_weight <= 4'd2) begin
        found = 1'b1;
        info_error = info_error | candidate;
        error_count = error_count | (candidate_weight[2:0] + 3'd1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_info <= stage1_info ^ info_error;
    out_errors <= found ? error_count : 3'd4;
    out_accept <= found && (error_count <= {1'b0, max_errors});
  end

endmodule
