// Release tracker: orders decoded DTUs by SID, releases them to the receive output and builds the RRC.
module mrtx_rx_release (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  cfg_dtu_size,
  input  logic [5:0]  cfg_delay_bound,
  input  logic        cfg_rx_enable,
  input  logic        sym_pulse,        // from the receive input, one cycle
  input  logic [7:0]  sym_count,
  input  logic        done_valid,       // done records from the correction unit
  input  logic [5:0]  done_slot,
  input  logic [1:0]  done_status,
  input  logic [7:0]  done_sid,
  input  logic [7:0]  done_ts,
  input  logic        done_flag,
  input  logic [7:0]  done_count,
  input  logic        word_return,      // one word left the output word FIFO
  input  logic        output_empty,
  output logic        rx_run,
  output logic        free_a_valid,
  output logic [5:0]  free_a_slot,
  output logic        free_b_valid,
  output logic [5:0]  free_b_slot,
  output logic        rd_valid,
  output logic [5:0]  rd_slot,
  output logic [4:0]  rd_word,
  output logic [4:0]  rd_tag,           // {sop, first lane, last lane}
  output logic [23:0] rrc_tx_word,
  output logic        rrc_tx_valid,
  output logic [9:0]  rx_events,
  output logic        rx_idle
);

  localparam int         SLOTS = 64;
  localparam int         CREDITS = 4;

  // A DTU being read out keeps its slot while the SID after it can be held as the next SID,
  // so other DTUs are admitted only below 59. That keeps three slots for arrival and decoding.
  localparam int         RESERVE = 59;

  // RECEIVE SYMBOLS
  logic       sym_pulse_q;
  logic [7:0] sym_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_pulse_q <= 1'b0;
      sym_now <= 8'd0;
    end else begin
      sym_pulse_q <= sym_pulse;
      sym_now <= sym_count;
    end
  end

  // RUN CONTROL
  // After a disable every unit clears while rx_run is 0. Words already read from the
  // buffer keep their credits until the output drops them, so a restart waits for all
  // credits and a few cycles for the decoder abort.
  logic [2:0] settle_count;
  logic [2:0] credits;
  logic       reader_busy;
  logic       drained;

  assign drained = !rx_run && settle_count == 3'd7 && credits == 3'(CREDITS) && !reader_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_run <= 1'b0;
      settle_count <= 3'd7;
      rx_idle <= 1'b1;
    end else begin
      rx_run <= cfg_rx_enable && (rx_run || drained);
      if (rx_run) begin
        settle_count <= 3'd0;
      end else if (settle_count != 3'd7) begin
        settle_count <= settle_count + 3'd1;
      end
      rx_idle <= !cfg_rx_enable && drained && output_empty;
    end
  end

  // DONE RECORD STAGE
  logic       in_valid;
  logic [5:0] in_slot;
  logic [1:0] in_status;
  logic [7:0] in_sid;
  logic [7:0] in_ts;
  logic       in_flag;
  logic [7:0] in_count;
  logic [7:0] done_age;
  logic       in_reached;          // age at or above the bound

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= done_valid && rx_run;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      in_slot <= done_slot;
      in_status <= done_status;
      in_sid <= done_sid;
      in_ts <= done_ts;
      in_flag <= done_flag;
      in_count <= done_count;
      in_reached <= !done_age[7] && done_age[6:0] >= {1'b0, cfg_delay_bound};
    end
  end

  // RELEASE STATE
  logic              base_valid;
  logic              offset_valid;     // kept over a quiet forget
  logic [7:0]        next_sid;
  logic [7:0]        ts_offset;
  logic              splice;
  logic [127:0]      present;          // bit d: SID next_sid + d is in the table
  logic [6:0]        table_count;
  logic [6:0]        quiet_symbols;
  logic [2:0]        lost_count;       // uncorrectable codewords since the last kept DTU
  logic              behind;           // duplicate seen since the last kept DTU
  logic [SLOTS-1:0]  entry_valid;
  logic [SLOTS-1:0][7:0] entry_sid;
  logic [SLOTS-1:0][7:0] entry_ts;
  logic [SLOTS-1:0]      entry_flag;
  logic [SLOTS-1:0][6:0] entry_count;
  logic [SLOTS-1:0]  reached;

  // CLASSIFY
  logic [7:0] count_limit;
  logic       in_bad;
  logic       in_idle;
  logic       in_data;
  logic [7:0] in_distance;
  logic       in_present;
  logic [6:0] held_others;
  logic       in_duplicate;
  logic       in_overflow;
  logic       in_stale;
  logic       in_accept;
  logic       base_set;
  logic [7:0] in_age;

  assign count_limit = cfg_dtu_size - 8'd20;
  assign in_bad = in_status == 2'd2 || in_status == 2'd3 || in_count > count_limit;
  assign in_idle = !in_bad && in_count == 8'd0;
  assign in_data = !in_bad && in_count != 8'd0;
  assign in_distance = in_sid - next_sid;
  assign in_present = present[in_distance[6:0]];
  assign held_others = table_count + {6'd0, reader_busy} - {6'd0, present[0]};
  assign in_age = sym_now - in_ts - ts_offset;

  // The bound check of in_reached is made a stage early to keep it off the accept path.
  // The offset can change at that edge only while the base is valid, where in_reached
  // is not used.
  assign done_age = sym_count - done_ts - ts_offset;

  assign in_duplicate = in_data && base_valid && (in_distance[7] || in_present);
  assign in_overflow = in_data && base_valid && !in_duplicate && in_distance != 8'd0 && held_others >= 7'(RESERVE);

  // After a quiet forget the kept offset still ages the first DTU. Every DTU accepted
  // before the forget has reached the bound by then, so one that has reached it is
  // dropped rather than taken as the new base, even at an age equal to the bound.
  assign in_stale = in_data && !base_valid && offset_valid && in_reached;
  assign in_accept = in_valid && in_data && !in_duplicate && !in_overflow && !in_stale;
  assign base_set = in_valid && in_data && !base_valid && !in_stale;

  // RELEASE SEQUENCER
  typedef enum logic {LOOK, DECIDE} state_t;

  state_t     state;
  logic [5:0] cur_slot;
  logic [7:0] cur_ts;
  logic       cur_flag;
  logic [6:0] cur_count;
  logic [5:0] next_slot;
  logic [7:0] cur_age;
  logic       cur_late;
  logic       reached_any;
  logic       base_stale;
  logic       skip;
  logic       forget;
  logic       offset_expire;
  logic       act;
  logic       act_drop;
  logic       act_splice;
  logic       act_release;

  // Slot of the next SID, a CAM search on the SID table
  always_comb begin
    next_slot = 6'd0;
    for (int i = 0; i < SLOTS; i++) begin
      if (entry_valid[i] && entry_sid[i] == next_sid) begin
        next_slot = next_slot | 6'(i);
      end
    end
  end

  assign reached_any = |reached;
  assign base_stale = quiet_symbols >= {1'b0, cfg_delay_bound} + 7'd2;
  assign cur_age = sym_now - cur_ts - ts_offset;
  assign cur_late = !cur_age[7] && cur_age[6:0] > {1'b0, cfg_delay_bound};

  // Nothing moves the next SID in a cycle with a done record, so a record is always
  // classified against a stable table.
  assign skip = rx_run && state == LOOK && base_valid && !present[0] && table_count != 7'd0 && reached_any && !in_valid;
  assign forget = rx_run && state == LOOK && base_valid && table_count == 7'd0 && !reader_busy && base_stale && !in_valid;
  assign offset_expire = rx_run && !base_valid && offset_valid && base_stale && !in_valid;
  assign act = rx_run && state == DECIDE && !reader_busy && !in_valid;
  assign act_drop = act && cur_late;
  assign act_splice = act && !cur_late && splice && !cur_flag;
  assign act_release = act && !cur_late && !(splice && !cur_flag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= LOOK;
    end else if (!rx_run) begin
      state <= LOOK;
    end else if (state == LOOK) begin
      if (base_valid && present[0]) begin
        state <= DECIDE;
      end
    end else if (act) begin
      state <= LOOK;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOOK) begin
      cur_slot <= next_slot;
      cur_ts <= entry_ts[next_slot];
      cur_flag <= entry_flag[next_slot];
      cur_count <= entry_count[next_slot];
    end
  end

  // BASE, NEXT SID AND OFFSET
  // The base is forgotten only two symbols past the bound, because the far end may still
  // send a retransmission at an age equal to the bound and the line adds a symbol. A forget
  // clears the next SID but keeps the offset. The offset goes as well after a second
  // quiet period with no base, so a far end whose timestamps have jumped is not locked
  // out by its stale age.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
      offset_valid <= 1'b0;
      next_sid <= 8'd0;
      ts_offset <= 8'd0;
      splice <= 1'b0;
      present <= '0;
      table_count <= 7'd0;
      quiet_symbols <= 7'd0;
    end else if (!rx_run) begin
      base_valid <= 1'b0;
      offset_valid <= 1'b0;
      splice <= 1'b0;
      present <= '0;
      table_count <= 7'd0;
      quiet_symbols <= 7'd0;
    end else if (forget) begin
      base_valid <= 1'b0;
      splice <= 1'b0;
      present <= '0;
      table_count <= 7'd0;
      quiet_symbols <= 7'd0;
    end else begin
      if (offset_expire) begin
        offset_valid <= 1'b0;
      end

      // Codewords lost just before the base may be real DTUs, so the next SID starts
      // that many SIDs early and the first RRC word NACKs them.
      if (base_set) begin
        base_valid <= 1'b1;
        offset_valid <= 1'b1;
        next_sid <= in_sid - {5'd0, lost_count};
        present <= '0;
        present[{4'd0, lost_count}] <= 1'b1;
        if (!offset_valid) begin
          ts_offset <= sym_now - in_ts;
        end else if (in_age[7]) begin
          ts_offset <= ts_offset + in_age;
        end
      end else if (in_accept) begin
        present[in_distance[6:0]] <= 1'b1;
        if (in_age[7]) begin
          ts_offset <= ts_offset + in_age;
        end
      end else if (skip || act) begin
        next_sid <= next_sid + 8'd1;
        present <= {1'b0, present[127:1]};
      end

      if (in_accept) begin
        table_count <= table_count + 7'd1;
      end else if (act) begin
        table_count <= table_count - 7'd1;
      end

      if (base_set || skip || act_drop) begin
        splice <= 1'b1;
      end else if (act_release) begin
        splice <= 1'b0;
      end

      // Idle DTUs restart the count only while the base is known, so a kept offset still
      // expires on a line that carries idle DTUs between stale ones. They stop counting
      // once a duplicate arrives, because a far end that restarted alone sends SIDs behind
      // the next SID with idle DTUs between them and would stay locked out until its SIDs
      // pass the old next SID.
      if (in_accept || offset_expire || (in_valid && in_idle && base_valid && !behind)) begin
        quiet_symbols <= 7'd0;
      end else if (sym_pulse_q && quiet_symbols != 7'd127) begin
        quiet_symbols <= quiet_symbols + 7'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      behind <= 1'b0;
    end else if (!rx_run || forget || in_accept) begin
      behind <= 1'b0;
    end else if (in_valid && in_duplicate) begin
      behind <= 1'b1;
    end
  end

  // The count runs from the last kept DTU and survives a quiet forget, so a
  // codeword lost just before the forget is still asked for by the new base.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count <= 3'd0;
    end else if (!rx_run || in_accept) begin
      lost_count <= 3'd0;
    end else if (in_valid && in_bad && lost_count != 3'd7) begin
      lost_count <= lost_count + 3'd1;
    end
  end

  // SID TABLE
  // Each entry has its own clock gate and is written only when a DTU is accepted into
  // its slot. The valid bits stay on the free-running clock.
  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic       entry_clk;
    logic       entry_write;
    logic [7:0] sid;
    logic [7:0] ts;
    logic       flag;
    logic [6:0] count;

    assign entry_write = in_accept && in_slot == 6'(i);

    mrtx_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (entry_write),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      sid <= in_sid;
      ts <= in_ts;
      flag <= in_flag;
      count <= in_count[6:0];
    end

    assign entry_sid[i] = sid;
    assign entry_ts[i] = ts;
    assign entry_flag[i] = flag;
    assign entry_count[i] = count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else if (!rx_run) begin
        entry_valid[i] <= 1'b0;
      end else if (entry_write) begin
        entry_valid[i] <= 1'b1;
      end else if (act && cur_slot == 6'(i)) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

  // AGE SCAN
  // One slot a cycle is checked against the delay bound, so a skip can follow the bound
  // by up to 66 cycles. A cleared entry drops its bit at once.
  logic [5:0] scan_index;
  logic [5:0] scan_slot;
  logic       scan_valid;
  logic [7:0] scan_ts;
  logic [7:0] scan_age;
  logic       scan_reached;

  assign scan_age = sym_now - scan_ts - ts_offset;
  assign scan_reached = scan_valid && entry_valid[scan_slot] && !scan_age[7] && scan_age[6:0] >= {1'b0, cfg_delay_bound};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index <= 6'd0;
      scan_valid <= 1'b0;
    end else begin
      scan_index <= scan_index + 6'd1;
      scan_valid <= entry_valid[scan_index];
    end
  end

  always_ff @(posedge clk) begin
    scan_slot <= scan_index;
    scan_ts <= entry_ts[scan_index];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reached <= '0;
    end else if (!rx_run) begin
      reached <= '0;
    end else begin
      reached[scan_slot] <= scan_reached;
      if (act) begin
        reached[cur_slot] <= 1'b0;
      end
    end
  end

  // WORD READER
  logic [5:0] reader_slot;
  logic [4:0] reader_word;
  logic [4:0] reader_last;
  logic [1:0] reader_end_lane;
  logic       reader_sop;
  logic [6:0] data_end;
  logic       issue;
  logic       issue_last;

  assign data_end = cur_count + 7'd2;
  assign issue = rx_run && reader_busy && credits != 3'd0;
  assign issue_last = issue && reader_word == reader_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_busy <= 1'b0;
      credits <= 3'(CREDITS);
    end else begin
      if (!rx_run || issue_last) begin
        reader_busy <= 1'b0;
      end else if (act_release) begin
        reader_busy <= 1'b1;
      end
      credits <= credits - {2'd0, issue} + {2'd0, word_return};
    end
  end

  always_ff @(posedge clk) begin
    if (act_release) begin
      reader_slot <= cur_slot;
      reader_word <= 5'd0;
      reader_last <= data_end[6:2];
      reader_end_lane <= data_end[1:0];
      reader_sop <= cur_flag;
    end else if (issue) begin
      reader_word <= reader_word + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= issue;
    end
  end

  // Data start at byte 3, lane 3 of word 0
  always_ff @(posedge clk) begin
    if (issue) begin
      rd_slot <= reader_slot;
      rd_word <= reader_word;
      rd_tag[4] <= reader_sop && reader_word == 5'd0;
      rd_tag[3:2] <= reader_word == 5'd0 ? 2'd3 : 2'd0;
      rd_tag[1:0] <= issue_last ? reader_end_lane : 2'd3;
    end
  end

  // SLOT RELEASE
  // Port a frees discarded records, port b the next SID's slot after a drop, a splice
  // discard or the last read. Ports a and b never carry the same slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_a_valid <= 1'b0;
      free_b_valid <= 1'b0;
    end else begin
      free_a_valid <= in_valid && rx_run && !in_accept;
      free_b_valid <= act_drop || act_splice || issue_last;
    end
  end

  always_ff @(posedge clk) begin
    free_a_slot <= in_slot;
    free_b_slot <= issue_last ? reader_slot : cur_slot;
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_events <= '0;
    end else begin
      rx_events[0] <= in_valid;
      rx_events[1] <= in_valid && in_status == 2'd1 && !in_bad;
      rx_events[2] <= in_valid && in_bad;
      rx_events[3] <= in_valid && in_idle;
      rx_events[4] <= act_release;
      rx_events[5] <= act_drop || (in_valid && in_stale);
      rx_events[6] <= in_valid && in_duplicate;
      rx_events[7] <= in_valid && in_overflow;
      rx_events[8] <= act_splice;
      rx_events[9] <= skip;
    end
  end

  // RRC BUILDER
  logic        rrc_nack;
  logic [2:0]  rrc_run;
  logic        info_valid;
  logic [11:0] info;
  logic [23:0] code;
  logic        code_valid;
  logic [23:0] code_word;
  logic        far_valid;
  logic [23:0] far_word;

  assign rrc_nack = !present[0] && table_count != 7'd0;

  always_comb begin
    rrc_run = 3'd7;
    for (int d = 7; d >= 1; d--) begin
      if (present[d]) begin
        rrc_run = 3'(d - 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_valid <= 1'b0;
    end else begin
      info_valid <= sym_pulse_q && base_valid && rx_run;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_pulse_q) begin
      info <= rrc_nack ? {1'b1, next_sid, rrc_run} : {1'b0, next_sid - 8'd1, 3'd0};
    end
  end

  mrtx_golay_encoder u_golay_encoder (
    .info (info),
    .word (code)
  );

  // The RRC pins are 1.4 mm east, so the word takes a register stage at each end and one
  // between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      far_valid <= 1'b0;
      rrc_tx_valid <= 1'b0;
      rrc_tx_word <= 24'd0;
    end else begin
      code_valid <= info_valid;
      far_valid <= code_valid;
      rrc_tx_valid <= far_valid;
      if (far_valid) begin
        rrc_tx_word <= far_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (info_valid) begin
      code_word <= code;
    end
    if (code_valid) begin
      far_word <= code_word;
    end
  end

endmodule
