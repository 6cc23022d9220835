--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -616,17 +616,20 @@ The other bits of the write data are ignored and read as 0.
      - bit 0 TX_ENABLE, bit 1 RX_ENABLE
    * - 0x0008
      - STATUS
-     - RO
+     - RO, bit 3 W1C
      - 3
      - bit 0 TX_IDLE, bit 1 RX_IDLE, each 1 when its direction is disabled and emptied;
        bit 2 TX_WINDOW_FULL, 1 while no transmit-window entry is free for a new DTU (see
-       `Window full`_)
+       `Window full`_); bit 3 TX_WINDOW_FULL_SEEN, 1 once the window has been full, write 1
+       to clear (see `Window full seen`_). Idle is bits 0 and 1 both at 1, whatever bits 2
+       and 3 read
    * - 0x000C
      - DTU_SIZE
      - RW
      - 128
-     - bits 7:0 N. A write is taken only when STATUS reads 3, both enable bits of CONTROL are
-       0 and bits 7:0 hold 64 to 128 in steps of 4. Any other write is ignored.
+     - bits 7:0 N. A write is taken only when STATUS bits 0 and 1 both read 1, both enable bits
+       of CONTROL are 0 and bits 7:0 hold 64 to 128 in steps of 4. Any other write is ignored.
+       STATUS then reads 3, or 0xB while bit 3 is set.
    * - 0x0010
      - DELAY_BOUND
      - RW
@@ -643,6 +646,12 @@ The other bits of the write data are ignored and read as 0.
      - RW
      - 0
      - bits 1:0, the most corrected bits that an accepted RRC word may have (0 to 3)
+   * - 0x001C
+     - REVISION
+     - RO
+     - 2
+     - 2 in ``mallow_rtx_w64-metal2``, unmapped and 0 in every other configuration (see
+       `Revision`_)
    * - 0x0020 + 4i
      - counter i
      - RO
@@ -674,7 +683,62 @@ slow TPS-TC source. The bit is defined in the metal revision ``mallow_rtx_w64-me
   after it until 64 DTUs are built again; the first read after a core reset returns STATUS = 3.
 - Register-port reset alone. The core and its window keep their state, and the first read after
   the reset returns bit 2 as the window stands: 1 at a full window.
-- Reset value. STATUS resets to 3, with bit 2 at 0. Writes to STATUS are ignored.
+- Reset value. STATUS resets to 3, with bit 2 at 0. Writes to STATUS are ignored, apart from
+  bit 3 in the second metal revision (see `Window full seen`_).
+
+Window full seen
+~~~~~~~~~~~~~~~~
+
+STATUS bit 3, TX_WINDOW_FULL_SEEN, records that the window has been full since software last
+cleared it, so that a full window is not missed between two reads. The bit is defined in the
+second metal revision ``mallow_rtx_w64-metal2``, which also has bit 2. In every other
+configuration bit 3 is not mapped and reads 0.
+
+Below, full(c) means that bit 2 would read 1 in core cycle c, and W is the core cycle in which
+the core performs a STATUS write. Bit 3's next state is full(c), or bit 3 kept unless a STATUS
+write with bit 3 at 1 is performed in c, so a set wins over a clear.
+
+- Set. Bit 3 reads 1 from cycle c + 1 for each c with full(c), one cycle after bit 2 and two
+  cycles after the window's state. It stays set after the window frees an entry.
+- Clear. A STATUS write with bit 3 at 1 performed in cycle W clears the bit from cycle W + 1,
+  unless full(W), in which case the write leaves it set. If full(W + 1) holds, the bit reads 1
+  again from W + 2. For example, an entry freed in cycle F makes full(F + 1) false, so a
+  clearing write with W = F leaves the bit set and one with W = F + 1 clears it.
+- A STATUS write with bit 3 at 0 changes nothing. Bits 0 to 2 and bits 31:4 of STATUS are read
+  only, and a write to any other word leaves bit 3 as it is.
+- Order. The core performs each access in a single cycle W, at least three core cycles after
+  ``reg_req`` rises, because the request passes a register on ``clk_reg`` and a two-stage
+  synchronizer, and before ``reg_ack`` rises. W itself cannot be seen at the ports. A clearing
+  write at a window that stays full from before ``reg_req`` rises until after ``reg_ack``
+  rises leaves the bit set. A clearing write at a window that stays not full from three core
+  cycles before ``reg_req`` rises until after ``reg_ack`` rises clears it, and a read that
+  starts after the write's ``reg_ack`` has fallen returns bit 3 as 0 until the window is full
+  again. Where the window fills or frees within that interval, the order is free and either
+  value may follow, and the same holds for a read.
+- TX disabled. Clearing TX_ENABLE empties the window, which leaves bit 3 as it is.
+- Core reset. ``rst_core_n`` clears the bit. The first read after a core reset returns STATUS = 3.
+- Register-port reset alone. The bit keeps its value, as every register in the core domain does,
+  and the first read after the reset returns it as it stands. A register-port reset during a
+  clearing write may leave either value.
+- Idle. Software tests idle on bits 0 and 1 alone. Once the window has been full, STATUS reads
+  0xB at rest until bit 3 is cleared, so software that compares the whole word with 3 first
+  writes 8 to STATUS.
+- Reset value. Bit 3 resets to 0.
+
+Revision
+~~~~~~~~
+
+REVISION (0x001C) is read only and reads 2 in the second metal revision
+``mallow_rtx_w64-metal2``. Writes to it are ignored. The word is unmapped, and reads 0, in the
+block ``mallow_rtx``, its ECO revision, the derivative ``mallow_rtx_w64``, its 86 MHz grade
+``mallow_rtx_w64_86`` and the first metal revision ``mallow_rtx_w64-metal``. A later metal
+revision of the derivative reads a higher value. Software tells the parts apart as follows.
+
+- REVISION reads 2: the second metal revision, with STATUS bits 2 and 3.
+- REVISION reads 0: any other configuration. No register tells the derivative, its 86 MHz grade
+  and the first metal revision apart. STATUS bit 2 reads 1 only in the first metal revision, and
+  only while the window is full, so a read of 1 there shows the first metal revision and a read
+  of 0 shows nothing. The block's window of 48 DTUs is not readable either.
 
 
 Counters
--- a/model/mrtx_model.py
+++ b/model/mrtx_model.py
@@ -511,6 +511,29 @@ def status_word(tx_idle, rx_idle, window):
     return int(bool(tx_idle)) | int(bool(rx_idle)) << 1 | int(window.full()) << 2
 
 
+REVISION = 2
+
+
+class WindowFullSeen:
+    """STATUS bit 3 of the second metal revision, TX_WINDOW_FULL_SEEN. It is
+    set in each core cycle in which the window is full and kept until a STATUS
+    write with bit 3 at 1. A clearing write in a cycle with a full window
+    leaves it set. A core reset clears it."""
+
+    def __init__(self):
+        self.seen = False
+
+    def cycle(self, full, status_write=None):
+        clear = status_write is not None and bool(status_write >> 3 & 1)
+        self.seen = bool(full) or (self.seen and not clear)
+
+    def reset(self):
+        self.seen = False
+
+    def status(self, tx_idle, rx_idle, window):
+        return status_word(tx_idle, rx_idle, window) | int(self.seen) << 3
+
+
 # RECEIVE RELEASE
 
 RX_EVENTS = ("received", "corrected", "uncorrectable", "idle", "released", "dropped",
@@ -923,6 +946,32 @@ def _test_status():
     return "window full bit through fill, ACK during a read, read done, clear"
 
 
+def _test_window_full_seen():
+    window = TxWindow(window=2)
+    seen = WindowFullSeen()
+    seen.cycle(window.full())
+    assert seen.status(False, True, window) == 2
+    window.add(Dtu(0, 0, True, b"x"))
+    window.add(Dtu(1, 0, True, b"x"))
+    seen.cycle(window.full())
+    assert seen.status(False, True, window) == 14
+    seen.cycle(window.full(), status_write=0x8)
+    assert seen.seen, "a clearing write at a full window leaves the bit set"
+    window.clear()
+    seen.cycle(window.full(), status_write=0x7)
+    assert seen.status(True, True, window) == 11, "a write with bit 3 at 0 keeps it"
+    seen.cycle(window.full())
+    assert seen.seen, "it stays set after the window frees"
+    seen.cycle(window.full(), status_write=0xF)
+    assert seen.status(True, True, window) == 3
+    window.add(Dtu(2, 0, True, b"x"))
+    window.add(Dtu(3, 0, True, b"x"))
+    seen.cycle(window.full())
+    seen.reset()
+    assert not seen.seen and REVISION == 2
+    return "sticky bit set, kept by a write of 0, kept at a full window, cleared by a write of 1, reset"
+
+
 def _test_release():
     release = RxRelease(delay_bound=4)
     bad = corrupt(build_dtu(64, 7, 0, True, b"z"), random.Random(1))
@@ -1006,6 +1055,7 @@ SELF_TESTS = (
     ("dtu", _test_dtu),
     ("window", _test_window),
     ("status", _test_status),
+    ("seen", _test_window_full_seen),
     ("release", _test_release),
     ("link", _test_link),
 )
--- a/rtl/mrtx_registers.sv
+++ b/rtl/mrtx_registers.sv
@@ -24,6 +24,7 @@ module mrtx_registers (
   localparam int COUNTERS = 18;
 
   localparam logic [31:0] ID_VALUE = 32'h4D525458;
+  localparam logic [31:0] REVISION_VALUE = 32'd2;
 
   localparam logic [13:0] WORD_ID             = 14'd0;
   localparam logic [13:0] WORD_CONTROL        = 14'd1;
@@ -32,6 +33,7 @@ module mrtx_registers (
   localparam logic [13:0] WORD_DELAY_BOUND    = 14'd4;
   localparam logic [13:0] WORD_RETX_HOLDOFF   = 14'd5;
   localparam logic [13:0] WORD_RRC_MAX_ERRORS = 14'd6;
+  localparam logic [13:0] WORD_REVISION       = 14'd7;
   localparam logic [13:0] WORD_COUNTER_BASE   = 14'd8;
 
   // STATUS AND EVENT CAPTURE
@@ -57,6 +59,7 @@ module mrtx_registers (
   logic write_delay_bound;
   logic write_retx_holdoff;
   logic write_max_errors;
+  logic write_status;
   logic dtu_size_legal;
   logic config_enable;
   logic config_clock;
@@ -77,6 +80,7 @@ module mrtx_registers (
   assign write_delay_bound = write_access && (access_address == WORD_DELAY_BOUND) && (access_wdata[5:0] != 6'd0);
   assign write_retx_holdoff = write_access && (access_address == WORD_RETX_HOLDOFF);
   assign write_max_errors = write_access && (access_address == WORD_RRC_MAX_ERRORS);
+  assign write_status = write_access && (access_address == WORD_STATUS);
 
   // The gates also open during reset. A simulator that starts with the reset
   // already low sees no reset edge, and the gated registers would keep their
@@ -123,6 +127,20 @@ module mrtx_registers (
     end
   end
 
+  // WINDOW FULL SEEN
+  // Set while the window is full, cleared by a STATUS write with bit 3 at 1.
+  // A full window in the cycle of the clearing write keeps it set.
+
+  logic window_full_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_full_seen <= 1'b0;
+    end else begin
+      window_full_seen <= tx_window_full || (window_full_seen && !(write_status && access_wdata[3]));
+    end
+  end
+
   // EVENT COUNTERS
 
   logic [31:0] counter_value [COUNTERS];
@@ -161,7 +179,7 @@ module mrtx_registers (
         access_rdata = {30'd0, cfg_rx_enable, cfg_tx_enable};
       end
       WORD_STATUS: begin
-        access_rdata = {29'd0, tx_window_full, status};
+        access_rdata = {28'd0, window_full_seen, tx_window_full, status};
       end
       WORD_DTU_SIZE: begin
         access_rdata = {24'd0, cfg_dtu_size};
@@ -175,6 +193,9 @@ module mrtx_registers (
       WORD_RRC_MAX_ERRORS: begin
         access_rdata = {30'd0, cfg_rrc_max_errors};
       end
+      WORD_REVISION: begin
+        access_rdata = REVISION_VALUE;
+      end
       default: begin
         access_rdata = '0;
       end
--- a/tb/mrtx_tb_registers.svh
+++ b/tb/mrtx_tb_registers.svh
@@ -7,13 +7,16 @@ localparam logic [15:0] ADDR_DTU_SIZE       = 16'h000C;
 localparam logic [15:0] ADDR_DELAY_BOUND    = 16'h0010;
 localparam logic [15:0] ADDR_RETX_HOLDOFF   = 16'h0014;
 localparam logic [15:0] ADDR_RRC_MAX_ERRORS = 16'h0018;
+localparam logic [15:0] ADDR_REVISION       = 16'h001C;
 localparam logic [15:0] ADDR_COUNTERS       = 16'h0020;
 localparam logic [31:0] ID_VALUE            = 32'h4D52_5458;
 
-localparam logic [31:0] STATUS_TX_IDLE        = 32'h1;
-localparam logic [31:0] STATUS_RX_IDLE        = 32'h2;
-localparam logic [31:0] STATUS_TX_WINDOW_FULL = 32'h4;
-localparam int          WINDOW_FULL_ENTRIES   = 64;    // the only window with STATUS bit 2 mapped
+localparam logic [31:0] STATUS_TX_IDLE             = 32'h1;
+localparam logic [31:0] STATUS_RX_IDLE             = 32'h2;
+localparam logic [31:0] STATUS_TX_WINDOW_FULL      = 32'h4;
+localparam logic [31:0] STATUS_TX_WINDOW_FULL_SEEN = 32'h8;
+localparam int          WINDOW_FULL_ENTRIES        = 64;    // the only window with STATUS bits 2 and 3 mapped
+localparam logic [31:0] REVISION_VALUE             = 32'd2;
 
 localparam int TX_DTUS_BUILT         = 0;
 localparam int TX_DTUS_SENT          = 1;
@@ -69,6 +72,8 @@ int         cfg_bound = 16;
 int         cfg_holdoff = 4;
 int         cfg_max_errors = 0;
 bit         status_idle_seen = 1'b1;
+bit         status_full_seen = 1'b0;     // STATUS bit 3 as the bench expects it
+int         revision_expected = -1;      // -1 until a case has measured the window
 
 // Around a change of DELAY_BOUND the checks allow either value until two symbols have passed.
 int         bound_low = 16;
@@ -84,6 +89,7 @@ function automatic void config_reset();
   cfg_holdoff = 4;
   cfg_max_errors = 0;
   status_idle_seen = 1'b1;
+  status_full_seen = 1'b0;
   bound_low = 16;
   bound_high = 16;
   bound_settle_at = 0;
@@ -210,7 +216,8 @@ task automatic reg_read(input logic [15:0] addr, output logic [31:0] value);
   reg_access(1'b0, addr, 32'h0, value, done);
   if (!done)
     fail($sformatf("register read of 0x%04h did not complete", addr));
-  if ((addr & 16'hFFFC) == ADDR_STATUS && value === 32'd3 && cfg_control == 2'b00)
+  // DTU_SIZE is writable once bits 0 and 1 read 1, whatever bit 3 reads
+  if ((addr & 16'hFFFC) == ADDR_STATUS && value[1:0] === 2'b11 && cfg_control == 2'b00)
     status_idle_seen = 1'b1;
 endtask
 
@@ -221,6 +228,19 @@ task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected,
     fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
 endtask
 
+// REVISION reads 2 at the 64-DTU window and 0 at any other. Until a case has measured the
+// window either value passes, and the first one read must then stay.
+task automatic revision_expect(input logic [15:0] addr, input string what);
+  logic [31:0] value;
+  reg_read(addr, value);
+  if (revision_expected < 0 && (value === 32'd0 || value === REVISION_VALUE))
+    revision_expected = value;
+  if (revision_expected < 0)
+    fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0 or %0d", what, addr, value, REVISION_VALUE));
+  else if (value !== revision_expected)
+    fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", what, addr, value, revision_expected));
+endtask
+
 task automatic reg_check_config(input string what);
   logic [15:0] list [0:5];
   list = '{ADDR_ID, ADDR_CONTROL, ADDR_DTU_SIZE, ADDR_DELAY_BOUND, ADDR_RETX_HOLDOFF, ADDR_RRC_MAX_ERRORS};
--- a/tb/mrtx_tb_tests.svh
+++ b/tb/mrtx_tb_tests.svh
@@ -1102,6 +1102,8 @@ task automatic full_window_fill(input int window, input int payload);
             (window > 0 ? window + 16 : 120) * dtu_n, "a full transmit window")
   framer_mode = 0;
   `WAIT_FOR(tx_request_cycles.size() == 0 && tx_index == 0, 400, "the framer to be idle")
+  if (forward_distance(tx_next_sid, tx_ack_floor) == WINDOW_FULL_ENTRIES)
+    status_full_seen = 1'b1;
 endtask
 
 // NACK head at a full window: every other entry is acknowledged and the head is sent again
@@ -2005,9 +2007,16 @@ task automatic test_registers();
   // unmapped words read 0, and writes to them or to read-only words are ignored
   unmapped = '{16'h001C, 16'h0068, 16'h006C, 16'h0080, 16'h0100, 16'h1000, 16'h8000, 16'hFFFC};
   foreach (unmapped[i]) begin
-    reg_expect(unmapped[i], 32'd0, "unmapped word");
-    reg_write(unmapped[i], 32'hFFFF_FFFF);
-    reg_expect(unmapped[i], 32'd0, "unmapped word after a write");
+    // REVISION is mapped in the second metal revision only
+    if (unmapped[i] == ADDR_REVISION) begin
+      revision_expect(unmapped[i], "REVISION");
+      reg_write(unmapped[i], 32'hFFFF_FFFF);
+      revision_expect(unmapped[i], "REVISION after a write");
+    end else begin
+      reg_expect(unmapped[i], 32'd0, "unmapped word");
+      reg_write(unmapped[i], 32'hFFFF_FFFF);
+      reg_expect(unmapped[i], 32'd0, "unmapped word after a write");
+    end
   end
   reg_write(ADDR_ID, 32'h0);
   reg_write(ADDR_STATUS, 32'h0);
@@ -2036,7 +2045,7 @@ task automatic test_registers();
   reg_check_config("DTU size 100");
   reg_write(ADDR_DTU_SIZE, 128);
 
-  // DTU_SIZE only while STATUS reads 3
+  // DTU_SIZE only while both directions are idle
   for (int control = 1; control <= 3; control++) begin
     set_control(control);
     cycles(20);
@@ -2540,9 +2549,13 @@ int window_full_between_clear = 0;
 
 // STATUS with TX enabled and RX disabled.
 function automatic logic [31:0] window_status(input int window, input bit full);
+  logic [31:0] value;
+  value = STATUS_RX_IDLE;
   if (full && window == WINDOW_FULL_ENTRIES)
-    return STATUS_RX_IDLE | STATUS_TX_WINDOW_FULL;
-  return STATUS_RX_IDLE;
+    value |= STATUS_TX_WINDOW_FULL;
+  if (status_full_seen)
+    value |= STATUS_TX_WINDOW_FULL_SEEN;
+  return value;
 endfunction
 
 // One packet of a DTU payload, closed by its last byte while the framer is silent, then one
@@ -2576,6 +2589,8 @@ task automatic window_full_refill(input int window);
   if (forward_distance(tx_next_sid, tx_ack_floor) != window)
     fail($sformatf("the window holds %0d DTUs after a refill, expected %0d", forward_distance(tx_next_sid, tx_ack_floor),
                    window));
+  if (window == WINDOW_FULL_ENTRIES)
+    status_full_seen = 1'b1;
 endtask
 
 // ACK of the tail against one STATUS read. With lead above 0 the word comes lead cycles before
@@ -2666,6 +2681,7 @@ task automatic test_window_full();
   bit done;
   bit reset_over;
   bit ack_after_reset;
+  logic [31:0] before_reset;
   logic [31:0] value;
 
   // The word may change while the core is reset, when the case follows another.
@@ -2709,7 +2725,7 @@ task automatic test_window_full();
   cycles(20);
   tx_packet_left = 0;
   tx_packet_lengths.delete();
-  reg_expect(ADDR_STATUS, STATUS_RX_IDLE, "STATUS after the window was acknowledged");
+  reg_expect(ADDR_STATUS, window_status(window, 1'b0), "STATUS after the window was acknowledged");
 
   // one entry at a time, up to one short of full
   tx_src_on = 1'b1;
@@ -2750,9 +2766,9 @@ task automatic test_window_full();
     reg_read(ADDR_STATUS, value);
     if (trace)
       note($sformatf("STATUS 0x%08h after the disable", value));
-    if (value === (STATUS_RX_IDLE | STATUS_TX_IDLE))
+    if (value === (window_status(window, 1'b0) | STATUS_TX_IDLE))
       idle = 1'b1;
-    else if (value === STATUS_RX_IDLE)
+    else if (value === window_status(window, 1'b0))
       cleared = 1'b1;
     else if (value !== window_status(window, 1'b1) || cleared)
       fail($sformatf("STATUS reads 0x%08h while TX is disabled at a full window (bit 2 read 0 before: %0d)", value, cleared));
@@ -2762,11 +2778,11 @@ task automatic test_window_full();
   cycles(8);
   tx_restart(1'b0);
   cycles(4 * dtu_n);
-  reg_expect(ADDR_STATUS, STATUS_RX_IDLE | STATUS_TX_IDLE, "STATUS while TX stays disabled");
+  reg_expect(ADDR_STATUS, window_status(window, 1'b0) | STATUS_TX_IDLE, "STATUS while TX stays disabled");
 
   set_control(2'b01);
   cycles(20);
-  reg_expect(ADDR_STATUS, STATUS_RX_IDLE, "STATUS after TX is enabled again");
+  reg_expect(ADDR_STATUS, window_status(window, 1'b0), "STATUS after TX is enabled again");
   full_window_fill(window, payload);
   reg_expect(ADDR_STATUS, window_status(window, 1'b1), "STATUS at a full window after the disable");
 
@@ -2775,12 +2791,13 @@ task automatic test_window_full();
   for (int delay = 0; delay <= 6; delay += 2) begin
     reset_over = 1'b0;
     ack_after_reset = 1'b0;
+    before_reset = window_status(window, 1'b1);
     fork
       begin
         reg_access(1'b0, ADDR_STATUS, 32'h0, value, done);
         if (!done)
           fail("STATUS read cut by the core reset did not complete");
-        else if (value !== (ack_after_reset ? STATUS_RX_IDLE | STATUS_TX_IDLE : window_status(window, 1'b1)))
+        else if (value !== (ack_after_reset ? STATUS_RX_IDLE | STATUS_TX_IDLE : before_reset))
           fail($sformatf("STATUS read cut by the core reset reads 0x%08h (acknowledged after the reset: %0d)", value,
                          ack_after_reset));
         if (trace)
@@ -2825,7 +2842,472 @@ task automatic test_window_full();
   reg_expect(ADDR_STATUS, window_status(window, 1'b1), "STATUS after the register-port reset");
 
   disable_all();
-  reg_expect(ADDR_STATUS, STATUS_RX_IDLE | STATUS_TX_IDLE, "STATUS at the end");
+  reg_expect(ADDR_STATUS, window_status(window, 1'b0) | STATUS_TX_IDLE, "STATUS at the end");
+
+  // bench defaults for the test that follows
+  symbols_on = 1'b0;
+  framer_mode = 0;
+  tx_src_on = 1'b0;
+  tx_auto = 1'b1;
+  far_rx_rrc_on = 1'b1;
+endtask
+
+// WINDOW FULL SEEN
+
+localparam int SEEN_ACCESS_DELAY = 3;    // core cycles from reg_req rising to the earliest access
+
+int seen_clear_kept = 0;
+int seen_clear_cleared = 0;
+int seen_clear_between = 0;
+int seen_clear_between_kept = 0;
+int seen_reset_kept = 0;
+int seen_reset_cleared = 0;
+int seen_reset_done = 0;
+int seen_reset_acked_kept = 0;
+int seen_reset_acked_cleared = 0;
+int seen_fill_reads = 0;
+int seen_fill_lagging = 0;
+
+// STATUS with both directions disabled and emptied.
+function automatic logic [31:0] idle_status();
+  return status_full_seen ? 32'd3 | STATUS_TX_WINDOW_FULL_SEEN : 32'd3;
+endfunction
+
+// STATUS writes, each followed by a read. Bits 0 to 2 must follow only the state of the core, and
+// bit 3 falls only for a write with bit 3 set while the window is not full.
+task automatic seen_status_writes(input int window, input bit tx_on, input bit full, input string what);
+  logic [31:0] values [0:7];
+  values = '{32'h0000_0007, 32'hFFFF_FFF7, 32'h0000_0004, 32'h0000_00F0, 32'h0000_0000, 32'hA5A5_A5A2,
+             32'h0000_0008, 32'hFFFF_FFFF};
+  foreach (values[i]) begin
+    reg_write(ADDR_STATUS, values[i]);
+    if (values[i][3] && !full)
+      status_full_seen = 1'b0;
+    reg_expect(ADDR_STATUS, tx_on ? window_status(window, full) : idle_status(),
+               $sformatf("%s, after a STATUS write of 0x%08h", what, values[i]));
+  end
+endtask
+
+// Writes to every other word, each with bit 3 of the data set and each followed by a STATUS read.
+// CONTROL, DTU_SIZE and RRC_MAX_ERRORS keep their values, DELAY_BOUND stays at the case's 63,
+// and RETX_HOLDOFF becomes 8, which no step of the case depends on. The last two addresses
+// differ from STATUS in an upper bit only.
+task automatic seen_other_writes(input int window, input string what);
+  logic [15:0] addresses [0:11];
+  logic [31:0] values [0:11];
+  addresses = '{ADDR_ID, ADDR_CONTROL, ADDR_DTU_SIZE, ADDR_DELAY_BOUND, ADDR_RETX_HOLDOFF, ADDR_RRC_MAX_ERRORS,
+                ADDR_REVISION, ADDR_COUNTERS, ADDR_COUNTERS + 16'd68, 16'h0068, 16'h0108, 16'h8008};
+  values = '{32'hFFFF_FFFF, {28'hFFF_FFFF, 2'b10, cfg_control}, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0008,
+             32'hFFFF_FFF8 | cfg_max_errors, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
+             32'hFFFF_FFFF, 32'hFFFF_FFFF};
+  foreach (addresses[i]) begin
+    reg_write(addresses[i], values[i]);
+    reg_expect(ADDR_STATUS, window_status(window, 1'b0), $sformatf("%s, after a write to 0x%04h", what, addresses[i]));
+  end
+endtask
+
+// REVISION read and written, with every other word read before and after.
+task automatic seen_revision(input logic [31:0] status, input string what);
+  logic [31:0] counts_before [0:COUNTERS-1];
+  logic [31:0] counts_after [0:COUNTERS-1];
+  logic [31:0] values [0:3];
+  read_counters(counts_before);
+  reg_check_config($sformatf("%s, before REVISION is read", what));
+  revision_expect(ADDR_REVISION, what);
+  revision_expect(ADDR_REVISION, what);
+  revision_expect(16'h001D, $sformatf("%s, byte address bits ignored", what));
+  revision_expect(16'h001F, $sformatf("%s, byte address bits ignored", what));
+  reg_expect(ADDR_STATUS, status, $sformatf("%s, STATUS after REVISION is read", what));
+  values = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0003, 32'hFFFF_FFFD};
+  foreach (values[i]) begin
+    reg_write(ADDR_REVISION, values[i]);
+    revision_expect(ADDR_REVISION, $sformatf("%s, after a write of 0x%08h", what, values[i]));
+  end
+  reg_expect(16'h101C, 32'd0, $sformatf("%s, unmapped word above REVISION", what));
+  reg_expect(16'h801C, 32'd0, $sformatf("%s, unmapped word above REVISION", what));
+  reg_expect(ADDR_STATUS, status, $sformatf("%s, STATUS after REVISION is written", what));
+  reg_check_config($sformatf("%s, after REVISION is written", what));
+  read_counters(counts_after);
+  for (int i = 0; i < COUNTERS; i++)
+    if (counts_after[i] !== counts_before[i])
+      fail($sformatf("%s: counter %s reads %0d after REVISION is read and written, %0d before", what, counter_name(i),
+                     counts_after[i], counts_before[i]));
+endtask
+
+// The first read after a register-port reset alone.
+task automatic seen_reg_reset(input logic [31:0] expected, input string what);
+  logic [31:0] value;
+  fork
+    reg_reset(160.0);
+    begin
+      wait (rst_reg_n === 1'b0);
+      wait (rst_reg_n === 1'b1);
+      reg_read(ADDR_STATUS, value);
+      if (value !== expected)
+        fail($sformatf("STATUS reads 0x%08h right after the register-port reset %s, expected 0x%08h", value, what,
+                       expected));
+    end
+  join
+endtask
+
+// The allowed next read while the window fills, after a read of previous. Bit 3 follows bit 2 one
+// cycle late and a read takes several cycles, so a read with bit 2 alone comes at most once and
+// only just before bit 3.
+function automatic bit seen_fill_step(input int window, input logic [31:0] previous, input logic [31:0] value);
+  logic [31:0] lagging;
+  logic [31:0] full;
+  lagging = STATUS_RX_IDLE | STATUS_TX_WINDOW_FULL;
+  full = lagging | STATUS_TX_WINDOW_FULL_SEEN;
+  if (window != WINDOW_FULL_ENTRIES)
+    return value === STATUS_RX_IDLE;
+  if (previous === full || previous === lagging)
+    return value === full;
+  if (previous === (STATUS_RX_IDLE | STATUS_TX_WINDOW_FULL_SEEN))
+    return value === previous || value === full;
+  return value === STATUS_RX_IDLE || value === lagging || value === full;
+endfunction
+
+// Refill of the freed entry with STATUS read back to back, from delay cycles after the source
+// starts. The reads come at a steady pace, so the delay sets where they fall against the cycle
+// in which the window fills.
+task automatic seen_refill(input int window, input int delay, input string what);
+  logic [31:0] previous;
+  logic [31:0] value;
+  bit filled;
+  bit done;
+  filled = 1'b0;
+  previous = window_status(window, 1'b0);
+  fork
+    begin
+      window_full_refill(window);
+      filled = 1'b1;
+    end
+    begin
+      cycles(delay);
+      while (!filled) begin
+        reg_access(1'b0, ADDR_STATUS, 32'h0, value, done);
+        if (!done) begin
+          fail($sformatf("STATUS read during the refill %s did not complete", what));
+        end else begin
+          seen_fill_reads++;
+          if (!seen_fill_step(window, previous, value))
+            fail($sformatf("STATUS reads 0x%08h after 0x%08h while the window fills %s", value, previous, what));
+          if (value === (STATUS_RX_IDLE | STATUS_TX_WINDOW_FULL))
+            seen_fill_lagging++;
+          previous = value;
+        end
+      end
+    end
+  join
+  reg_expect(ADDR_STATUS, window_status(window, 1'b1), $sformatf("STATUS at a full window %s", what));
+endtask
+
+// A clearing STATUS write against the ACK of the tail, placed as the reads of the window-full case
+// are. Bit 2 reads 1 up to the cycle before the lag ends. The write must keep bit 3 when the
+// window is still full in the cycle in which reg_ack rises, and must clear it when the window is
+// no longer full three cycles before reg_req rises. In between either value may follow. A read
+// after the lag tells which.
+task automatic seen_clear_at_ack(input int window, input int lead, input bit after_ack, input logic [31:0] clear);
+  logic [7:0] tail;
+  logic [31:0] unused;
+  logic [31:0] value;
+  logic [31:0] kept;
+  int word_at;
+  int request_at;
+  int ack_at;
+  bit done;
+
+  tx_src_on = 1'b0;
+  tail = tx_ack_floor;
+  kept = window_status(window, 1'b0);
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
+        `WAIT_FOR(word_at >= 0 && cycle >= word_at + lead, lead + 8, "the write after the ACK")
+      reg_access(1'b1, ADDR_STATUS, clear, unused, done);
+    end
+    begin
+      wait (reg_req === 1'b1);
+      request_at = cycle;
+      wait (reg_ack === 1'b1);
+      ack_at = cycle;
+    end
+  join
+  if (!done) begin
+    fail("STATUS write around the ACK of the tail did not complete");
+    return;
+  end
+
+  // The bench counts cycles at the falling edge of clk_core, so an edge of reg_req or reg_ack
+  // stamped in cycle k falls in core cycle k or k + 1. The limits take reg_ack in k + 1 and
+  // reg_req in k.
+  `WAIT_FOR(cycle >= word_at + WINDOW_FULL_LAG, 4 * WINDOW_FULL_LAG, "the lag of the ACK")
+  reg_read(ADDR_STATUS, value);
+  if (ack_at + 1 < word_at + WINDOW_FULL_LAG) begin
+    seen_clear_kept++;
+    if (value !== kept)
+      fail($sformatf("STATUS write of 0x%08h acknowledged %0d cycles after the ACK of the tail %0d: STATUS reads 0x%08h, expected 0x%08h",
+                     clear, ack_at - word_at, tail, value, kept));
+  end else if (request_at - SEEN_ACCESS_DELAY >= word_at + WINDOW_FULL_LAG) begin
+    seen_clear_cleared++;
+    if (value !== STATUS_RX_IDLE)
+      fail($sformatf("STATUS write of 0x%08h from %0d cycles after the ACK of the tail %0d: STATUS reads 0x%08h, expected 0x%08h",
+                     clear, request_at - word_at, tail, value, STATUS_RX_IDLE));
+  end else begin
+    seen_clear_between++;
+    if (value !== STATUS_RX_IDLE && value === kept)
+      seen_clear_between_kept++;
+    else if (value !== STATUS_RX_IDLE)
+      fail($sformatf("STATUS write of 0x%08h across the ACK of the tail %0d: STATUS reads 0x%08h (request %0d, acknowledge %0d cycles after the word)",
+                     clear, tail, value, request_at - word_at, ack_at - word_at));
+  end
+  if (trace)
+    note($sformatf("ACK of %0d: clearing write requested %0d, acknowledged %0d cycles after the word, STATUS 0x%08h", tail,
+                   request_at - word_at, ack_at - word_at, value));
+  if (value !== kept)
+    status_full_seen = 1'b0;
+endtask
+
+// A clearing STATUS write at a window that is not full, cut by a register-port reset from delay
+// clk_reg cycles after the write starts. Bit 3 may then read either value, and bits 0 to 2 follow
+// the core. A write that completed before the reset has cleared the bit.
+task automatic seen_clear_reset(input int window, input int delay);
+  logic [31:0] unused;
+  logic [31:0] value;
+  logic [31:0] kept;
+  bit acked;
+  bit done;
+
+  kept = window_status(window, 1'b0);
+  acked = 1'b0;
+  fork
+    reg_access(1'b1, ADDR_STATUS, STATUS_TX_WINDOW_FULL_SEEN, unused, done);
+    begin
+      repeat (delay)
+        @(negedge clk_reg);
+      reg_reset(160.0);
+    end
+    begin
+      wait (reg_ack === 1'b1 || rst_reg_n === 1'b0);
+      acked = rst_reg_n === 1'b1;
+    end
+  join
+  reg_read(ADDR_STATUS, value);
+
+  if (done) begin
+    seen_reset_done++;
+    if (value !== STATUS_RX_IDLE)
+      fail($sformatf("STATUS reads 0x%08h after a clearing write completed before the register-port reset, expected 0x%08h",
+                     value, STATUS_RX_IDLE));
+  end else if (value === kept && kept !== STATUS_RX_IDLE) begin
+    seen_reset_kept++;
+    if (acked)
+      seen_reset_acked_kept++;
+  end else if (value === STATUS_RX_IDLE) begin
+    seen_reset_cleared++;
+    if (acked)
+      seen_reset_acked_cleared++;
+  end else begin
+    fail($sformatf("STATUS reads 0x%08h right after a register-port reset %0d clk_reg cycles into a clearing write, expected 0x%08h or 0x%08h",
+                   value, delay, kept, STATUS_RX_IDLE));
+  end
+  if (trace)
+    note($sformatf("register-port reset %0d clk_reg cycles into a clearing write: STATUS 0x%08h, reg_ack rose before: %0d, write completed: %0d",
+                   delay, value, acked, done));
+  if (value !== kept)
+    status_full_seen = 1'b0;
+endtask
+
+task automatic test_window_full_seen();
+  int window;
+  int payload;
+  int size;
+  bit dropped;
+  bit idle;
+  logic [31:0] value;
+  logic [31:0] rest;
+
+  // A case before may leave a byte of its last packet on the port, which would make the packet
+  // count below go negative once taken, so the byte is withdrawn first.
+  tx_src_on = 1'b0;
+  tps_tx_valid = 1'b0;
+  tps_tx_sop = 1'b0;
+  rrc_word_checks = 1'b0;
+  power_up(200.0);
+  reg_expect(ADDR_STATUS, 32'd3, "STATUS after reset");
+  seen_status_writes(0, 1'b0, 1'b0, "STATUS after reset");
+
+  // No symbol pulse, so no entry ages, and every RRC word comes from the case.
+  reg_write(ADDR_DELAY_BOUND, 63);
+  reg_write(ADDR_RETX_HOLDOFF, 0);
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
+  seen_status_writes(0, 1'b1, 1'b0, "STATUS at an empty window");
+
+  // full window
+  full_window_fill(0, payload);
+  window = forward_distance(tx_next_sid, tx_ack_floor);
+  revision_expected = window == WINDOW_FULL_ENTRIES ? REVISION_VALUE : 0;
+  if (window == WINDOW_FULL_ENTRIES)
+    note($sformatf("full window of %0d DTUs, STATUS bits 2 and 3 and REVISION mapped", window));
+  else
+    note($sformatf("full window of %0d DTUs, STATUS bits 2 and 3 and REVISION not mapped", window));
+  reg_expect(ADDR_STATUS, window_status(window, 1'b1), "STATUS at a full window");
+  seen_revision(window_status(window, 1'b1), "REVISION at a full window");
+  seen_status_writes(window, 1'b1, 1'b1, "STATUS at a full window");
+
+  // one entry freed
+  window_full_ack_tail(window, WINDOW_FULL_LAG, 1'b0);
+  seen_other_writes(window, "bit 3 after the window freed an entry");
+  seen_revision(window_status(window, 1'b0), "REVISION after the window freed an entry");
+  reg_check_config("after writes to the other words");
+  seen_status_writes(window, 1'b1, 1'b0, "STATUS after the window freed an entry");
+  cycles(4 * dtu_n);
+  reg_expect(ADDR_STATUS, window_status(window, 1'b0), "STATUS some time after the clearing write");
+  seen_other_writes(window, "bit 3 after the clearing write");
+  seen_refill(window, 0, "after the clearing write");
+
+  // clearing writes from well before the ACK of the tail to after it
+  seen_clear_kept = 0;
+  seen_clear_cleared = 0;
+  seen_clear_between = 0;
+  seen_clear_between_kept = 0;
+  seen_fill_reads = 0;
+  seen_fill_lagging = 0;
+  for (int lead = 16; lead >= -14; lead--) begin
+    seen_clear_at_ack(window, lead, 1'b0, lead % 2 == 0 ? STATUS_TX_WINDOW_FULL_SEEN : 32'hFFFF_FFFF);
+    seen_refill(window, 16 - lead, $sformatf("after the clearing write at lead %0d", lead));
+  end
+  seen_clear_at_ack(window, 0, 1'b1, STATUS_TX_WINDOW_FULL_SEEN);
+  seen_refill(window, 31, "after the clearing write once reg_ack rose");
+  note($sformatf("clearing writes at the ACK of the tail: %0d acknowledged at a full window, %0d requested from 3 cycles after it freed, %0d in between (%0d kept bit 3)",
+                 seen_clear_kept, seen_clear_cleared, seen_clear_between, seen_clear_between_kept));
+  note($sformatf("refills: %0d STATUS reads, %0d with bit 2 set and bit 3 not yet", seen_fill_reads, seen_fill_lagging));
+  if (seen_clear_kept == 0 || seen_clear_cleared == 0)
+    fail("the clearing writes around the ACK of the tail did not cover both sides of the lag");
+
+  // register-port reset alone, at a full window, after an entry is freed and after a clear
+  seen_reg_reset(window_status(window, 1'b1), "at a full window");
+  reg_expect(ADDR_STATUS, window_status(window, 1'b1), "STATUS after the register-port reset at a full window");
+  window_full_ack_tail(window, WINDOW_FULL_LAG, 1'b0);
+  seen_reg_reset(window_status(window, 1'b0), "after the window freed an entry");
+  revision_expect(ADDR_REVISION, "REVISION after the register-port reset");
+  reg_write(ADDR_STATUS, STATUS_TX_WINDOW_FULL_SEEN);
+  status_full_seen = 1'b0;
+  reg_expect(ADDR_STATUS, STATUS_RX_IDLE, "STATUS after the clearing write");
+  seen_reg_reset(STATUS_RX_IDLE, "after the clearing write");
+  seen_refill(window, 0, "after the register-port resets");
+
+  // register-port reset during a clearing write, one entry free
+  seen_reset_kept = 0;
+  seen_reset_cleared = 0;
+  seen_reset_done = 0;
+  seen_reset_acked_kept = 0;
+  seen_reset_acked_cleared = 0;
+  while (tx_packet_lengths.size() < 16)
+    tx_packet_lengths.push_back(payload);
+  for (int delay = 0; delay < 12; delay++) begin
+    window_full_ack_tail(window, WINDOW_FULL_LAG, 1'b0);
+    seen_clear_reset(window, delay);
+    window_full_refill(window);
+  end
+  note($sformatf("clearing writes cut by the register-port reset: %0d kept bit 3, %0d cleared it (after reg_ack rose %0d and %0d), %0d completed first",
+                 seen_reset_kept, seen_reset_cleared, seen_reset_acked_kept, seen_reset_acked_cleared, seen_reset_done));
+  if (seen_reset_kept + seen_reset_cleared == 0)
+    fail("no clearing write was cut by the register-port reset");
+  reg_expect(ADDR_STATUS, window_status(window, 1'b1), "STATUS at a full window after the cut writes");
+
+  // TX disabled at a full window: bit 2 falls and bit 3 stays
+  set_control(2'b00);
+  dropped = 1'b0;
+  idle = 1'b0;
+  for (int k = 0; k < 40 && !idle; k++) begin
+    reg_read(ADDR_STATUS, value);
+    if (value === idle_status())
+      idle = 1'b1;
+    else if (value === window_status(window, 1'b0))
+      dropped = 1'b1;
+    else if (value !== window_status(window, 1'b1) || dropped)
+      fail($sformatf("STATUS reads 0x%08h while TX is disabled at a full window (bit 2 read 0 before: %0d)", value, dropped));
+  end
+  if (!idle)
+    fail("TX_IDLE never rose after the disable at a full window");
+  cycles(8);
+  tx_restart(1'b0);
+  cycles(4 * dtu_n);
+  reg_expect(ADDR_STATUS, idle_status(), "STATUS while TX stays disabled");
+
+  // DTU_SIZE taken at rest with bit 3 set
+  size = dtu_n;
+  reg_write(ADDR_DTU_SIZE, size - 4);
+  reg_expect(ADDR_DTU_SIZE, size - 4, $sformatf("DTU_SIZE written at STATUS 0x%08h with CONTROL 0", idle_status()));
+  reg_write(ADDR_DTU_SIZE, size);
+  reg_expect(ADDR_DTU_SIZE, size, "DTU_SIZE written back");
+  seen_status_writes(window, 1'b0, 1'b0, "STATUS while TX is disabled");
+  reg_check_config("after the disable at a full window");
+
+  set_control(2'b01);
+  cycles(20);
+  reg_expect(ADDR_STATUS, STATUS_RX_IDLE, "STATUS after TX is enabled again");
+  full_window_fill(window, payload);
+  reg_expect(ADDR_STATUS, window_status(window, 1'b1), "STATUS at a full window after the disable");
+
+  // core reset at a full window, with a read requested during the reset
+  fork
+    core_reset(400.0);
+    begin
+      wait (rst_core_n === 1'b0);
+      repeat (4)
+        @(posedge clk_reg);
+      reg_read(ADDR_STATUS, value);
+      if (value !== 32'd3)
+        fail($sformatf("STATUS read requested during the core reset reads 0x%08h, expected 0x00000003", value));
+    end
+  join
+  reg_expect(ADDR_STATUS, 32'd3, "STATUS after the core reset");
+  revision_expect(ADDR_REVISION, "REVISION after the core reset");
+  set_control(2'b01);
+  cycles(20);
+  reg_expect(ADDR_STATUS, STATUS_RX_IDLE, "STATUS with TX enabled after the core reset");
+  full_window_fill(window, payload);
+  reg_expect(ADDR_STATUS, window_status(window, 1'b1), "STATUS at a full window after the core reset");
+
+  // idle after a full window, as software sees it
+  disable_all();
+  rest = STATUS_TX_IDLE | STATUS_RX_IDLE;
+  if (window == WINDOW_FULL_ENTRIES)
+    rest |= STATUS_TX_WINDOW_FULL_SEEN;
+  reg_expect(ADDR_STATUS, rest, "STATUS at rest after a full window");
+  cycles(4 * dtu_n);
+  reg_expect(ADDR_STATUS, rest, "STATUS at rest some time later");
+  reg_write(ADDR_STATUS, STATUS_TX_WINDOW_FULL_SEEN);
+  status_full_seen = 1'b0;
+  reg_expect(ADDR_STATUS, 32'd3, "STATUS at rest after a write of 8");
 
   // bench defaults for the test that follows
   symbols_on = 1'b0;
@@ -2855,6 +3337,7 @@ task automatic run_test();
     "registers": begin
       test_registers();
       test_window_full();
+      test_window_full_seen();
     end
     "reset_core": test_reset_core();
     "reset_reg":  test_reset_reg();
@@ -2862,6 +3345,7 @@ task automatic run_test();
     "restart":    test_restart();
     "resize":     test_resize();
     "window_full": test_window_full();
+    "window_full_seen": test_window_full_seen();
     default:      fail($sformatf("unknown test %s", test_name));
   endcase
   cycles(10);
