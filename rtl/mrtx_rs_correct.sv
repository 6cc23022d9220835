// Correction unit: applies the decoder's fixes to the buffer and the header copy, then hands on done records.
module mrtx_rs_correct (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_run,
  input  logic [7:0]  cfg_dtu_size,
  input  logic        hdr_push,
  input  logic [5:0]  hdr_slot,
  input  logic [7:0]  hdr_sid,
  input  logic [7:0]  hdr_ts,
  input  logic        hdr_flag,
  input  logic [7:0]  hdr_count,
  input  logic        dec_fix_valid,
  input  logic [6:0]  dec_fix_index,
  input  logic [7:0]  dec_fix_value,
  input  logic        dec_done_valid,
  input  logic [1:0]  dec_done_status,
  output logic        corr_request,
  output logic        corr_write,
  output logic [5:0]  corr_slot,
  output logic [4:0]  corr_word,
  output logic [1:0]  corr_lane,
  output logic [7:0]  corr_byte,
  input  logic        corr_grant,
  input  logic [31:0] corr_read_data,
  output logic        done_valid,
  output logic [5:0]  done_slot,
  output logic [1:0]  done_status,
  output logic [7:0]  done_sid,
  output logic [7:0]  done_ts,
  output logic        done_flag,
  output logic [7:0]  done_count
);

  // FIX FIFO
  // Fixes and done records share one FIFO, so a done record leaves only after every
  // fix of its codeword has been written.
  localparam int FIX_DEPTH = 16;

  logic        fix_is_done [FIX_DEPTH];
  logic [6:0]  fix_index [FIX_DEPTH];
  logic [7:0]  fix_value [FIX_DEPTH];
  logic [3:0]  fix_write_pointer;
  logic [3:0]  fix_read_pointer;
  logic [4:0]  fix_used;
  logic        fix_push;
  logic        fix_pop;

  assign fix_push = rx_run && (dec_fix_valid || dec_done_valid);

  always_ff @(posedge clk) begin
    if (fix_push) begin
      fix_is_done[fix_write_pointer] <= !dec_fix_valid;
      fix_index[fix_write_pointer] <= dec_fix_index;
      fix_value[fix_write_pointer] <= dec_fix_valid ? dec_fix_value : {6'd0, dec_done_status};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_write_pointer <= 4'd0;
      fix_read_pointer <= 4'd0;
      fix_used <= 5'd0;
    end else if (!rx_run) begin
      fix_write_pointer <= 4'd0;
      fix_read_pointer <= 4'd0;
      fix_used <= 5'd0;
    end else begin
      fix_write_pointer <= fix_write_pointer + {3'd0, fix_push};
      fix_read_pointer <= fix_read_pointer + {3'd0, fix_pop};
      fix_used <= fix_used + {4'd0, fix_push} - {4'd0, fix_pop};
    end
  end

  // HEADER QUEUE
  // Codewords leave the decoder in the order they arrived, so the oldest header always
  // belongs to the codeword at the head of the fix FIFO and gives its slot.
  localparam int HEADER_DEPTH = 4;

  logic [5:0] header_slot [HEADER_DEPTH];
  logic [7:0] header_sid [HEADER_DEPTH];
  logic [7:0] header_ts [HEADER_DEPTH];
  logic       header_flag [HEADER_DEPTH];
  logic [7:0] header_count [HEADER_DEPTH];
  logic [1:0] header_write_pointer;
  logic [1:0] header_read_pointer;
  logic       header_pop;
  logic       header_fix;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_write_pointer <= 2'd0;
      header_read_pointer <= 2'd0;
    end else if (!rx_run) begin
      header_write_pointer <= 2'd0;
      header_read_pointer <= 2'd0;
    end else begin
      header_write_pointer <= header_write_pointer + {1'd0, hdr_push};
      header_read_pointer <= header_read_pointer + {1'd0, header_pop};
    end
  end

  // HEAD OF THE FIX FIFO
  typedef enum logic [2:0] {IDLE, WAIT_ADDRESS, WAIT_DATA, MODIFY, WRITE} state_t;

  state_t     state;
  logic       head_valid;
  logic       head_done;
  logic [5:0] head_slot;
  logic [6:0] head_index;
  logic [7:0] head_value;
  logic       head_in_data;
  logic [7:0] data_last_index;
  logic [7:0] count_index;

  assign head_valid = fix_used != 5'd0;
  assign head_done = fix_is_done[fix_read_pointer];
  assign head_slot = header_slot[header_read_pointer];
  assign head_index = fix_index[fix_read_pointer];
  assign head_value = fix_value[fix_read_pointer];
  assign data_last_index = cfg_dtu_size - 8'd18;
  assign count_index = cfg_dtu_size - 8'd17;

  // Header, count and check bytes are never read from the buffer, so only data bytes
  // take a read-modify-write.
  assign head_in_data = head_index >= 7'd3 && {1'b0, head_index} <= data_last_index;
  assign header_fix = rx_run && state == IDLE && head_valid && !head_done && !head_in_data;
  assign header_pop = rx_run && state == IDLE && head_valid && head_done;

  always_ff @(posedge clk) begin
    if (hdr_push) begin
      header_slot[header_write_pointer] <= hdr_slot;
      header_sid[header_write_pointer] <= hdr_sid;
      header_ts[header_write_pointer] <= hdr_ts;
      header_flag[header_write_pointer] <= hdr_flag;
      header_count[header_write_pointer] <= hdr_count;
    end
    if (header_fix && head_index == 7'd0) begin
      header_sid[header_read_pointer] <= header_sid[header_read_pointer] ^ head_value;
    end
    if (header_fix && head_index == 7'd1) begin
      header_ts[header_read_pointer] <= header_ts[header_read_pointer] ^ head_value;
    end
    if (header_fix && head_index == 7'd2) begin
      header_flag[header_read_pointer] <= header_flag[header_read_pointer] ^ head_value[0];
    end
    if (header_fix && {1'b0, head_index} == count_index) begin
      header_count[header_read_pointer] <= header_count[header_read_pointer] ^ head_value;
    end
  end

  // READ-MODIFY-WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (!rx_run) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:         state <= head_valid && !head_done && head_in_data && corr_grant ? WAIT_ADDRESS : IDLE;
        WAIT_ADDRESS: state <= WAIT_DATA;
        WAIT_DATA:    state <= MODIFY;
        MODIFY:       state <= WRITE;
        WRITE:        state <= corr_grant ? IDLE : WRITE;
        default:      state <= IDLE;
      endcase
    end
  end

  assign fix_pop = header_fix || header_pop || (state == WRITE && corr_grant);
  assign corr_request = rx_run && ((state == IDLE && head_valid && !head_done && head_in_data) || state == WRITE);
  assign corr_write = state == WRITE;
  assign corr_slot = head_slot;
  assign corr_word = head_index[6:2];
  assign corr_lane = head_index[1:0];

  always_ff @(posedge clk) begin
    if (state == MODIFY) begin
      corr_byte <= corr_read_data[8 * head_index[1:0] +: 8] ^ head_value;
    end
  end

  // DONE RECORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= header_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (header_pop) begin
      done_slot <= head_slot;
      done_status <= head_value[1:0];
      done_sid <= header_sid[header_read_pointer];
      done_ts <= header_ts[header_read_pointer];
      done_flag <= header_flag[header_read_pointer];
      done_count <= header_count[header_read_pointer];
    end
  end

endmodule
