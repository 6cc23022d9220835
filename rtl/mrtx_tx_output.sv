// Transmit output: framer requests, queue reads and the DTU byte stream to the PMS-TC.
module mrtx_tx_output #(
  parameter  int TX_WINDOW = 64,
  localparam int SLOT_BITS = $clog2(TX_WINDOW)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pms_tx_req,
  input  logic                 pms_tx_sym,
  output logic                 pms_tx_ready,
  output logic [7:0]           pms_tx_data,
  output logic                 pms_tx_valid,
  output logic                 pms_tx_sod,
  input  logic                 cfg_tx_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]           cfg_dtu_size,   // a multiple of 4, read as a word count
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 pick_request,
  input  logic                 pick_data,
  input  logic [SLOT_BITS-1:0] pick_slot,
  output logic                 read_valid,
  output logic [SLOT_BITS-1:0] read_slot,
  output logic [4:0]           read_word,
  input  logic [31:0]          read_data,
  output logic                 tx_symbol,
  output logic                 read_active,
  output logic                 output_busy,
  output logic                 event_idle
);

  // CONFIGURATION

  logic       enable;
  logic [5:0] dtu_words;
  logic [4:0] last_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      dtu_words <= 6'd32;
    end else begin
      enable <= cfg_tx_enable;
      dtu_words <= cfg_dtu_size[7:2];
    end
  end

  assign last_word = 5'(dtu_words - 6'd1);

  // PORT REGISTERS

  logic request_q;
  logic symbol_q;
  logic ready_seen;   // pms_tx_ready in the cycle request_q was sampled

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      symbol_q <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      request_q <= pms_tx_req;
      symbol_q <= pms_tx_sym;
      ready_seen <= pms_tx_ready;
    end
  end

  assign tx_symbol = symbol_q;

  // REQUESTS

  // pending counts requests from their capture until their DTU's last byte
  // has left the port, waiting counts those whose DTU has not started.
  logic [1:0] pending;
  logic [1:0] pending_next;
  logic [1:0] waiting;
  logic       taken;
  logic       start;
  logic       last_byte;
  logic       last_byte_out;

  assign taken = request_q & ready_seen;
  assign pending_next = pending + 2'(taken) - 2'(last_byte_out);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      waiting <= '0;
      last_byte_out <= 1'b0;
    end else begin
      pending <= pending_next;
      waiting <= waiting + 2'(taken) - 2'(start);
      last_byte_out <= last_byte;
    end
  end

  // A request can be taken in this cycle and another in the next before the
  // first one shows in pending, so ready is granted only with room for both.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pms_tx_ready <= 1'b0;
    end else begin
      pms_tx_ready <= enable & ((2'(pms_tx_ready) + pending_next) <= 2'd1);
    end
  end

  assign output_busy = (pending != 2'd0) | taken;

  // READ SEQUENCER

  // One word is read every fourth cycle. The next DTU is picked in the last
  // cycle of the current one, so its first word follows without a gap.
  logic                 active;
  logic                 idle_dtu;
  logic [SLOT_BITS-1:0] slot;
  logic [4:0]           word;
  logic [1:0]           phase;
  logic                 sequence_end;
  logic                 issue;

  assign sequence_end = active & (phase == 2'd3) & (word == last_word);
  assign start = (~active | sequence_end) & ((waiting != 2'd0) | taken);
  assign pick_request = start & enable;
  assign issue = active & (phase == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      idle_dtu <= 1'b0;
      word <= '0;
      phase <= '0;
      event_idle <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        idle_dtu <= ~(enable & pick_data);
        word <= '0;
        phase <= '0;
      end else if (active) begin
        active <= ~sequence_end;
        phase <= phase + 2'd1;
        if (phase == 2'd3) begin
          word <= word + 5'd1;
        end
      end
      event_idle <= start & ~(enable & pick_data);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= pick_slot;
    end
  end

  assign read_valid = issue & ~idle_dtu;
  assign read_slot = slot;
  assign read_word = word;
  assign read_active = active & ~idle_dtu;

  // WORD TOKENS

  // Tokens follow each word through the queue's input register, the macro
  // and the capture register, three cycles in all.
  logic [2:0] token_valid;
  logic [2:0] token_idle;
  logic [2:0] token_first;
  logic [2:0] token_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    token_idle <= {token_idle[1:0], idle_dtu};
    token_first <= {token_first[1:0], word == 5'd0};
    token_last <= {token_last[1:0], word == last_word};
  end

  // BYTE STREAM

  logic [31:0] word_data;
  logic        word_active;
  logic        word_first;
  logic        word_last;
  logic [1:0]  lane;

  assign last_byte = word_active & word_last & (lane == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_active <= 1'b0;
      lane <= '0;
    end else if (token_valid[2]) begin
      word_active <= 1'b1;
      lane <= '0;
    end else if (word_active) begin
      word_active <= lane != 2'd3;
      lane <= lane + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid[2]) begin
      word_data <= token_idle[2] ? 32'd0 : read_data;
      word_first <= token_first[2];
      word_last <= token_last[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pms_tx_valid <= 1'b0;
      pms_tx_sod <= 1'b0;
    end else begin
      pms_tx_valid <= word_active;
      pms_tx_sod <= word_active & word_first & (lane == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (word_active) begin
      pms_tx_data <= word_data[8*lane +: 8];
    end
  end

endmodule
