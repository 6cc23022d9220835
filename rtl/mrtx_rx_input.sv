// Receive input: deframer port, slot allocation, word packing and the decoder feed.
module mrtx_rx_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_run,
  input  logic [7:0]  cfg_dtu_size,
  input  logic [7:0]  pms_rx_data,
  input  logic        pms_rx_valid,
  input  logic        pms_rx_sod,
  input  logic        pms_rx_sym,
  input  logic        free_a_valid,
  input  logic [5:0]  free_a_slot,
  input  logic        free_b_valid,
  input  logic [5:0]  free_b_slot,
  output logic        dec_in_valid,
  output logic [7:0]  dec_in_data,
  output logic        dec_in_first,
  output logic        dec_in_last,
  output logic        dec_abort,
  output logic        in_write,
  output logic [5:0]  in_slot,
  output logic [4:0]  in_word,
  output logic [31:0] in_data,
  output logic        hdr_push,
  output logic [5:0]  hdr_slot,
  output logic [7:0]  hdr_sid,
  output logic [7:0]  hdr_ts,
  output logic        hdr_flag,
  output logic [7:0]  hdr_count,
  output logic        sym_pulse,
  output logic [7:0]  sym_count
);

  // PORT FLOPS
  logic [7:0] port_data;
  logic       port_valid;
  logic       port_sod;
  logic       port_sym;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sod <= 1'b0;
      port_sym <= 1'b0;
    end else begin
      port_valid <= pms_rx_valid;
      port_sod <= pms_rx_sod;
      port_sym <= pms_rx_sym;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= pms_rx_data;
  end

  // RECEIVE SYMBOL COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_pulse <= 1'b0;
      sym_count <= 8'd0;
    end else begin
      sym_pulse <= port_sym;
      sym_count <= sym_count + {7'd0, port_sym};
    end
  end

  // SLOT ALLOCATION
  logic [63:0] slot_busy;
  logic [63:0] slot_busy_next;
  logic [63:0] free_mask;
  logic [63:0] take_mask;
  logic        alloc_valid;
  logic [5:0]  alloc_slot;
  logic        alloc_found;
  logic [5:0]  alloc_first;
  logic        alloc_take;

  always_comb begin
    free_mask = '0;
    if (free_a_valid) begin
      free_mask[free_a_slot] = 1'b1;
    end
    if (free_b_valid) begin
      free_mask[free_b_slot] = 1'b1;
    end
    take_mask = '0;
    if (alloc_take) begin
      take_mask[alloc_slot] = 1'b1;
    end
    slot_busy_next = (slot_busy | take_mask) & ~free_mask;
  end

  always_comb begin
    alloc_found = 1'b0;
    alloc_first = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (!slot_busy_next[i]) begin
        alloc_found = 1'b1;
        alloc_first = 6'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      alloc_valid <= 1'b0;
      alloc_slot <= 6'd0;
    end else if (!rx_run) begin
      slot_busy <= '0;
      alloc_valid <= 1'b1;
      alloc_slot <= 6'd0;
    end else begin
      slot_busy <= slot_busy_next;
      alloc_valid <= alloc_found;
      alloc_slot <= alloc_first;
    end
  end

  // DTU BYTE COUNT
  // A start byte inside an open DTU abandons it and reuses its slot. The decoder restarts
  // on the first byte, and nothing of the abandoned DTU has reached the correction unit.
  logic       in_dtu;
  logic [6:0] position;
  logic [5:0] current_slot;
  logic       take;
  logic       starts;
  logic       accept;
  logic [6:0] byte_index;
  logic [5:0] byte_slot;
  logic       byte_last;
  logic [7:0] last_index;
  logic [7:0] count_index;

  assign last_index = cfg_dtu_size - 8'd1;
  assign count_index = cfg_dtu_size - 8'd17;
  assign take = port_valid && rx_run;
  assign starts = take && port_sod && (in_dtu || alloc_valid);
  assign alloc_take = starts && !in_dtu;
  assign accept = starts || (take && !port_sod && in_dtu);
  assign byte_index = starts ? 7'd0 : position;
  assign byte_slot = alloc_take ? alloc_slot : current_slot;
  assign byte_last = accept && {1'b0, byte_index} == last_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_dtu <= 1'b0;
    end else if (!rx_run) begin
      in_dtu <= 1'b0;
    end else if (accept) begin
      in_dtu <= !byte_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      position <= byte_index + 7'd1;
      current_slot <= byte_slot;
    end
  end

  // DECODER FEED
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_in_valid <= 1'b0;
      dec_abort <= 1'b1;
    end else begin
      dec_in_valid <= accept;
      dec_abort <= !rx_run;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      dec_in_data <= port_data;
      dec_in_first <= starts;
      dec_in_last <= byte_last;
    end
  end

  // WORD PACKING
  logic [23:0] pack;
  logic        word_done;

  assign word_done = accept && byte_index[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (accept) begin
      case (byte_index[1:0])
        2'd0:    pack[7:0] <= port_data;
        2'd1:    pack[15:8] <= port_data;
        2'd2:    pack[23:16] <= port_data;
        default: ;
      endcase
    end
    if (word_done) begin
      in_slot <= byte_slot;
      in_word <= byte_index[6:2];
      in_data <= {port_data, pack};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_write <= 1'b0;
    end else begin
      in_write <= word_done;
    end
  end

  // HEADER CAPTURE
  logic [7:0] stage_sid;
  logic [7:0] stage_ts;
  logic       stage_flag;
  logic [7:0] stage_count;

  always_ff @(posedge clk) begin
    if (accept && byte_index == 7'd0) begin
      stage_sid <= port_data;
    end
    if (accept && byte_index == 7'd1) begin
      stage_ts <= port_data;
    end
    if (accept && byte_index == 7'd2) begin
      stage_flag <= port_data[0];
    end
    if (accept && {1'b0, byte_index} == count_index) begin
      stage_count <= port_data;
    end
    if (byte_last) begin
      hdr_slot <= byte_slot;
      hdr_sid <= stage_sid;
      hdr_ts <= stage_ts;
      hdr_flag <= stage_flag;
      hdr_count <= stage_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_push <= 1'b0;
    end else begin
      hdr_push <= byte_last;
    end
  end

endmodule
