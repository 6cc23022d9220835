// One-cycle choice of the DTU to send for a framer request.
module mrtx_tx_pick #(
  parameter  int TX_WINDOW = 64,
  localparam int SLOT_BITS = $clog2(TX_WINDOW)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pick_request,
  input  logic [TX_WINDOW-1:0] eligible_next,   // pending, sent, live, not expired
  input  logic [TX_WINDOW-1:0] live_not_acked,
  input  logic [TX_WINDOW-1:0] tail_mask,       // entries at or above the tail index
  input  logic                 new_ready,
  input  logic [TX_WINDOW-1:0] unsent_onehot,
  input  logic [SLOT_BITS-1:0] unsent_slot,
  output logic [TX_WINDOW-1:0] pick_onehot,
  output logic                 pick_data,
  output logic                 pick_new,
  output logic                 pick_idle,
  output logic [SLOT_BITS-1:0] pick_slot,
  output logic                 event_sent,
  output logic                 event_retransmit
);

  localparam int LEVELS = $clog2(TX_WINDOW);

  // Parallel prefix search for the lowest set bit
  function automatic logic [TX_WINDOW-1:0] first_set(input logic [TX_WINDOW-1:0] bits);
    logic [TX_WINDOW-1:0] covered;
    logic [TX_WINDOW-1:0] spread;
    covered = bits;
    for (int level = 0; level < LEVELS; level++) begin
      spread = covered;
      for (int i = 1 << level; i < TX_WINDOW; i++) begin
        spread[i] = covered[i] | covered[i-(1<<level)];
      end
      covered = spread;
    end
    return bits & ~{covered[TX_WINDOW-2:0], 1'b0};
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

  // ELIGIBLE REGISTER

  // The entry picked in this cycle is masked out of the value loaded, so a
  // pick in the next cycle can never return it again.
  logic [TX_WINDOW-1:0] eligible;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      eligible <= eligible_next & ~pick_onehot;
    end
  end

  // OLDEST FROM THE TAIL

  // Entries at or above the tail index are older than the wrapped ones below
  // it, so the upper search wins whenever it finds anything.
  logic [TX_WINDOW-1:0] candidates;
  logic [TX_WINDOW-1:0] upper_candidates;
  logic [TX_WINDOW-1:0] upper_first;
  logic [TX_WINDOW-1:0] lower_first;
  logic [TX_WINDOW-1:0] retransmit_onehot;
  logic [SLOT_BITS-1:0] retransmit_slot;
  logic                 retransmit_found;

  assign candidates = eligible & live_not_acked;
  assign upper_candidates = candidates & tail_mask;
  assign upper_first = first_set(upper_candidates);
  assign lower_first = first_set(candidates);
  assign retransmit_found = |candidates;
  assign retransmit_onehot = (|upper_candidates) ? upper_first : lower_first;
  assign retransmit_slot = encode(retransmit_onehot);

  // RESULT

  always_comb begin
    pick_onehot = '0;
    if (pick_request) begin
      if (retransmit_found) begin
        pick_onehot = retransmit_onehot;
      end else if (new_ready) begin
        pick_onehot = unsent_onehot;
      end
    end
  end

  assign pick_data = pick_request & (retransmit_found | new_ready);
  assign pick_new = pick_request & ~retransmit_found & new_ready;
  assign pick_idle = pick_request & ~retransmit_found & ~new_ready;
  assign pick_slot = retransmit_found ? retransmit_slot : unsent_slot;

  // EVENTS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_sent <= 1'b0;
      event_retransmit <= 1'b0;
    end else begin
      event_sent <= pick_new;
      event_retransmit <= pick_request & retransmit_found;
    end
  end

endmodule
