// Reorder buffer: four SRAM macros of 16 DTU slots each, with their input and capture registers.
module mrtx_rx_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        in_write,         // arriving words, priority on port 0
  input  logic [5:0]  in_slot,
  input  logic [4:0]  in_word,
  input  logic [31:0] in_data,
  input  logic        corr_request,
  input  logic        corr_write,
  input  logic [5:0]  corr_slot,
  input  logic [4:0]  corr_word,
  input  logic [1:0]  corr_lane,
  input  logic [7:0]  corr_byte,
  output logic        corr_grant,
  output logic [31:0] corr_read_data,   // valid three cycles after a granted read
  input  logic        rd_valid,
  input  logic [5:0]  rd_slot,
  input  logic [4:0]  rd_word,
  input  logic [4:0]  rd_tag,
  output logic        rd_data_valid,
  output logic [31:0] rd_data,
  output logic [4:0]  rd_data_tag
);

  // PORT 0 ARBITRATION
  logic       port0_request;
  logic       port0_write;
  logic [5:0] port0_slot;
  logic [4:0] port0_word;
  logic [3:0] port0_mask;
  logic [31:0] port0_data;

  assign corr_grant = corr_request && !in_write;
  assign port0_request = in_write || corr_request;
  assign port0_write = in_write || corr_write;
  assign port0_slot = in_write ? in_slot : corr_slot;
  assign port0_word = in_write ? in_word : corr_word;
  assign port0_mask = in_write ? 4'hF : (corr_write ? 4'b0001 << corr_lane : 4'h0);
  assign port0_data = in_write ? in_data : {4{corr_byte}};

  // MACROS
  logic [3:0]       read0_issued;
  logic [3:0]       read0_sampled;
  logic [3:0]       read1_issued;
  logic [3:0]       read1_sampled;
  logic [3:0][31:0] capture0;
  logic [3:0][31:0] capture1;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic        select0;
    logic        select1;
    logic        csb0;
    logic        web0;
    logic [3:0]  wmask0;
    logic [8:0]  addr0;
    logic [31:0] din0;
    logic [31:0] dout0;
    logic        csb1;
    logic [8:0]  addr1;
    logic [31:0] dout1;

    assign select0 = port0_request && port0_slot[5:4] == 2'(m);
    assign select1 = rd_valid && rd_slot[5:4] == 2'(m);

    // Input registers, placed at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        csb0 <= 1'b1;
        csb1 <= 1'b1;
        read0_issued[m] <= 1'b0;
        read0_sampled[m] <= 1'b0;
        read1_issued[m] <= 1'b0;
        read1_sampled[m] <= 1'b0;
      end else begin
        csb0 <= !select0;
        csb1 <= !select1;
        read0_issued[m] <= select0 && !port0_write;
        read0_sampled[m] <= read0_issued[m];
        read1_issued[m] <= select1;
        read1_sampled[m] <= read1_issued[m];
      end
    end

    always_ff @(posedge clk) begin
      if (select0) begin
        web0 <= !port0_write;
        wmask0 <= port0_mask;
        addr0 <= {port0_slot[3:0], port0_word};
        din0 <= port0_data;
      end
      if (select1) begin
        addr1 <= {rd_slot[3:0], rd_word};
      end
    end

    mrtx_sram u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_mode (scan_mode),
      .csb0      (csb0),
      .web0      (web0),
      .wmask0    (wmask0),
      .addr0     (addr0),
      .din0      (din0),
      .dout0     (dout0),
      .csb1      (csb1),
      .addr1     (addr1),
      .dout1     (dout1)
    );

    // Capture registers, placed at the macro pins. Read data are only defined at the
    // edge that ends the cycle after the macro sampled the address.
    always_ff @(posedge clk) begin
      if (read0_sampled[m]) begin
        capture0[m] <= dout0;
      end
      if (read1_sampled[m]) begin
        capture1[m] <= dout1;
      end
    end
  end

  // PORT 0 READ DATA
  logic [1:0] read0_macro;
  logic [1:0] read0_macro_sampled;
  logic [1:0] read0_macro_captured;

  always_ff @(posedge clk) begin
    read0_macro <= port0_slot[5:4];
    read0_macro_sampled <= read0_macro;
    read0_macro_captured <= read0_macro_sampled;
  end

  assign corr_read_data = capture0[read0_macro_captured];

  // PORT 1 READ DATA AND TAGS
  logic [1:0] read1_macro;
  logic [1:0] read1_macro_sampled;
  logic [1:0] read1_macro_captured;
  logic [4:0] tag_issued;
  logic [4:0] tag_sampled;
  logic       read1_captured;

  always_ff @(posedge clk) begin
    read1_macro <= rd_slot[5:4];
    read1_macro_sampled <= read1_macro;
    read1_macro_captured <= read1_macro_sampled;
    tag_issued <= rd_tag;
    tag_sampled <= tag_issued;
    rd_data_tag <= tag_sampled;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_captured <= 1'b0;
    end else begin
      read1_captured <= |read1_sampled;
    end
  end

  assign rd_data_valid = read1_captured;
  assign rd_data = capture1[read1_macro_captured];

endmodule
