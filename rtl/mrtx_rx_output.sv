// Receive output: unpacks released words into bytes for the TPS-TC behind a skid FIFO.
module mrtx_rx_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_run,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic [4:0]  word_tag,         // {sop, first lane, last lane}
  output logic        word_return,
  output logic        output_empty,
  output logic [7:0]  tps_rx_data,
  output logic        tps_rx_valid,
  output logic        tps_rx_sop,
  input  logic        tps_rx_ready
);

  // ARRIVAL REGISTER
  logic        arrive_valid;
  logic [31:0] arrive_data;
  logic [4:0]  arrive_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      arrive_data <= word_data;
      arrive_tag <= word_tag;
    end
  end

  // WORD FIFO
  // The release tracker holds one credit per entry, so a push never finds the FIFO full.
  logic [31:0] word_entry [4];
  logic [4:0]  tag_entry [4];
  logic [1:0]  word_write_pointer;
  logic [1:0]  word_read_pointer;
  logic [2:0]  word_used;
  logic        word_pop;

  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      word_entry[word_write_pointer] <= arrive_data;
      tag_entry[word_write_pointer] <= arrive_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_write_pointer <= 2'd0;
      word_read_pointer <= 2'd0;
      word_used <= 3'd0;
      word_return <= 1'b0;
    end else begin
      word_write_pointer <= word_write_pointer + {1'b0, arrive_valid};
      word_read_pointer <= word_read_pointer + {1'b0, word_pop};
      word_used <= word_used + {2'd0, arrive_valid} - {2'd0, word_pop};
      word_return <= word_pop;
    end
  end

  // UNPACKER
  logic        unpack_valid;
  logic [31:0] unpack_data;
  logic [1:0]  unpack_lane;
  logic [1:0]  unpack_end;
  logic        unpack_sop;
  logic        emit;
  logic        unpack_done;
  logic [2:0]  byte_used;

  assign emit = rx_run && unpack_valid && byte_used != 3'd4;
  assign unpack_done = emit && unpack_lane == unpack_end;

  // While stopped the unpacker drains the word FIFO so that every credit comes back
  assign word_pop = word_used != 3'd0 && (!rx_run || !unpack_valid || unpack_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_valid <= 1'b0;
    end else if (!rx_run) begin
      unpack_valid <= 1'b0;
    end else if (word_pop) begin
      unpack_valid <= 1'b1;
    end else if (unpack_done) begin
      unpack_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_pop) begin
      unpack_data <= word_entry[word_read_pointer];
      unpack_sop <= tag_entry[word_read_pointer][4];
      unpack_lane <= tag_entry[word_read_pointer][3:2];
      unpack_end <= tag_entry[word_read_pointer][1:0];
    end else if (emit) begin
      unpack_sop <= 1'b0;
      unpack_lane <= unpack_lane + 2'd1;
    end
  end

  // SKID FIFO
  logic [7:0] byte_entry [4];
  logic       sop_entry [4];
  logic [1:0] byte_write_pointer;
  logic [1:0] byte_read_pointer;
  logic       byte_pop;
  logic       output_load;

  always_ff @(posedge clk) begin
    if (emit) begin
      byte_entry[byte_write_pointer] <= unpack_data[8 * unpack_lane +: 8];
      sop_entry[byte_write_pointer] <= unpack_sop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_write_pointer <= 2'd0;
      byte_read_pointer <= 2'd0;
      byte_used <= 3'd0;
    end else if (!rx_run) begin
      byte_write_pointer <= 2'd0;
      byte_read_pointer <= 2'd0;
      byte_used <= 3'd0;
    end else begin
      byte_write_pointer <= byte_write_pointer + {1'b0, emit};
      byte_read_pointer <= byte_read_pointer + {1'b0, byte_pop};
      byte_used <= byte_used + {2'd0, emit} - {2'd0, byte_pop};
    end
  end

  // OUTPUT REGISTERS
  // tps_rx_ready is the one port input used without a flop: it enables the output
  // registers and the FIFO read in the cycle it is sampled.
  assign output_load = tps_rx_ready || !tps_rx_valid;
  assign byte_pop = output_load && rx_run && byte_used != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tps_rx_valid <= 1'b0;
      tps_rx_sop <= 1'b0;
      tps_rx_data <= 8'd0;
    end else begin
      if (output_load) begin
        tps_rx_valid <= byte_pop;
        tps_rx_sop <= byte_pop && sop_entry[byte_read_pointer];
      end
      if (byte_pop) begin
        tps_rx_data <= byte_entry[byte_read_pointer];
      end
    end
  end

  assign output_empty = !arrive_valid && word_used == 3'd0 && !unpack_valid && byte_used == 3'd0 && !tps_rx_valid;

endmodule
