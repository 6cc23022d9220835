// Retransmission queue: one SRAM macro per 16 DTU slots, written by the framer and read by the output.
module mrtx_tx_queue #(
  parameter  int TX_WINDOW = 64,
  localparam int SLOT_BITS = $clog2(TX_WINDOW),
  localparam int MACROS = TX_WINDOW / 16,
  localparam int MACRO_BITS = SLOT_BITS - 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,
  input  logic                 write_valid,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [4:0]           write_word,
  input  logic [31:0]          write_data,
  input  logic                 read_valid,
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic [4:0]           read_word,
  output logic [31:0]          read_data
);

  logic [31:0]           macro_data [MACROS];
  logic [MACRO_BITS-1:0] read_macro_q1;
  logic [MACRO_BITS-1:0] read_macro_q2;
  logic [MACRO_BITS-1:0] data_macro;

  // MACROS

  // Every register here feeds or samples one macro only, so that placement
  // can put it beside that macro's pins.
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic        write_select;
    logic        read_select;
    logic        csb0;
    logic        csb1;
    logic [8:0]  addr0;
    logic [8:0]  addr1;
    logic [31:0] din0;
    logic [31:0] dout1;
    logic        capture;
    logic [31:0] captured;

    assign write_select = write_valid & (write_slot[SLOT_BITS-1:4] == MACRO_BITS'(m));
    assign read_select = read_valid & (read_slot[SLOT_BITS-1:4] == MACRO_BITS'(m));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        csb0 <= 1'b1;
        csb1 <= 1'b1;
        capture <= 1'b0;
      end else begin
        csb0 <= ~write_select;
        csb1 <= ~read_select;
        capture <= ~csb1;
      end
    end

    always_ff @(posedge clk) begin
      if (write_select) begin
        addr0 <= {write_slot[3:0], write_word};
        din0 <= write_data;
      end
      if (read_select) begin
        addr1 <= {read_slot[3:0], read_word};
      end
    end

    // Port 0 only writes, so its read data output is left open.
    /* verilator lint_off PINCONNECTEMPTY */
    mrtx_sram u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_mode (scan_mode),
      .csb0      (csb0),
      .web0      (1'b0),
      .wmask0    (4'b1111),
      .addr0     (addr0),
      .din0      (din0),
      .dout0     (),
      .csb1      (csb1),
      .addr1     (addr1),
      .dout1     (dout1)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Read data are valid only after the falling edge of the cycle after the
    // macro sampled the address, so they are captured at the next rising edge.
    always_ff @(posedge clk) begin
      if (capture) begin
        captured <= dout1;
      end
    end

    assign macro_data[m] = captured;
  end

  // READ DATA SELECT

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_macro_q1 <= read_slot[SLOT_BITS-1:4];
    end
    read_macro_q2 <= read_macro_q1;
    data_macro <= read_macro_q2;
  end

  // An AND-OR select gives 0 for the codes above the last macro at window
  // sizes that are not a power of two, instead of an out-of-range read.
  always_comb begin
    read_data = '0;
    for (int m = 0; m < MACROS; m++) begin
      if (data_macro == MACRO_BITS'(m)) begin
        read_data = read_data | macro_data[m];
      end
    end
  end

endmodule
