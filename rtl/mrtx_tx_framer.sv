// DTU framer: TPS-TC input, DTU assembly, RS encoding and word packing for the queue.
module mrtx_tx_framer #(
  parameter  int TX_WINDOW = 64,
  localparam int SLOT_BITS = $clog2(TX_WINDOW)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [7:0]           tps_tx_data,
  input  logic                 tps_tx_valid,
  input  logic                 tps_tx_sop,
  output logic                 tps_tx_ready,
  input  logic                 cfg_tx_enable,
  input  logic [7:0]           cfg_dtu_size,
  input  logic                 alloc_ready,
  input  logic [SLOT_BITS-1:0] alloc_slot,
  input  logic [7:0]           symbol_count,
  input  logic                 close_request,
  output logic                 close_valid,
  output logic [SLOT_BITS-1:0] close_slot,
  output logic [7:0]           close_sid,
  output logic [7:0]           close_timestamp,
  output logic                 built_valid,
  output logic [SLOT_BITS-1:0] built_slot,
  output logic                 framer_busy,
  output logic                 write_valid,
  output logic [SLOT_BITS-1:0] write_slot,
  output logic [4:0]           write_word,
  output logic [31:0]          write_data
);

  localparam int FIFO_DEPTH = 4;

  // CONFIGURATION

  logic       enable;
  logic [6:0] last_data_position;   // N-18
  logic [6:0] count_position;       // N-17
  logic [6:0] last_position;        // N-1

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      last_data_position <= 7'd110;
      count_position <= 7'd111;
      last_position <= 7'd127;
    end else begin
      enable <= cfg_tx_enable;
      last_data_position <= 7'(cfg_dtu_size - 8'd18);
      count_position <= 7'(cfg_dtu_size - 8'd17);
      last_position <= 7'(cfg_dtu_size - 8'd1);
    end
  end

  // WINDOW INPUTS

  // The window sits at the far side of the block, so its signals are
  // registered again here.
  logic                 alloc_ready_q;
  logic [SLOT_BITS-1:0] alloc_slot_q;
  logic [7:0]           symbol_count_q;
  logic                 close_request_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ready_q <= 1'b0;
      alloc_slot_q <= '0;
      symbol_count_q <= '0;
      close_request_q <= 1'b0;
    end else begin
      alloc_ready_q <= alloc_ready;
      alloc_slot_q <= alloc_slot;
      symbol_count_q <= symbol_count;
      close_request_q <= close_request;
    end
  end

  // PORT REGISTERS

  logic [7:0] port_data;
  logic       port_sop;
  logic       port_valid;
  logic       ready_seen;   // tps_tx_ready in the cycle port_valid was sampled

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      port_valid <= tps_tx_valid;
      ready_seen <= tps_tx_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= tps_tx_data;
    port_sop <= tps_tx_sop;
  end

  // SKID FIFO

  logic [7:0] fifo_data [FIFO_DEPTH];
  logic       fifo_sop [FIFO_DEPTH];
  logic [7:0] fifo_symbol [FIFO_DEPTH];   // symbol count when the byte was taken
  logic [1:0] fifo_write;
  logic [1:0] fifo_read;
  logic [2:0] fifo_count;
  logic [2:0] fifo_count_next;
  logic       push;
  logic       pop;
  logic       head_valid;
  logic [7:0] head_data;
  logic       head_sop;
  logic [7:0] head_symbol;

  assign push = port_valid & ready_seen & enable;
  assign head_valid = fifo_count != 3'd0;
  assign head_data = fifo_data[fifo_read];
  assign head_sop = fifo_sop[fifo_read];
  assign head_symbol = fifo_symbol[fifo_read];
  assign fifo_count_next = enable ? (fifo_count + 3'(push) - 3'(pop)) : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else if (!enable) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      fifo_write <= fifo_write + 2'(push);
      fifo_read <= fifo_read + 2'(pop);
      fifo_count <= fifo_count_next;
    end
  end

  // A symbol pulse reaches symbol_count_q two cycles after the byte of the
  // same cycle is taken, so the count kept with a byte misses a pulse in
  // that cycle or the one before. The interface leaves that order free.
  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[fifo_write] <= port_data;
      fifo_sop[fifo_write] <= port_sop;
      fifo_symbol[fifo_write] <= symbol_count_q;
    end
  end

  // Two bytes can still arrive after ready falls (this cycle's and the one
  // in the port register), so ready is kept to what leaves room for both.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tps_tx_ready <= 1'b0;
    end else begin
      tps_tx_ready <= enable & ((fifo_count_next + 3'(tps_tx_ready)) <= 3'(FIFO_DEPTH - 1));
    end
  end

  // DTU ASSEMBLY

  logic                 building;
  logic [6:0]           position;
  logic [6:0]           data_count;
  logic                 closing;
  logic [SLOT_BITS-1:0] dtu_slot;
  logic [7:0]           dtu_timestamp;
  logic                 dtu_packet_start;
  logic [7:0]           sid;

  logic       open_now;
  logic       abort;
  logic       in_data_region;
  logic       at_count;
  logic       in_check;
  logic       take_byte;
  logic       pad_byte;
  logic       emit;
  logic [6:0] emit_position;
  logic [7:0] emit_byte;
  logic [7:0] check_byte;

  assign open_now = ~building & enable & head_valid & alloc_ready_q;
  assign abort = building & ~enable & (position < count_position);
  assign in_data_region = building & (position >= 7'd3) & (position <= last_data_position);
  assign at_count = building & (position == count_position);
  assign in_check = building & (position > count_position);

  // The first data byte is always taken: it is the byte that opened the DTU.
  // After it, a packet start or a close request from the window ends the data.
  assign take_byte = in_data_region & head_valid & ((data_count == 7'd0) | (~closing & ~head_sop));
  assign pad_byte = in_data_region & (data_count != 7'd0) & (closing | (head_valid & head_sop));
  assign pop = take_byte & ~abort;

  assign emit = ~abort & (open_now | (building & ~in_data_region) | take_byte | pad_byte);
  assign emit_position = open_now ? 7'd0 : position;

  always_comb begin
    if (open_now) begin
      emit_byte = sid;
    end else if (position == 7'd1) begin
      emit_byte = dtu_timestamp;
    end else if (position == 7'd2) begin
      emit_byte = {7'd0, dtu_packet_start};
    end else if (take_byte) begin
      emit_byte = head_data;
    end else if (at_count) begin
      emit_byte = {1'b0, data_count};
    end else if (in_check) begin
      emit_byte = check_byte;
    end else begin
      emit_byte = 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      building <= 1'b0;
      position <= '0;
      data_count <= '0;
      closing <= 1'b0;
      sid <= '0;
    end else begin
      if (abort) begin
        building <= 1'b0;
      end else if (emit) begin
        building <= emit_position != last_position;
        position <= emit_position + 7'd1;
      end

      if (open_now) begin
        data_count <= '0;
      end else if (pop) begin
        data_count <= data_count + 7'd1;
      end

      if (open_now) begin
        closing <= 1'b0;
      end else if (building & (position <= last_data_position) & (close_request_q | pad_byte)) begin
        closing <= 1'b1;
      end

      if (at_count & emit) begin
        sid <= sid + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_now) begin
      dtu_slot <= alloc_slot_q;
      dtu_timestamp <= head_symbol;
      dtu_packet_start <= head_sop;
    end
  end

  // RS ENCODER

  mrtx_rs_encoder u_rs_encoder (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (open_now),
    .in_valid  (emit & (emit_position <= count_position)),
    .in_data   (emit_byte),
    .out_shift (emit & in_check),
    .out_data  (check_byte)
  );

  // WORD PACKING

  logic [23:0] packed_bytes;

  always_ff @(posedge clk) begin
    if (emit) begin
      case (emit_position[1:0])
        2'd0: packed_bytes[7:0] <= emit_byte;
        2'd1: packed_bytes[15:8] <= emit_byte;
        2'd2: packed_bytes[23:16] <= emit_byte;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= emit & (emit_position[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (emit & (emit_position[1:0] == 2'd3)) begin
      write_slot <= dtu_slot;
      write_word <= emit_position[6:2];
      write_data <= {emit_byte, packed_bytes};
    end
  end

  // WINDOW EVENTS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      built_valid <= 1'b0;
      framer_busy <= 1'b0;
    end else begin
      close_valid <= at_count & emit;
      built_valid <= emit & (emit_position == last_position);
      framer_busy <= building | write_valid | close_valid | built_valid;
    end
  end

  always_ff @(posedge clk) begin
    close_slot <= dtu_slot;
    close_sid <= sid;
    close_timestamp <= dtu_timestamp;
    built_slot <= dtu_slot;
  end

endmodule
