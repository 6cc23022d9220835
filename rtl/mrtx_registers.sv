// Register map, configuration and event counters in the core clock domain.
module mrtx_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access_strobe,
  input  logic        access_write,
  input  logic [13:0] access_address,  // word address
  input  logic [7:0]  access_wdata,
  output logic [31:0] access_rdata,
  input  logic        tx_idle,
  input  logic        rx_idle,
  input  logic [7:0]  tx_events,
  input  logic [9:0]  rx_events,
  output logic [7:0]  cfg_dtu_size,
  output logic [5:0]  cfg_delay_bound,
  output logic [5:0]  cfg_retx_holdoff,
  output logic [1:0]  cfg_rrc_max_errors,
  output logic        cfg_tx_enable,
  output logic        cfg_rx_enable
);

  localparam int COUNTERS = 18;

  localparam logic [31:0] ID_VALUE = 32'h4D525458;

  localparam logic [13:0] WORD_ID             = 14'd0;
  localparam logic [13:0] WORD_CONTROL        = 14'd1;
  localparam logic [13:0] WORD_STATUS         = 14'd2;
  localparam logic [13:0] WORD_DTU_SIZE       = 14'd3;
  localparam logic [13:0] WORD_DELAY_BOUND    = 14'd4;
  localparam logic [13:0] WORD_RETX_HOLDOFF   = 14'd5;
  localparam logic [13:0] WORD_RRC_MAX_ERRORS = 14'd6;
  localparam logic [13:0] WORD_COUNTER_BASE   = 14'd8;

  // STATUS AND EVENT CAPTURE

  logic [1:0]          status;
  logic [COUNTERS-1:0] event_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 2'b11;
      event_pulse <= '0;
    end else begin
      status <= {rx_idle, tx_idle};
      event_pulse <= {rx_events, tx_events};
    end
  end

  // CONFIGURATION WRITES

  logic write_access;
  logic write_control;
  logic write_dtu_size;
  logic write_delay_bound;
  logic write_retx_holdoff;
  logic write_max_errors;
  logic dtu_size_legal;
  logic config_enable;
  logic config_clock;

  assign write_access = access_strobe && access_write;

  // The enable bits are checked as well as STATUS, because STATUS follows
  // a write to CONTROL only a few cycles later.
  assign dtu_size_legal = (access_wdata[7:0] >= 8'd64)
                       && (access_wdata[7:0] <= 8'd128)
                       && (access_wdata[1:0] == 2'b00)
                       && (status == 2'b11)
                       && !cfg_tx_enable
                       && !cfg_rx_enable;

  assign write_control = write_access && (access_address == WORD_CONTROL);
  assign write_dtu_size = write_access && (access_address == WORD_DTU_SIZE) && dtu_size_legal;
  assign write_delay_bound = write_access && (access_address == WORD_DELAY_BOUND) && (access_wdata[5:0] != 6'd0);
  assign write_retx_holdoff = write_access && (access_address == WORD_RETX_HOLDOFF);
  assign write_max_errors = write_access && (access_address == WORD_RRC_MAX_ERRORS);

  // The gates also open during reset. A simulator that starts with the reset
  // already low sees no reset edge, and the gated registers would keep their
  // start values without a clock.
  assign config_enable = write_control
                      || write_dtu_size
                      || write_delay_bound
                      || write_retx_holdoff
                      || write_max_errors
                      || !rst_n;

  mrtx_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (config_enable),
    .scan_en (scan_en),
    .gclk    (config_clock)
  );

  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tx_enable <= 1'b0;
      cfg_rx_enable <= 1'b0;
      cfg_dtu_size <= 8'd128;
      cfg_delay_bound <= 6'd16;
      cfg_retx_holdoff <= 6'd4;
      cfg_rrc_max_errors <= 2'd0;
    end else begin
      if (write_control) begin
        cfg_tx_enable <= access_wdata[0];
        cfg_rx_enable <= access_wdata[1];
      end
      if (write_dtu_size) begin
        cfg_dtu_size <= access_wdata[7:0];
      end
      if (write_delay_bound) begin
        cfg_delay_bound <= access_wdata[5:0];
      end
      if (write_retx_holdoff) begin
        cfg_retx_holdoff <= access_wdata[5:0];
      end
      if (write_max_errors) begin
        cfg_rrc_max_errors <= access_wdata[1:0];
      end
    end
  end

  // EVENT COUNTERS

  logic [31:0] counter_value [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clock;
    logic [31:0] count;

    mrtx_clock_gate u_counter_gate (
      .clk     (clk),
      .enable  (event_pulse[i] || !rst_n),
      .scan_en (scan_en),
      .gclk    (counter_clock)
    );

    always_ff @(posedge counter_clock or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter_value[i] = count;
  end

  // READ MUX

  always_comb begin
    access_rdata = '0;
    case (access_address)
      WORD_ID: begin
        access_rdata = ID_VALUE;
      end
      WORD_CONTROL: begin
        access_rdata = {30'd0, cfg_rx_enable, cfg_tx_enable};
      end
      WORD_STATUS: begin
        access_rdata = {30'd0, status};
      end
      WORD_DTU_SIZE: begin
        access_rdata = {24'd0, cfg_dtu_size};
      end
      WORD_DELAY_BOUND: begin
        access_rdata = {26'd0, cfg_delay_bound};
      end
      WORD_RETX_HOLDOFF: begin
        access_rdata = {26'd0, cfg_retx_holdoff};
      end
      WORD_RRC_MAX_ERRORS: begin
        access_rdata = {30'd0, cfg_rrc_max_errors};
      end
      default: begin
        access_rdata = '0;
      end
    endcase

    for (int i = 0; i < COUNTERS; i++) begin
      if (access_address == WORD_COUNTER_BASE + 14'(i)) begin
        access_rdata = counter_value[i];
      end
    end
  end

endmodule
