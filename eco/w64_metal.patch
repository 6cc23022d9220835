--- a/rtl/mallow_rtx.sv
+++ b/rtl/mallow_rtx.sv
@@ -87,6 +87,7 @@ module mallow_rtx #(
   logic        cfg_tx_enable;
   logic        cfg_rx_enable;
   logic        tx_idle;
+  logic        tx_window_full;
   logic        rx_idle;
   logic [7:0]  tx_events;
   logic [9:0]  rx_events;
@@ -119,6 +120,7 @@ module mallow_rtx #(
     .access_wdata       (access_wdata),
     .access_rdata       (access_rdata),
     .tx_idle            (tx_idle),
+    .tx_window_full     (tx_window_full),
     .rx_idle            (rx_idle),
     .tx_events          (tx_events),
     .rx_events          (rx_events),
@@ -250,6 +252,7 @@ module mallow_rtx #(
     .read_active         (tx_read_active),
     .output_busy         (tx_output_busy),
     .tx_idle             (tx_idle),
+    .tx_window_full      (tx_window_full),
     .event_built         (tx_event_built),
     .event_expired       (tx_event_expired),
     .event_acked         (tx_event_acked),
--- a/rtl/mrtx_registers.sv
+++ b/rtl/mrtx_registers.sv
@@ -10,6 +10,7 @@ module mrtx_registers (
   output logic [31:0] access_rdata,
   input  logic        tx_idle,
   input  logic        rx_idle,
+  input  logic        tx_window_full,
   input  logic [7:0]  tx_events,
   input  logic [9:0]  rx_events,
   output logic [7:0]  cfg_dtu_size,
@@ -160,7 +161,7 @@ module mrtx_registers (
         access_rdata = {30'd0, cfg_rx_enable, cfg_tx_enable};
       end
       WORD_STATUS: begin
-        access_rdata = {30'd0, status};
+        access_rdata = {29'd0, tx_window_full, status};
       end
       WORD_DTU_SIZE: begin
         access_rdata = {24'd0, cfg_dtu_size};
--- a/rtl/mrtx_tx_window.sv
+++ b/rtl/mrtx_tx_window.sv
@@ -41,6 +41,7 @@ module mrtx_tx_window #(
   input  logic                 read_active,
   input  logic                 output_busy,
   output logic                 tx_idle,
+  output logic                 tx_window_full,
   output logic                 event_built,
   output logic                 event_expired,
   output logic                 event_acked,
@@ -388,6 +389,10 @@ module mrtx_tx_window #(
   assign free_hit = free_tail ? tail_onehot : '0;
   assign live_count_next = live_count + COUNT_BITS'(close_valid_q) - COUNT_BITS'(free_tail);
 
+  // No entry is free for a new DTU: the condition that holds alloc_ready,
+  // and with it tps_tx_ready, at 0.
+  assign tx_window_full = (live_count == COUNT_BITS'(TX_WINDOW));
+
   logic [7:0] head_sid;        // newest built SID
   logic [7:0] head_sid_next;
 
--- a/model/mrtx_model.py
+++ b/model/mrtx_model.py
@@ -501,6 +501,16 @@ class TxWindow:
         self.freed_reading = 0
 
 
+# STATUS REGISTER
+
+def status_word(tx_idle, rx_idle, window):
+    """STATUS as the metal revision reads it: bit 0 TX_IDLE, bit 1 RX_IDLE and
+    bit 2 TX_WINDOW_FULL, 1 while no window entry is free for a new DTU.
+    An entry that is freed while it is read out for sending stays taken until
+    the read is done, as the window keeps it."""
+    return int(bool(tx_idle)) | int(bool(rx_idle)) << 1 | int(window.full()) << 2
+
+
 # RECEIVE RELEASE
 
 RX_EVENTS = ("received", "corrected", "uncorrectable", "idle", "released", "dropped",
@@ -894,6 +904,25 @@ def _test_window():
     return "pick order, holdoff, window range, expiry, read protection"
 
 
+def _test_status():
+    window = TxWindow(window=4)
+    assert status_word(True, True, window) == 3
+    for sid in range(3):
+        window.add(Dtu(sid, 0, True, b"x"))
+        assert status_word(False, True, window) == 2
+    window.add(Dtu(3, 0, True, b"x"))
+    assert status_word(False, True, window) == 6
+    kind, entry = window.pick()
+    window.apply_rrc(golay_encode(rrc_info(RrcMessage(RRC_ACK, 0, 0))))
+    assert status_word(False, True, window) == 6, "a tail freed while read out stays taken"
+    window.read_done(entry)
+    assert status_word(False, True, window) == 2
+    window.add(Dtu(4, 0, True, b"x"))
+    window.clear()
+    assert status_word(True, True, window) == 3
+    return "window full bit through fill, ACK during a read, read done, clear"
+
+
 def _test_release():
     release = RxRelease(delay_bound=4)
     bad = corrupt(build_dtu(64, 7, 0, True, b"z"), random.Random(1))
@@ -976,6 +1005,7 @@ SELF_TESTS = (
     ("golay", _test_golay),
     ("dtu", _test_dtu),
     ("window", _test_window),
+    ("status", _test_status),
     ("release", _test_release),
     ("link", _test_link),
 )
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -618,7 +618,9 @@ The other bits of the write data are ignored and read as 0.
      - STATUS
      - RO
      - 3
-     - bit 0 TX_IDLE, bit 1 RX_IDLE, each 1 when its direction is disabled and emptied
+     - bit 0 TX_IDLE, bit 1 RX_IDLE, each 1 when its direction is disabled and emptied;
+       bit 2 TX_WINDOW_FULL, 1 while no transmit-window entry is free for a new DTU (see
+       `Window full`_)
    * - 0x000C
      - DTU_SIZE
      - RW
@@ -647,6 +649,34 @@ The other bits of the write data are ignored and read as 0.
      - 0
      - 32 bits, wrap around, cleared only by a core reset
 
+Window full
+~~~~~~~~~~~
+
+STATUS bit 2, TX_WINDOW_FULL, is 1 while every transmit-window entry holds a DTU, so that no
+entry is free for a new one, and 0 otherwise. It is the condition that holds ``tps_tx_ready`` at
+0 once the input FIFO has filled, and it lets software tell window back-pressure apart from a
+slow TPS-TC source. The bit is defined in the metal revision ``mallow_rtx_w64-metal`` of the
+64-DTU derivative. In every other configuration bit 2 is not mapped and reads 0.
+
+- Lag. Bits 0 and 1 are registered twice, in their direction and in STATUS, and follow their
+  direction's state two cycles late. Bit 2 is not registered in STATUS: a read returns the
+  window's entry count in the cycle in which the core performs the read. That count changes in
+  the cycle after an entry is taken or freed, so bit 2 follows the window one cycle late.
+- ACK of the tail. An RRC word at the port in cycle 0 that acknowledges the tail entry frees it
+  in cycle 5, unless the entry is being read out for sending in that cycle; it is then freed in
+  the cycle after that read ends. While no request is outstanding on ``pms_tx_req``, a read
+  performed in cycle 6 or later returns bit 2 as 0. An expired tail entry is freed in the same
+  way.
+- TX disabled. Clearing TX_ENABLE clears the window (see `Enabling and disabling`_). Bit 2 is 0
+  from the cycle after the first entry is cleared, reads 0 whenever TX_IDLE reads 1, and stays 0
+  while TX_ENABLE stays 0, because no DTU enters the window then.
+- Core reset. ``rst_core_n`` empties the window. Bit 2 is 0 while the reset is asserted and
+  after it until 64 DTUs are built again; the first read after a core reset returns STATUS = 3.
+- Register-port reset alone. The core and its window keep their state, and the first read after
+  the reset returns bit 2 as the window stands: 1 at a full window.
+- Reset value. STATUS resets to 3, with bit 2 at 0. Writes to STATUS are ignored.
+
+
 Counters
 ~~~~~~~~
 
--- a/tb/mrtx_tb_registers.svh
+++ b/tb/mrtx_tb_registers.svh
@@ -10,6 +10,11 @@ localparam logic [15:0] ADDR_RRC_MAX_ERRORS = 16'h0018;
 localparam logic [15:0] ADDR_COUNTERS       = 16'h0020;
 localparam logic [31:0] ID_VALUE            = 32'h4D52_5458;
 
+localparam logic [31:0] STATUS_TX_IDLE        = 32'h1;
+localparam logic [31:0] STATUS_RX_IDLE        = 32'h2;
+localparam logic [31:0] STATUS_TX_WINDOW_FULL = 32'h4;
+localparam int          WINDOW_FULL_ENTRIES   = 64;    // the only window with STATUS bit 2 mapped
+
 localparam int TX_DTUS_BUILT         = 0;
 localparam int TX_DTUS_SENT          = 1;
 localparam int TX_RETRANSMITS        = 2;
--- a/tb/mrtx_tb_tests.svh
+++ b/tb/mrtx_tb_tests.svh
@@ -2529,6 +2529,312 @@ task automatic test_resize();
   drain(40 * sym_period);
 endtask
 
+// WINDOW FULL
+
+localparam int WINDOW_FULL_LAG = 6;      // cycles from an RRC word to the first read that sees the entry it frees
+
+int window_full_late = 0;
+int window_full_early = 0;
+int window_full_between = 0;
+int window_full_between_clear = 0;
+
+// STATUS with TX enabled and RX disabled.
+function automatic logic [31:0] window_status(input int window, input bit full);
+  if (full && window == WINDOW_FULL_ENTRIES)
+    return STATUS_RX_IDLE | STATUS_TX_WINDOW_FULL;
+  return STATUS_RX_IDLE;
+endfunction
+
+// One packet of a DTU payload, closed by its last byte while the framer is silent, then one
+// request that sends it.
+task automatic window_full_add(input int payload);
+  int sent;
+  sent = tx_first_sends;
+  tx_packet_lengths.push_back(payload);
+  `WAIT_FOR(tx_packet_lengths.size() == 0 && tx_packet_left == 0 && tps_tx_valid === 1'b0, 4 * dtu_n, "the packet to be taken")
+  // The last bytes still pass the input FIFO and the check bytes follow; a request before the
+  // close would get an idle DTU and cut the DTU short.
+  cycles(dtu_n);
+  framer_shots = 1;
+  framer_mode = 3;
+  `WAIT_FOR(framer_shots == 0 && tx_request_cycles.size() == 0 && tx_index == 0 && tx_first_sends > sent, 4 * dtu_n,
+            "the new DTU")
+  framer_mode = 0;
+endtask
+
+// The source fills the free entry, which makes the window full again, and the new head is sent.
+task automatic window_full_refill(input int window);
+  int sent;
+  sent = tx_first_sends;
+  tx_src_on = 1'b1;
+  `WAIT_FOR(tx_stall_run > 4 * dtu_n, 8 * dtu_n, "the window to fill again")
+  framer_shots = 1;
+  framer_mode = 3;
+  `WAIT_FOR(framer_shots == 0 && tx_request_cycles.size() == 0 && tx_index == 0 && tx_first_sends > sent, 4 * dtu_n,
+            "the new head")
+  framer_mode = 0;
+  if (forward_distance(tx_next_sid, tx_ack_floor) != window)
+    fail($sformatf("the window holds %0d DTUs after a refill, expected %0d", forward_distance(tx_next_sid, tx_ack_floor),
+                   window));
+endtask
+
+// ACK of the tail against one STATUS read. With lead above 0 the word comes lead cycles before
+// the read starts, otherwise -lead cycles after reg_req rises, or once reg_ack has risen when
+// after_ack is set. The source is held first, so the bytes in the input FIFO open a DTU that
+// neither fills nor meets a packet start or a request, and the freed entry stays free.
+task automatic window_full_ack_tail(input int window, input int lead, input bit after_ack);
+  logic [7:0] tail;
+  logic [31:0] value;
+  int word_at;
+  int request_at;
+  int ack_at;
+  bit done;
+
+  tx_src_on = 1'b0;
+  tail = tx_ack_floor;
+  if (tx_stream_data.size() + 1 >= dtu_n - 20)
+    fail($sformatf("%0d bytes wait in the input FIFO, enough to close a DTU", tx_stream_data.size()));
+  word_at = -1;
+  request_at = -1;
+  ack_at = -1;
+  fork
+    begin
+      if (lead > 0) begin
+        @(posedge clk_core);
+      end else begin
+        wait (reg_req === 1'b1);
+        if (after_ack)
+          wait (reg_ack === 1'b1);
+        else
+          cycles(-lead);
+      end
+      rrc_word_now(1'b0, tail, 3'd0);
+      `WAIT_FOR(tx_acked_at[tail] >= 0, 4, "the ACK of the tail")
+      word_at = tx_acked_at[tail];
+    end
+    begin
+      if (lead > 0)
+        `WAIT_FOR(word_at >= 0 && cycle >= word_at + lead, lead + 8, "the read after the ACK")
+      reg_access(1'b0, ADDR_STATUS, 32'h0, value, done);
+    end
+    begin
+      wait (reg_req === 1'b1);
+      request_at = cycle;
+      wait (reg_ack === 1'b1);
+      ack_at = cycle;
+    end
+  join
+  if (!done) begin
+    fail("STATUS read around the ACK of the tail did not complete");
+    return;
+  end
+
+  // request_at and ack_at are the bench's cycle counts at the edges of reg_req and reg_ack, so
+  // the read is performed in cycle request_at or later, and has completed before a word of cycle
+  // ack_at + 1 reaches the port.
+  if (request_at >= word_at + WINDOW_FULL_LAG) begin
+    window_full_late++;
+    if (value !== window_status(window, 1'b0))
+      fail($sformatf("STATUS read from %0d cycles after the ACK of the tail %0d reads 0x%08h, expected 0x%08h",
+                     request_at - word_at, tail, value, window_status(window, 1'b0)));
+  end else if (ack_at < word_at) begin
+    window_full_early++;
+    if (value !== window_status(window, 1'b1))
+      fail($sformatf("STATUS read completed %0d cycles before the ACK of the tail %0d reads 0x%08h, expected 0x%08h",
+                     word_at - ack_at, tail, value, window_status(window, 1'b1)));
+  end else begin
+    window_full_between++;
+    if (value === window_status(window, 1'b0))
+      window_full_between_clear++;
+    else if (value !== window_status(window, 1'b1))
+      fail($sformatf("STATUS read across the ACK of the tail %0d reads 0x%08h (request %0d, acknowledge %0d cycles after the word)",
+                     tail, value, request_at - word_at, ack_at - word_at));
+  end
+  if (trace)
+    note($sformatf("ACK of %0d: request %0d, acknowledge %0d cycles after the word, STATUS 0x%08h", tail,
+                   request_at - word_at, ack_at - word_at, value));
+
+  `WAIT_FOR(cycle >= word_at + WINDOW_FULL_LAG, 4 * WINDOW_FULL_LAG, "the lag of the ACK")
+  reg_expect(ADDR_STATUS, window_status(window, 1'b0), $sformatf("STATUS after the ACK of the tail %0d", tail));
+endtask
+
+task automatic test_window_full();
+  int window;
+  int payload;
+  bit cleared;
+  bit idle;
+  bit done;
+  bit reset_over;
+  bit ack_after_reset;
+  logic [31:0] value;
+
+  // The word may change while the core is reset, when the case follows another.
+  rrc_word_checks = 1'b0;
+  power_up(200.0);
+  reg_write(ADDR_DELAY_BOUND, 63);
+  reg_write(ADDR_RETX_HOLDOFF, 0);
+
+  // No symbol pulse, so no entry ages while the window is held, and the case sends every RRC
+  // word itself.
+  symbols_on = 1'b0;
+  far_rx_rrc_on = 1'b0;
+  payload = dtu_n - 20;
+  tx_auto = 1'b0;
+  tx_packet_left = 0;
+  tx_packet_lengths.delete();
+  tx_src_on = 1'b1;
+  set_control(2'b01);
+  cycles(20);
+  reg_expect(ADDR_STATUS, STATUS_RX_IDLE, "STATUS at an empty window");
+
+  // full window
+  full_window_fill(0, payload);
+  window = forward_distance(tx_next_sid, tx_ack_floor);
+  if (window == WINDOW_FULL_ENTRIES)
+    note($sformatf("full window of %0d DTUs, STATUS bit 2 mapped", window));
+  else
+    note($sformatf("full window of %0d DTUs, STATUS bit 2 not mapped", window));
+  reg_expect(ADDR_STATUS, window_status(window, 1'b1), "STATUS at a full window");
+
+  // window emptied
+  tx_src_on = 1'b0;
+  framer_mode = 1;
+  @(posedge clk_core);
+  rrc_word_now(1'b0, tx_next_sid - 8'd1, 3'd0);
+  `WAIT_FOR(tps_tx_valid === 1'b0 && tx_stream_data.size() == 0, 40 * dtu_n, "every taken byte to be sent")
+  @(posedge clk_core);
+  rrc_word_now(1'b0, tx_next_sid - 8'd1, 3'd0);
+  framer_mode = 0;
+  `WAIT_FOR(tx_request_cycles.size() == 0 && tx_index == 0, 400, "the framer to be idle")
+  cycles(20);
+  tx_packet_left = 0;
+  tx_packet_lengths.delete();
+  reg_expect(ADDR_STATUS, STATUS_RX_IDLE, "STATUS after the window was acknowledged");
+
+  // one entry at a time, up to one short of full
+  tx_src_on = 1'b1;
+  for (int entries = 1; entries < window; entries++) begin
+    window_full_add(payload);
+    if (forward_distance(tx_next_sid, tx_ack_floor) != entries)
+      fail($sformatf("the window holds %0d DTUs, expected %0d", forward_distance(tx_next_sid, tx_ack_floor), entries));
+    reg_expect(ADDR_STATUS, window_status(window, 1'b0), $sformatf("STATUS at %0d of %0d entries", entries, window));
+  end
+
+  // The last entry comes from one long packet, so that no later byte starts a packet.
+  tx_packet_lengths.push_back(1 << 20);
+  window_full_refill(window);
+  reg_expect(ADDR_STATUS, window_status(window, 1'b1), "STATUS once the last entry is taken");
+
+  // ACK of the tail, from well before the read to after it
+  window_full_late = 0;
+  window_full_early = 0;
+  window_full_between = 0;
+  window_full_between_clear = 0;
+  for (int lead = 12; lead >= -12; lead--) begin
+    window_full_ack_tail(window, lead, 1'b0);
+    window_full_refill(window);
+  end
+  window_full_ack_tail(window, 0, 1'b1);
+  window_full_refill(window);
+  note($sformatf("ACK of the tail: %0d reads after the lag, %0d completed before the word, %0d across it (%0d clear)",
+                 window_full_late, window_full_early, window_full_between, window_full_between_clear));
+  if (window_full_late == 0 || window_full_early == 0)
+    fail("the reads around the ACK of the tail did not cover both sides of the lag");
+  reg_expect(ADDR_STATUS, window_status(window, 1'b1), "STATUS at a full window after the ACKs");
+
+  // TX disabled at a full window
+  set_control(2'b00);
+  cleared = 1'b0;
+  idle = 1'b0;
+  for (int k = 0; k < 40 && !idle; k++) begin
+    reg_read(ADDR_STATUS, value);
+    if (trace)
+      note($sformatf("STATUS 0x%08h after the disable", value));
+    if (value === (STATUS_RX_IDLE | STATUS_TX_IDLE))
+      idle = 1'b1;
+    else if (value === STATUS_RX_IDLE)
+      cleared = 1'b1;
+    else if (value !== window_status(window, 1'b1) || cleared)
+      fail($sformatf("STATUS reads 0x%08h while TX is disabled at a full window (bit 2 read 0 before: %0d)", value, cleared));
+  end
+  if (!idle)
+    fail("TX_IDLE never rose after the disable at a full window");
+  cycles(8);
+  tx_restart(1'b0);
+  cycles(4 * dtu_n);
+  reg_expect(ADDR_STATUS, STATUS_RX_IDLE | STATUS_TX_IDLE, "STATUS while TX stays disabled");
+
+  set_control(2'b01);
+  cycles(20);
+  reg_expect(ADDR_STATUS, STATUS_RX_IDLE, "STATUS after TX is enabled again");
+  full_window_fill(window, payload);
+  reg_expect(ADDR_STATUS, window_status(window, 1'b1), "STATUS at a full window after the disable");
+
+  // Core reset at a full window, from 0 to 6 clk_reg cycles after reg_req rises. A read whose
+  // acknowledge rises within the reset was performed before it.
+  for (int delay = 0; delay <= 6; delay += 2) begin
+    reset_over = 1'b0;
+    ack_after_reset = 1'b0;
+    fork
+      begin
+        reg_access(1'b0, ADDR_STATUS, 32'h0, value, done);
+        if (!done)
+          fail("STATUS read cut by the core reset did not complete");
+        else if (value !== (ack_after_reset ? STATUS_RX_IDLE | STATUS_TX_IDLE : window_status(window, 1'b1)))
+          fail($sformatf("STATUS read cut by the core reset reads 0x%08h (acknowledged after the reset: %0d)", value,
+                         ack_after_reset));
+        if (trace)
+          note($sformatf("core reset %0d clk_reg cycles into a read: STATUS 0x%08h, acknowledged after the reset: %0d", delay,
+                         value, ack_after_reset));
+        if (rst_core_n !== 1'b1)
+          reg_expect(ADDR_STATUS, STATUS_RX_IDLE | STATUS_TX_IDLE, "STATUS read that waits for the end of the core reset");
+      end
+      begin
+        wait (reg_req === 1'b1);
+        repeat (delay)
+          @(posedge clk_reg);
+        core_reset(400.0);
+        reset_over = 1'b1;
+      end
+      begin
+        wait (reg_req === 1'b1);
+        wait (reg_ack === 1'b1);
+        ack_after_reset = reset_over;
+      end
+    join
+    reg_expect(ADDR_STATUS, STATUS_RX_IDLE | STATUS_TX_IDLE, "STATUS after the core reset");
+    set_control(2'b01);
+    cycles(20);
+    reg_expect(ADDR_STATUS, STATUS_RX_IDLE, "STATUS with TX enabled after the core reset");
+    full_window_fill(window, payload);
+    reg_expect(ADDR_STATUS, window_status(window, 1'b1), "STATUS at a full window after the core reset");
+  end
+
+  // register-port reset alone at a full window
+  fork
+    reg_reset(160.0);
+    begin
+      wait (rst_reg_n === 1'b0);
+      wait (rst_reg_n === 1'b1);
+      reg_read(ADDR_STATUS, value);
+      if (value !== window_status(window, 1'b1))
+        fail($sformatf("STATUS reads 0x%08h right after the register-port reset at a full window, expected 0x%08h",
+                       value, window_status(window, 1'b1)));
+    end
+  join
+  reg_expect(ADDR_STATUS, window_status(window, 1'b1), "STATUS after the register-port reset");
+
+  disable_all();
+  reg_expect(ADDR_STATUS, STATUS_RX_IDLE | STATUS_TX_IDLE, "STATUS at the end");
+
+  // bench defaults for the test that follows
+  symbols_on = 1'b0;
+  framer_mode = 0;
+  tx_src_on = 1'b0;
+  tx_auto = 1'b1;
+  far_rx_rrc_on = 1'b1;
+endtask
+
 // RUN SELECTION
 
 task automatic run_test();
@@ -2546,12 +2852,16 @@ task automatic run_test();
       test_packets();
       test_open_timestamp();
     end
-    "registers":  test_registers();
+    "registers": begin
+      test_registers();
+      test_window_full();
+    end
     "reset_core": test_reset_core();
     "reset_reg":  test_reset_reg();
     "reset_both": test_reset_both();
     "restart":    test_restart();
     "resize":     test_resize();
+    "window_full": test_window_full();
     default:      fail($sformatf("unknown test %s", test_name));
   endcase
   cycles(10);
