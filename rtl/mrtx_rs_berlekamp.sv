// Inversionless reformulated Berlekamp-Massey array of 25 processing elements, one iteration a cycle.
module mrtx_rs_berlekamp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             dec_abort,
  input  logic             syndrome_valid,
  input  logic [15:0][7:0] syndrome,
  input  logic [6:0]       syndrome_last_index,
  output logic             locator_valid,       // one cycle; outputs hold until the next syndromes
  output logic [8:0][7:0]  locator,             // scaled error locator, constant term first
  output logic [7:0][7:0]  evaluator,           // scaled high-order evaluator
  output logic [3:0]       locator_degree,      // register length L, valid when locator_fail is 0
  output logic             locator_fail,        // L above 8
  output logic [6:0]       locator_last_index
);

  localparam int ELEMENTS = 25;
  localparam int ITERATIONS = 16;

  logic gated_clk;
  logic busy;
  logic [3:0] iteration;

  logic [ELEMENTS-1:0][7:0] delta;
  logic [ELEMENTS-1:0][7:0] theta;
  logic [ELEMENTS-1:0][7:0] delta_above;   // delta[i+1], zero above the top element
  logic [ELEMENTS-1:0][7:0] delta_next;
  logic [7:0]               gamma;
  logic signed [5:0]        k;              // r - 2L after iteration r
  logic                     update;

  // CLOCK GATE
  mrtx_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (syndrome_valid | busy),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // ITERATION CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      iteration <= '0;
      locator_valid <= 1'b0;
    end else begin
      locator_valid <= busy & (iteration == 4'(ITERATIONS - 1)) & ~dec_abort;
      if (dec_abort) begin
        busy <= 1'b0;
      end else if (syndrome_valid) begin
        busy <= 1'b1;
        iteration <= '0;
      end else if (busy) begin
        busy <= iteration != 4'(ITERATIONS - 1);
        iteration <= iteration + 4'd1;
      end
    end
  end

  // PROCESSING ELEMENTS
  assign update = (delta[0] != 8'h00) & ~k[5];

  assign delta_above = {8'h00, delta[ELEMENTS-1:1]};

  for (genvar i = 0; i < ELEMENTS; i++) begin : g_element
    logic [7:0] gamma_product;
    logic [7:0] theta_product;

    // gamma and delta[0] go to every element, so they sit on the shared input a
    mrtx_gf_multiplier u_gamma (
      .a       (gamma),
      .b       (delta_above[i]),
      .product (gamma_product)
    );

    mrtx_gf_multiplier u_theta (
      .a       (delta[0]),
      .b       (theta[i]),
      .product (theta_product)
    );

    assign delta_next[i] = gamma_product ^ theta_product;
  end

  // ARRAY REGISTERS
  always_ff @(posedge gated_clk) begin
    if (syndrome_valid) begin
      for (int i = 0; i < ELEMENTS; i++) begin
        delta[i] <= (i < 16) ? syndrome[i % 16] : ((i == ELEMENTS - 1) ? 8'h01 : 8'h00);
        theta[i] <= (i < 16) ? syndrome[i % 16] : ((i == ELEMENTS - 1) ? 8'h01 : 8'h00);
      end
      gamma <= 8'h01;
      k <= '0;
      locator_last_index <= syndrome_last_index;
    end else begin
      delta <= delta_next;
      if (update) begin
        theta <= delta_above;
        gamma <= delta[0];
        k <= -k - 6'sd1;
      end else begin
        k <= k + 6'sd1;
      end
    end
  end

  // RESULT
  assign evaluator = delta[7:0];
  assign locator = delta[16:8];
  assign locator_fail = k[5];
  assign locator_degree = 4'd8 - k[4:1];

endmodule
