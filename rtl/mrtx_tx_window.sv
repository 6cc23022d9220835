// Transmit window: per-DTU state, RRC apply, expiry and slot bookkeeping.
module mrtx_tx_window #(
  parameter  int TX_WINDOW = 64,
  localparam int SLOT_BITS = $clog2(TX_WINDOW),
  localparam int COUNT_BITS = $clog2(TX_WINDOW + 1)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 cfg_tx_enable,
  input  logic [5:0]           cfg_delay_bound,
  input  logic [5:0]           cfg_retx_holdoff,
  input  logic [1:0]           cfg_rrc_max_errors,
  input  logic [23:0]          rrc_rx_word,
  input  logic                 rrc_rx_valid,
  input  logic                 tx_symbol,
  input  logic                 close_valid,
  input  logic [SLOT_BITS-1:0] close_slot,
  input  logic [7:0]           close_sid,
  input  logic [7:0]           close_timestamp,
  input  logic                 built_valid,
  input  logic [SLOT_BITS-1:0] built_slot,
  input  logic                 framer_busy,
  output logic                 alloc_ready,
  output logic [SLOT_BITS-1:0] alloc_slot,
  output logic [7:0]           symbol_count,
  output logic                 close_request,
  output logic [TX_WINDOW-1:0] eligible_next,
  output logic [TX_WINDOW-1:0] live_not_acked,
  output logic [TX_WINDOW-1:0] tail_mask,
  output logic                 new_ready,
  output logic [TX_WINDOW-1:0] unsent_onehot,
  output logic [SLOT_BITS-1:0] unsent_slot,
  input  logic [TX_WINDOW-1:0] pick_onehot,
  input  logic                 pick_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 pick_new,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 pick_idle,
  input  logic [SLOT_BITS-1:0] pick_slot,
  input  logic                 read_active,
  input  logic                 output_busy,
  output logic                 tx_idle,
  output logic                 event_built,
  output logic                 event_expired,
  output logic                 event_acked,
  output logic                 event_rrc_corrected,
  output logic                 event_rrc_discarded
);

  localparam int GROUPS = TX_WINDOW / 16;

  // Signed order of two modulo-256 values: a is b or earlier
  function automatic logic not_after(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return difference[7] | (difference == 8'd0);
  endfunction

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(TX_WINDOW - 1)) ? '0 : slot + 1'b1;
  endfunction

  function automatic logic [TX_WINDOW-1:0] rotate(input logic [TX_WINDOW-1:0] onehot);
    return {onehot[TX_WINDOW-2:0], onehot[TX_WINDOW-1]};
  endfunction

  function automatic logic [SLOT_BITS-1:0] encode(input logic [TX_WINDOW-1:0] onehot);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < TX_WINDOW; i++) begin
      if (onehot[i]) begin
        index = index | SLOT_BITS'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [TX_WINDOW-1:0] decode(input logic valid, input logic [SLOT_BITS-1:0] slot);
    logic [TX_WINDOW-1:0] onehot;
    onehot = '0;
    for (int i = 0; i < TX_WINDOW; i++) begin
      onehot[i] = valid & (slot == SLOT_BITS'(i));
    end
    return onehot;
  endfunction

  // CONFIGURATION

  logic       enable;
  logic [5:0] delay_bound;
  logic [5:0] retx_holdoff;
  logic [1:0] rrc_max_errors;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      delay_bound <= 6'd16;
      retx_holdoff <= 6'd4;
      rrc_max_errors <= 2'd0;
    end else begin
      enable <= cfg_tx_enable;
      delay_bound <= cfg_delay_bound;
      retx_holdoff <= cfg_retx_holdoff;
      rrc_max_errors <= cfg_rrc_max_errors;
    end
  end

  // SYMBOL COUNT AND AGE LIMITS

  // An entry has expired once its timestamp is at or before expire_limit, and
  // a NACK may re-arm it only if its last send is at or before holdoff_limit.
  logic [7:0] tx_count;
  logic [7:0] expire_limit;
  logic [7:0] holdoff_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_count <= '0;
      expire_limit <= '0;
      holdoff_limit <= '0;
    end else begin
      tx_count <= tx_count + {7'd0, tx_symbol};
      expire_limit <= tx_count - {2'b00, delay_bound} - 8'd1;
      holdoff_limit <= tx_count - {2'b00, retx_holdoff} - 8'd1;
    end
  end

  assign symbol_count = tx_count;

  // FRAMER EVENTS

  logic                 close_valid_q;
  logic [SLOT_BITS-1:0] close_slot_q;
  logic [7:0]           close_sid_q;
  logic [7:0]           close_timestamp_q;
  logic                 built_valid_q;
  logic [SLOT_BITS-1:0] built_slot_q;
  logic                 framer_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid_q <= 1'b0;
      built_valid_q <= 1'b0;
      framer_busy_q <= 1'b0;
    end else begin
      close_valid_q <= close_valid;
      built_valid_q <= built_valid;
      framer_busy_q <= framer_busy;
    end
  end

  always_ff @(posedge clk) begin
    close_slot_q <= close_slot;
    close_sid_q <= close_sid;
    close_timestamp_q <= close_timestamp;
    built_slot_q <= built_slot;
  end

  // RRC PORT AND DECODER

  logic [23:0] rrc_word_q;
  logic        rrc_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rrc_valid_q <= 1'b0;
    end else begin
      rrc_valid_q <= rrc_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    rrc_word_q <= rrc_rx_word;
  end

  logic        decoded_valid;
  logic [11:0] decoded_info;
  logic [2:0]  decoded_errors;
  logic        decoded_accept;

  mrtx_golay_decoder u_golay_decoder (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (rrc_valid_q),
    .in_word    (rrc_word_q),
    .max_errors (rrc_max_errors),
    .out_valid  (decoded_valid),
    .out_info   (decoded_info),
    .out_errors (decoded_errors),
    .out_accept (decoded_accept)
  );

  // WINDOW CHECK

  // The range is [window_base, window_base + window_span] with window_base at
  // tail - 1 as the words taken so far leave it. Expiry moves the tail too, and
  // is checked apart against expiry_base so that it adds no depth here.
  logic [7:0] window_base;
  logic [7:0] window_span;
  logic [7:0] expiry_base;
  logic [7:0] word_offset;
  logic [7:0] expiry_offset;
  logic       word_inside;
  logic       word_taken;

  assign word_offset = decoded_info[10:3] - window_base;
  assign expiry_offset = decoded_info[10:3] - expiry_base;
  assign word_inside = (word_offset <= window_span) & ~expiry_offset[7];
  assign word_taken = decoded_valid & decoded_accept & word_inside;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_rrc_corrected <= 1'b0;
      event_rrc_discarded <= 1'b0;
    end else begin
      event_rrc_corrected <= word_taken & (decoded_errors != 3'd0);
      event_rrc_discarded <= decoded_valid & ~word_taken;
    end
  end

  // ENTRY STATUS

  logic [TX_WINDOW-1:0] valid;
  logic [TX_WINDOW-1:0] built;
  logic [TX_WINDOW-1:0] sent;
  logic [TX_WINDOW-1:0] acked;
  logic [TX_WINDOW-1:0] pending;
  logic [TX_WINDOW-1:0] expired;

  logic [7:0] entry_sid [TX_WINDOW];
  logic [7:0] entry_build_time [TX_WINDOW];
  logic [7:0] entry_send_time [TX_WINDOW];

  logic                 send_valid_q;
  logic [SLOT_BITS-1:0] send_slot_q;

  logic [TX_WINDOW-1:0] close_hit;
  logic [TX_WINDOW-1:0] built_hit;
  logic [TX_WINDOW-1:0] send_hit;
  logic [TX_WINDOW-1:0] free_hit;
  logic [TX_WINDOW-1:0] ack_hit;
  logic [TX_WINDOW-1:0] nack_hit;
  logic [TX_WINDOW-1:0] expire_hit;

  assign close_hit = decode(close_valid_q, close_slot_q);
  assign built_hit = decode(built_valid_q, built_slot_q);
  assign send_hit = decode(send_valid_q, send_slot_q);

  // FAN-OUT REGISTER

  // Each entry compares its SID with the word before the register, so the
  // register holds per-entry results and the apply cycle is two gates deep.
  logic [TX_WINDOW-1:0] acknowledge_range;
  logic [TX_WINDOW-1:0] request_range;

  for (genvar e = 0; e < TX_WINDOW; e++) begin : g_fanout
    logic [7:0] difference;
    logic       covered;
    logic       in_run;
    logic       hit;

    assign difference = entry_sid[e] - decoded_info[10:3];
    assign covered = difference[7] | (~decoded_info[11] & (difference == 8'd0));
    assign in_run = decoded_info[11] & ~difference[7] & (difference[6:3] == 4'd0) & (difference[2:0] <= decoded_info[2:0]);
    assign hit = word_taken & valid[e];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acknowledge_range[e] <= 1'b0;
        request_range[e] <= 1'b0;
      end else begin
        acknowledge_range[e] <= hit & covered;
        request_range[e] <= hit & in_run;
      end
    end
  end

  // RRC APPLY AND EXPIRY

  // The send time is written one cycle after the pick, so a NACK applied in
  // that cycle is held off by send_hit instead of the stale time.
  for (genvar e = 0; e < TX_WINDOW; e++) begin : g_compare
    assign ack_hit[e] = acknowledge_range[e] & valid[e];
    assign nack_hit[e] = request_range[e] & valid[e] & sent[e]
                       & not_after(entry_send_time[e], holdoff_limit) & ~send_hit[e];
    assign expire_hit[e] = valid[e] & not_after(entry_build_time[e], expire_limit);
  end

  logic [TX_WINDOW-1:0] pending_base;
  logic [TX_WINDOW-1:0] expired_next;

  assign pending_base = ~close_hit & (pending | nack_hit);
  assign expired_next = ~close_hit & (expired | expire_hit);
  assign eligible_next = pending_base & valid & sent & ~expired_next;
  assign live_not_acked = valid & ~acked;

  // A NACK and a pick of the same entry in one cycle leave it not pending,
  // because the NACK concerns the copy sent before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      built <= '0;
      sent <= '0;
      acked <= '0;
      pending <= '0;
      expired <= '0;
    end else begin
      valid <= close_hit | (valid & ~free_hit);
      built <= ~close_hit & (built | built_hit);
      sent <= ~close_hit & (sent | pick_onehot);
      acked <= ~close_hit & (acked | ack_hit);
      pending <= pending_base & ~pick_onehot;
      expired <= expired_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_valid_q <= 1'b0;
    end else begin
      send_valid_q <= pick_data;
    end
  end

  always_ff @(posedge clk) begin
    send_slot_q <= pick_slot;
  end

  // ENTRY FIELDS

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_enable;
    logic group_clock;

    assign group_enable = (|close_hit[group*16 +: 16]) | (|send_hit[group*16 +: 16]);

    mrtx_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (group_enable),
      .scan_en (scan_en),
      .gclk    (group_clock)
    );

    for (genvar lane = 0; lane < 16; lane++) begin : g_entry
      localparam int E = group * 16 + lane;

      logic [7:0] sid_field;
      logic [7:0] build_time;
      logic [7:0] send_time;

      always_ff @(posedge group_clock) begin
        if (close_hit[E]) begin
          sid_field <= close_sid_q;
          build_time <= close_timestamp_q;
        end
        if (send_hit[E]) begin
          send_time <= tx_count;
        end
      end

      assign entry_sid[E] = sid_field;
      assign entry_build_time[E] = build_time;
      assign entry_send_time[E] = send_time;
    end
  end

  // TAIL

  logic [SLOT_BITS-1:0]  tail;
  logic [TX_WINDOW-1:0]  tail_onehot;
  logic [COUNT_BITS-1:0] live_count;
  logic [COUNT_BITS-1:0] live_count_next;
  logic [SLOT_BITS-1:0]  hold_slot;
  logic                  clearing;
  logic                  tail_acked;
  logic                  tail_expired;
  logic                  tail_ready;
  logic                  free_tail;

  // Clearing after a disable waits until no DTU is being built or sent.
  assign clearing = ~enable & ~framer_busy_q & ~output_busy;

  assign tail_acked = |(tail_onehot & acked);
  assign tail_expired = |(tail_onehot & expired);
  assign tail_ready = |(tail_onehot & valid & built);
  assign free_tail = tail_ready & (tail_acked | tail_expired | clearing) & ~(read_active & (hold_slot == tail));
  assign free_hit = free_tail ? tail_onehot : '0;
  assign live_count_next = live_count + COUNT_BITS'(close_valid_q) - COUNT_BITS'(free_tail);

  logic [7:0] head_sid;        // newest built SID
  logic [7:0] head_sid_next;

  assign head_sid_next = head_sid + 8'(built_valid_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      tail_onehot <= TX_WINDOW'(1);
      tail_mask <= '1;
      head_sid <= 8'hFF;
      live_count <= '0;
    end else begin
      if (free_tail) begin
        tail <= next_slot(tail);
        tail_onehot <= rotate(tail_onehot);
        tail_mask <= (tail == SLOT_BITS'(TX_WINDOW - 1)) ? '1 : (tail_mask & ~tail_onehot);
      end
      head_sid <= head_sid_next;
      live_count <= live_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_data) begin
      hold_slot <= pick_slot;
    end
  end

  // LIVE TAIL

  // Acknowledged and expired entries are freed one a cycle from the tail, but
  // both form a prefix of the window in SID order, so the live tail is found
  // without waiting: a taken word sets it from its own SID, and expiry from
  // the first entry that has not expired. The two are kept apart and the later
  // one wins, so that a word never waits for the expiry search.
  logic [TX_WINDOW-1:0] unexpired;
  logic [TX_WINDOW-1:0] unexpired_first;
  logic [7:0]           unexpired_sid;
  logic                 word_keeps_base;
  logic [7:0]           word_base;
  logic [7:0]           word_span;
  logic [7:0]           base_lead;
  logic [7:0]           hold_base;
  logic [7:0]           hold_span;

  assign unexpired = valid & ~expired;
  assign unexpired_first = unexpired & (~rotate(unexpired) | tail_onehot);

  always_comb begin
    unexpired_sid = '0;
    for (int e = 0; e < TX_WINDOW; e++) begin
      unexpired_sid = unexpired_sid | (unexpired_first[e] ? entry_sid[e] : 8'd0);
    end
  end

  // ACK s leaves the tail at s + 1 and NACK s at s, except NACK tail - 1
  assign word_keeps_base = decoded_info[11] & (word_offset == 8'd0);
  assign word_base = word_keeps_base ? window_base : decoded_info[10:3] - 8'(decoded_info[11]);
  assign word_span = word_keeps_base ? head_sid_next - window_base
                                     : head_sid_next - decoded_info[10:3] + 8'(decoded_info[11]);

  assign base_lead = window_base - expiry_base;
  assign hold_base = base_lead[7] ? expiry_base : window_base;
  assign hold_span = head_sid_next - hold_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expiry_base <= 8'hFF;
      window_base <= 8'hFF;
      window_span <= '0;
    end else begin
      expiry_base <= (|unexpired_first) ? unexpired_sid - 8'd1 : head_sid_next;
      window_base <= word_taken ? word_base : hold_base;
      window_span <= word_taken ? word_span : hold_span;
    end
  end

  // OLDEST UNSENT ENTRY

  // Entries that are built, never sent and still live form one run in slot
  // order, so its first entry is the one whose neighbour below is not in it.
  logic [TX_WINDOW-1:0] fresh;

  assign fresh = valid & built & ~sent & ~acked & ~expired;
  assign unsent_onehot = fresh & (~rotate(fresh) | tail_onehot);
  assign unsent_slot = encode(unsent_onehot);
  assign new_ready = enable & (|unsent_onehot);

  // ALLOCATION FOR THE FRAMER

  logic [SLOT_BITS-1:0]  close_pointer;
  logic [SLOT_BITS-1:0]  close_pointer_next;

  assign close_pointer_next = close_valid_q ? next_slot(close_pointer) : close_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pointer <= '0;
      alloc_ready <= 1'b0;
      alloc_slot <= '0;
      close_request <= 1'b0;
    end else begin
      close_pointer <= close_pointer_next;
      alloc_ready <= enable & (live_count_next < COUNT_BITS'(TX_WINDOW));
      alloc_slot <= close_pointer_next;
      close_request <= pick_idle;
    end
  end

  // STATUS AND EVENTS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_idle <= 1'b1;
      event_built <= 1'b0;
      event_acked <= 1'b0;
      event_expired <= 1'b0;
    end else begin
      tx_idle <= ~enable & (live_count == '0) & ~framer_busy_q & ~output_busy;
      event_built <= built_valid_q;
      event_acked <= free_tail & tail_acked;
      event_expired <= free_tail & ~tail_acked & tail_expired;
    end
  end

endmodule
