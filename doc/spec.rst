Mallow-RTX design specification
===============================

Mallow-RTX is the physical layer retransmission engine of our VDSL2 CPE modem (ITU-T G.998.4).
It is one flat sky130hd block with a transmit window of 48 DTUs, about 38,500 instances and
seven 512x32 SRAM macros. It is closed at 76 MHz for the base revision and at 79 MHz after a
timing ECO.

On transmit, a framer packs bytes from the TPS-TC into DTUs. Each DTU is a shortened
Reed-Solomon codeword with a SID, a symbol timestamp and 16 check bytes. Coded DTUs are written
to a retransmission queue of one SRAM macro for every 16 DTUs of the window. A window tracker
keeps the state of every DTU in flops and applies the far end's RRC words. Whenever the PMS-TC
framer asks, the block sends the oldest DTU that the far end has asked for again and that is
still inside the delay bound, else a new DTU, else an idle DTU.

On receive, every codeword from the deframer is written to a reorder buffer in four macros
and corrected in place by an RS decoder (syndromes, an inversionless Berlekamp-Massey array,
Chien search and Forney). A release tracker orders the DTUs by SID, passes them to the TPS-TC,
drops those past the delay bound and forms the RRC word that goes back to the far end once a
symbol.

A register port on its own 50 MHz clock sets the DTU size and the timing rules and reads the
counters. Everything seen at the ports and registers, including the DTU and RRC formats, is
specified in the Mallow-RTX interface note. This document covers how the block is built and
laid out.


Levels, clocks and modes
------------------------

We build a single level, the top module ``mallow_rtx``, flat. No unit is hardened on its own.
The largest dense unit, the Berlekamp-Massey array, is about 9,000 cells, and a flat block of
this size lays out in minutes.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - item
     - name
     - notes
   * - level, top module
     - ``mallow_rtx``
     - limits in ``signoff/mallow_rtx.limits.toml``
   * - core clock
     - ``clk_core``
     - 13.16 ns base, 12.66 ns ECO
   * - register-port clock
     - ``clk_reg``
     - 20 ns, asynchronous to ``clk_core``
   * - resets
     - ``rst_core_n``, ``rst_reg_n``
     - active low, asserted asynchronously, released through a synchronizer in their own domain
   * - modes
     - ``func``, ``shift``
     - in ``shift``, ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 40 ns
   * - revisions
     - ``base``, ``eco``
     - same RTL and limits, ``eco`` adds the 12.66 ns period, a [frozen] table and the 4% limit

The constraints use no virtual clocks. Port delays refer to the mean arrival of the real clock at
the registers once the tree is built. Paths between ``clk_core`` and ``clk_reg`` are bounded by a
maximum delay of one core period without clock latency and have no hold check.


Data formats
------------

The formats are defined bit by bit in the interface note. In short:

- A DTU is one RS(255,239) codeword shortened to N bytes (64 to 128 in steps of 4, 128 after
  reset). Bytes 0 to 2 hold the SID, the timestamp and a packet-start flag, and the count of
  data bytes follows the data, so that it enters the encoder only once it is known. A DTU holds
  at most N-20 data bytes (108 at N = 128).
- An idle DTU is all zeros. It is a valid codeword, uses no SID, is never queued and is
  discarded by the receiver.
- An RRC word is a systematic extended Golay (24,12) codeword carrying ACK or NACK, a SID and a
  3-bit run.
- SIDs and timestamps count modulo 256. The transmit window (at most 96) and the delay bound (at
  most 63 symbols) stay below 128, which keeps the signed comparisons unambiguous.

Both SRAM buffers use one packing. Byte k of the DTU in slot s is in the word at address
s*32 + k/4 of its macro, in byte lane k%4 (bits 8(k%4)+7 to 8(k%4)). A slot is 32 words and a
macro holds 16 DTUs.


Units
-----

Each unit is one module in one file, with the prefix ``mrtx_``. The cell counts are our first
estimates in sky130hd cells.

.. list-table::
   :header-rows: 1
   :widths: 20 26 44 10

   * - unit
     - module
     - function
     - cells
   * - TX framer
     - ``mrtx_tx_framer``
     - TPS-TC input skid buffer at the west edge, DTU assembly, SID and timestamp
     - 900
   * - RS encoder
     - ``mrtx_rs_encoder``
     - byte-serial LFSR with 16 constant multipliers
     - 700
   * - TX queue
     - ``mrtx_tx_queue``
     - TX_WINDOW/16 macros, write packing, read capture at each macro
     - 900
   * - window tracker
     - ``mrtx_tx_window``
     - entry state in flops, RRC apply, holdoff, expiry, head and tail, slot allocation
     - 8,500
   * - transmit pick
     - ``mrtx_tx_pick``
     - one-cycle oldest-eligible search from the tail
     - 1,200
   * - Golay codecs
     - ``mrtx_golay_decoder``, ``mrtx_golay_encoder``
     - two-stage decoder, combinational encoder
     - 2,000, 100
   * - TX output
     - ``mrtx_tx_output``
     - request queue and ``pms_tx_ready``, idle DTU, byte stream to the framer
     - 500
   * - RX input
     - ``mrtx_rx_input``
     - deframer capture, slot allocation, word packing, decoder feed
     - 700
   * - syndromes
     - ``mrtx_rs_syndrome``
     - 16 Horner accumulators, one byte a cycle
     - 900
   * - Berlekamp-Massey
     - ``mrtx_rs_berlekamp``
     - reformulated inversionless array, 25 processing elements with two GF multipliers each
     - 9,000
   * - Chien and Forney
     - ``mrtx_rs_chien``, ``mrtx_rs_forney``
     - one position a cycle, GF inverse, error values
     - 2,200
   * - correction
     - ``mrtx_rs_correct``
     - byte read-modify-write on SRAM port 0
     - 400
   * - reorder buffer
     - ``mrtx_rx_buffer``
     - four macros, port arbitration, read capture at each macro
     - 900
   * - release tracker
     - ``mrtx_rx_release``
     - SID table, base, in-order release, skip and drop, RRC builder
     - 4,500
   * - RX output
     - ``mrtx_rx_output``
     - byte unpacking, packet start, skid FIFO at the west edge
     - 600
   * - register block
     - ``mrtx_reg_bridge``, ``mrtx_registers``
     - ``clk_reg`` bridge and handshake, configuration and 32-bit counters in ``clk_core``
     - 2,500
   * - GF arithmetic
     - ``mrtx_gf_multiplier``, ``mrtx_gf_inverse``
     - used by the decoder units
     -
   * - wrappers
     - ``mrtx_sram``, ``mrtx_clock_gate``, ``mrtx_synchronizer``, ``mrtx_reset_sync``
     - SRAM macro, latch clock gate, 2-flop synchronizer, reset synchronizer
     -

The total is about 37,000 cells before buffering. Synthesized alone at the slow corner for
12.66 ns, several units came out above their estimates:

- The receive path is about 10,800 cells against 7,100. Most of the difference is the release
  table (64 entries of SID, timestamp, flag and count) and the fix FIFO of the correction unit.
- The window tracker is about 10,100 cells at a window of 64 against 8,500, because each entry
  compares its own SID, holdoff and age.

The count of the whole block is given under `Transmit window size`_.


Main loops and latencies
------------------------

Transmit pick
~~~~~~~~~~~~~

Each pick depends on the one before, so the pick is a one-cycle loop. An eligible vector (sent,
pending, not expired) is registered every cycle, with the one-hot of the current pick already
masked out of the value loaded. The pick ANDs it with the live and not acknowledged bits, masks
it from the tail, finds the first set bit with a parallel prefix over TX_WINDOW bits, clears that
entry's pending bit and returns its slot. This is about 15 gate levels, 6 ns at the slow corner.

With no eligible entry the pick returns the oldest entry that is built, never sent and neither
acknowledged nor expired, else it asks for an idle DTU. Such entries form one run in slot order,
so the oldest is the one whose neighbour below is not in the run (or the tail entry). This is a
two-input gate per entry on registered flags, found in the pick cycle. The sent bit is set at the
end of that cycle, so picks in consecutive cycles never return one entry twice.

Acknowledged and expired entries are freed from the tail one a cycle, but no rule waits for that.
The pick reads the per-entry flags, and the search for retransmissions starts from the tail slot,
below which the freed entries lie. The RRC range check keeps tail - 1 in a register that a taken
word sets from its own SID (ACK s gives s, NACK s gives s - 1 unless s is already tail - 1), so a
word in the next cycle is checked against the new tail. Expiry moves the tail as well. The SID of
the first entry that has not expired is registered from the same per-entry run search, and a
word must also lie at or after that SID - 1. This compare runs beside the range compare and adds
one input to the gate that takes the word.

Acknowledge to pick
~~~~~~~~~~~~~~~~~~~

An RRC word at the port in cycle 0 reaches every pick from cycle 5 on:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - stage
   * - 1
     - port flop
   * - 2, 3
     - two Golay decoder stages, with the acceptance test against RRC_MAX_ERRORS
   * - 4
     - fan-out register across the window tracker
   * - 5
     - acknowledged and pending bits, read directly by the pick in cycle 5

A NACK and a pick of the same entry in one cycle leave it not pending, because the NACK refers
to the copy sent before. A NACK sets an entry pending only if its last pick was more than
RETX_HOLDOFF symbols ago, so that one loss costs one retransmission per loop. An entry that is
picked stays allocated until its read for the output ends, even if it is acknowledged or expires
meanwhile.

The decoder corrects up to 3 bit errors, but a destroyed word then decodes as a valid one in
about 57% of cases, and about 14% of those would retire live DTUs. RRC_MAX_ERRORS therefore
resets to 0, which accepts only error-free words. Software may allow correction on a clean line.

Framer request
~~~~~~~~~~~~~~

``pms_tx_req`` is a pulse, taken only while the registered ``pms_tx_ready`` is 1. Ready is 0 in
reset, while TX is disabled and while two requests are outstanding, so no request is lost around
a reset. The pick is made when the output is ready to start the DTU. The first byte of a DTU for
a request taken while the output is idle leaves within 8 cycles, and one queued request makes
back-to-back DTUs gapless.

Receive
~~~~~~~

Bytes are written to a free slot as they arrive, because the header is known only after
correction. Syndromes are complete with the last byte. The Berlekamp-Massey array takes 16
cycles, Chien and Forney take N cycles, and the corrections follow as byte writes through port 0.
Three codewords are in flight, one in each of these stages, so the decoder keeps up with one
byte a cycle down to N = 64, where Chien has no spare cycle. The done record of a codeword comes
within 2N + 48 cycles of its last byte (N + 22 cycles plus one for each fix as built, at most
N + 30). A slot can be released only after its last correction
write.

Release and slot reserve
~~~~~~~~~~~~~~~~~~~~~~~~

The release tracker finds the slot that holds the next SID, reads its count word and then its
data through SRAM port 1, and sends the bytes to the skid FIFO at the west edge. The path from
the macros to the FIFO is 0.8 mm and has a register stage at the macro and another near the
FIFO.

A decoded DTU other than the next SID is held only while fewer than 59 such DTUs are held,
counting one that is being read out. The next SID keeps its slot while it is read out, and the
SID after it can arrive meanwhile and be held as the new next SID. At most 60 DTUs other than the
next SID are then held, the 59 and the one being read out. One more slot is kept for the next SID
and three for arrival and decoding (60 + 1 + 3 = 64). An arriving DTU therefore always finds a
slot, and a retransmission of the next SID is never refused, whatever the far end's window.

Receive base
~~~~~~~~~~~~

The base is the next SID expected and a timestamp offset. It is unknown after a core reset, after
a re-enable and after a quiet period, and the first correct data DTU that arrives then sets it.
With that DTU's SID s, next SID becomes s - u, where u counts the uncorrectable codewords since
the last DTU that was kept (or since the reset or re-enable), at most 7. The count survives a
quiet forget, because a codeword lost just before the forget may be the DTU that comes before s.
Those codewords may have been DTUs sent just before s, so the first RRC word asks for them again
(NACK s - u, run u - 1). With u = 0 it is ACK s - 1. The
offset is set from the same DTU. Ages are signed, and a DTU accepted with a negative age lowers
the offset, so that a retransmission received first after a reset cannot make fresh DTUs look
too old. Setting the base also sets the splice-discard state, so the first DTU released after a
base always starts a packet.

The base is forgotten at the earliest at the (DELAY_BOUND + 2)th receive symbol pulse after the
last DTU kept or the last correct idle DTU that holds the base, and only while the release table
is empty and nothing is being read out. The two extra symbols cover a retransmission sent at an
age equal to the bound and one symbol of line delay. Idle DTUs hold the base, so a line that
carries no data keeps it. Once a data DTU has been discarded as a duplicate, idle DTUs stop
holding the base until a DTU is kept again. A far end that restarted alone sends SIDs behind our
next SID with idle DTUs between them, and would otherwise be locked out until its SIDs passed
the old next SID.

A forget clears the next SID and keeps the offset. Every DTU kept before the forget has reached
the bound by then, so the first data DTU after it is dropped if its age with the kept offset has
reached the bound, and cannot set a new base. The kept offset expires at the (DELAY_BOUND + 2)th
pulse after the forget if no base has been set, whatever idle DTUs arrive, so that a far end whose
timestamps have jumped back is not locked out. The quiet count is 7 bits wide and stops at 127.

Earlier revisions set next SID = s - 95, so that a DTU sent before s and still live in a far-end
window of 96 was accepted after the base. That rule held the first DTU for a whole delay bound
while SIDs that were never sent were skipped, and read SIDs beyond s + 32 as duplicates. With a
far-end window above the 60-DTU reserve the link settled into a cycle that it did not leave,
because each window arrived while the receiver still waited on the gap left by the one before
(`Protocol models`_). A load test of the receive path at a far-end window of 96 and N = 128
moved 24% of the line rate with s - 95 and all of it with s - u. The s - u base asks again only
for codewords that were really lost.

The s - u base has two costs. A DTU sent before s that never arrived, because it was on the line
during the reset, is acknowledged by the first RRC word and is not recovered, and a copy of it
that comes after the base is a duplicate. The guard against data delivered twice is also weaker.

After a receiver reset alone, or a re-enable of RX alone, the far end may still hold SIDs that
were released before. If u uncorrectable codewords come ahead of the first correct DTU, the
NACKed SIDs s - u to s - 1 can be sent again and released a second time, at most 7 DTUs. The
message model, which places the base a window back, delivered DTUs twice when RX_ENABLE was
cleared while the far end kept sending, so for that case we state up to a window of DTUs. A
receiver reset that comes with a retrain of the link also resets the far end and is not affected.

The transmit side frees expired entries without an acknowledgement, so an outage longer than the
delay bound can no longer leave stale SIDs to be compared. Together with the base rule this lets
data flow again after an outage without a reset.

RRC out
~~~~~~~

Once a receive symbol, while the base is known, the release tracker forms ACK of next SID - 1, or
NACK of the first missing SID with its run, Golay-encodes it and sends it through a three-stage
pipeline to the notch, 1.4 mm east of the release logic.

Enable, disable and the DTU size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Disabling a direction finishes the transfer in progress, then clears the window or the release
table and output FIFO, and sets the direction's idle bit in STATUS. DTU_SIZE is written only while
both idle bits are set. A size change therefore never leaves DTUs of the old size in either
buffer.


Memories
--------

At TX_WINDOW = 48 the block has seven macros, three for the TX queue and four for the reorder
buffer. Each is a ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.54 um) behind ``mrtx_sram``. Port 0 is read-write and port 1 is read-only, and both run on ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - buffer
     - port 0
     - port 1
   * - TX queue
     - framer writes, one word every 4 cycles
     - reads for the output
   * - reorder buffer
     - arriving words (one in 4 cycles), correction reads and masked byte writes (at most 16 a
       codeword)
     - release reads

The macro samples its inputs at the rising edge of cycle c and gives read data after the falling
edge in cycle c+1. The behavioural model gives them 3 ns after that edge and the Liberty 0.38 to 0.53 ns,
so we budget 3 ns. Every ``dout`` bit is captured by a flop at the rising edge that ends cycle
c+1. Read data are unknown at any other time and must not be used. Port 0 returns the old data
on a write, and port 1 must never read an address that port 0 writes in the same cycle.

``dout`` may drive only 27.6 fF. The plan places each capture flop within 50 um of its pin, by a
script ahead of global placement. The block's layout follows every ``dout`` bit of the TX queue
macros and of RX buffer macros 0 to 2 through its enable mux to the capture flop and places flop
and mux beside the pin, so that the clock tree builds their leaves there. RX buffer macro 3's
captures are left to the global placer, because with them as well global routing overflowed by
766 tracks where the receive array's channels cross (run R87). In the base layout 21 of that
macro's 64 capture flops lie more than 50 um from their pin, up to 149 um, and every other
capture flop lies within 22 um of its pin (run R87). In the 79 MHz revision ECO round 2 moves
those 21 beside their pins (under ECO plan).

The macros come with a typical Liberty view only. Sign-off applies a 10% derate to them, and
every SRAM timing figure in this document is an estimate. The Liberty also sets a 40 ps slew
limit on the address and mask pins, which no cell of the library meets. The layout flow reads a
copy of the view without that limit, and the constraints hold the whole design to a 0.75 ns
transition instead.

In ``shift`` mode ``scan_mode`` holds every chip select inactive.


Clocks, modes and resets
------------------------

``clk_core`` runs every unit except the clk_reg side of the register bridge. The bridge is the
only unit with two clock domains. Each control bit that crosses it goes through a two-flop
synchronizer, and the held address, write data and read data are qualified by those bits.

Both clock trees are held to three targets, which the clock report of every final layout checks:

- Every register on a port path is clocked within 0.3 ns of the mean arrival at the registers,
  from which the port budgets count, at every corner (0.4 ns for ``clk_reg``). This is the
  sign-off's clock rule of 2% of the period or 300 ps, whichever is larger, without the wider
  allowance it gives to blocks with macros, because every port path starts or ends at a flop.
- Clock pins see a transition of at most 150 ps at the typical corner, as in sign-off.
- The mean insertion delay of each clock is at most 4.0 ns at ss. The chip balances its
  registers beside our ports to our mean arrival, so it must delay their clock by our insertion
  delay, and over that delay the launch and capture clocks of a port path share no cell or wire.
  The 5% early and late derates then cost each port path a tenth of the insertion delay at the
  chip level, and that loss must stay within the 0.4 ns of setup uncertainty in the port budgets.

The skew between registers and the spread of the SRAM clock pins are reported without a target.

In ``func`` mode ``scan_en`` and ``scan_mode`` are 0. In ``shift`` mode both are 1, every scan
flop takes its scan input, the SRAMs are deselected and the reset synchronizers are bypassed, so
the resets come straight from their pins.

Each reset is asserted asynchronously and released by a two-flop synchronizer in its own domain.
Control flops have an asynchronous reset. Datapath flops have none where their value is not used
before it is written. In the bridge only the handshake flags and the synchronizers are reset,
so a reset of one side can never change an access that the other side has already taken. The
minimum reset length (160 ns) and the outcome of each reset alone are given in the interface
note.


Scan and clock gating
---------------------

The block has full scan with ``sdfrtp`` and ``sdfxtp`` flops. There are eight chains on
``clk_core`` and one on ``clk_reg``, stitched by location after the first global placement. No
chain ends on the first stage of a synchronizer. The flow finds those stages by their register
name ``meta``, so the synchronizer wrappers must keep it. ``scan_en`` gets its own buffer tree.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind ``mrtx_clock_gate``, with the test
enable on ``scan_en``. There is one gate for each group of registers with a common enable:

- the Berlekamp-Massey array,
- Chien and Forney,
- the syndromes,
- the window entries, in groups of 16,
- the release entries,
- the configuration,
- the counters.

A gate whose registers have a reset value that matters is held open while ``rst_n`` is 0. In a
simulation that starts with the reset synchronizer output at 0 the reset has no falling edge, and
flops behind a closed gate would otherwise never take their reset value.


Floorplan
---------

Outline
~~~~~~~

The outline is an L. The PMS-TC framer and deframer of the modem sit in a notch at the northeast
corner, about a quarter of the bounding box. We size the L from a utilization of 46%, counted as
standard cells, taps and macros over the L core (not its bounding box) at the first placement.
The plan sized it for the planned window of 64 and eight macros:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - standard cells (36,000 instances, estimate)
     - 0.43 mm2
   * - well taps
     - 0.06 to 0.12 mm2
   * - eight macros, 8 x 683.1 x 416.54 um
     - 2.28 mm2
   * - sum
     - 2.77 to 2.83 mm2
   * - L core at 46%
     - 6.0 to 6.2 mm2
   * - bounding box, with the notch a quarter of it
     - about 8.1 mm2

That first floorplan was a core of 2.75 mm wide by 2.95 mm tall (8.11 mm2) with a notch of 1.37
by 1.47 mm (2.01 mm2), which leaves an L core of 6.10 mm2.

At TX_WINDOW = 48 the seven macros take 1.99 mm2. We derived the frozen outline from the
synthesized cell area (364,651 um2, grown by 12% for scan flops, port and repair buffers), the
seven macros and the taps (1.6% of the free row area), solved for 46% over the L, with the core's
aspect and the notch's shares of width and height kept from the first floorplan. That gave a die
of 2.58 mm by 2.77 mm with a notch of 1.29 by 1.38 mm, which leaves an L core of 5.34 mm2. These
figures were fixed at RTL freeze and are written into the floorplan settings as numbers, so that
no change of synthesis settings or tool version moves the outline. The generator only places the
macros, pins and blockages on them, and the floorplan check compares every layout with them. The
die is the bounding box.

The notch holds no rows, no grid and no wires. It carries a hard placement blockage and routing
obstructions on met1 to met5.

Macros
~~~~~~

In R0 a macro has the data pins of port 0 (``din0``, ``dout0``, ``wmask0``) on its south face,
the address and controls of port 0 on its west face, the data pins of port 1 (``dout1``) on its
north face and the address and controls of port 1 on its east face. Because every face carries
signal pins, each macro keeps at least 25 um from the core edge and the notch. Channels are at
least 60 um wide, and 100 um where the data pins of a read port and a write port face the same
channel, which leaves room for the capture flops and the input drivers of both.

- The four reorder-buffer macros form a 2 x 2 array in the northwest arm, rotated R90 so
  that port 0 data face east to the deframer pins and port 1 data face west to the release logic.
  The channel between the columns is faced by port 0 data on one side and port 1 data on the
  other, so it is 100 um. The channel between the rows carries only address and control pins and
  is 60 um. The array is 933 x 1426 um and may reach below the notch line. East of it a strip
  holds the RX input, syndromes and correction, and west of it the release tracker and RX output
  sit beside the TPS-TC receive pins.
- The TX queue macros form an array under the notch, R0, 25 um from the east edge, with
  port 1 facing north. At TX_WINDOW = 48 it holds three macros, two in the lower row and one
  above the eastern one, about 1426 um wide and 934 um tall. There are 60 um between the columns
  (controls only) and 100 um between the rows. The read-capture flops of the lower row sit in the
  channel between the rows, which the upper macro's port 0 data also face. The array reaches
  about 170 um west of the notch line. Between the array and the notch a strip of about 0.42 mm
  holds the window tracker, pick, Golay decoder and TX output, beside the framer and RRC pins.
- The southwest holds the TX framer and RS encoder at the west edge, the register block and scan
  logic at the south edge, and the Berlekamp-Massey array, Chien and Forney just south of the
  receive arm.

The floorplan generator places three to six TX queue macros from the same rules, filling the
eastern columns first, so that any legal window can be laid out. Rows in channels stay over 14 um wide so
that they get taps. Soft blockages go only at channel mouths, so that the placed capture flops
stay inside the channels and the placer does not crowd the mouths.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 50 10

   * - edge
     - ports
     - pins
   * - west, lower half
     - ``tps_tx_data[7:0]``, ``tps_tx_valid``, ``tps_tx_sop``, ``tps_tx_ready``
     - 11
   * - west, upper half
     - ``tps_rx_data[7:0]``, ``tps_rx_valid``, ``tps_rx_sop``, ``tps_rx_ready``
     - 11
   * - notch, south-facing
     - ``pms_tx_req``, ``pms_tx_ready``, ``pms_tx_sym``, ``pms_tx_data[7:0]``, ``pms_tx_valid``,
       ``pms_tx_sod``, ``rrc_rx_word[23:0]``, ``rrc_rx_valid``, ``rrc_tx_word[23:0]``,
       ``rrc_tx_valid``
     - 63
   * - notch, west-facing
     - ``pms_rx_data[7:0]``, ``pms_rx_valid``, ``pms_rx_sod``, ``pms_rx_sym``
     - 11
   * - south
     - ``reg_*`` (83), ``scan_*`` (20), and the clocks and resets in the centre (4)
     - 107

That is 203 pins. Every input and output is registered, and a port path is one flop and its
buffering. The exception is ``tps_rx_ready``, which drives the load enable of the ``tps_rx_*``
output registers and the read of the skid FIFO behind them in the cycle it is sampled.

The plan also placed each port register within 100 um of its pin and gave ``tps_rx_ready`` one
gate level. The layout keeps neither, and the port budgets are met without them (sign-off's
port budget check in R16 and R19). The global placer put the registers of ``tps_tx_valid``,
``tps_tx_ready`` and ``pms_tx_data[4]`` 1.3, 1.5 and 0.9 mm from their pins, behind three to six
buffers, and ``tps_rx_ready`` reaches the output unit's byte count through about ten gate levels
(2.2 ns at ss), because in the RTL the ready term also decides the skid buffer's pop, which
enters the byte count's add and subtract (``byte_pop`` in the receive output unit). The worst port
slack at ss is +3.31 ns at 76 MHz and +2.81 ns at 79 MHz, both on ``tps_rx_ready`` (runs R16 and
R17).


Power grid and IR drop
----------------------

The grid is on met4 (vertical) and met5 (horizontal) and is aligned to the straps of the chip.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - layer
     - width
     - pitch
     - offsets from the block origin (VDD, VSS)
   * - met4
     - 1.6 um
     - 55.2 um
     - 13.8 um, 41.4 um
   * - met5
     - 1.6 um
     - 54.4 um
     - 13.6 um, 40.8 um

The standard cell rows have met1 follow-pins. Over the macros only met5 runs, joined to their
met4 rings. Over an R90 macro the met4 ring bars on its short sides run parallel to met5, and no
strap position lands on both the VDD and the VSS bar. There the generator adds met5 straps on
the bars, found by querying the macro's power pins, and ties them to the met4 straps beside the
macro. Core met4 straps inside the 2 um row halo of an R90 macro are removed, because one ran
0.34 um beside the port 0 pins and left the router too little room to reach them. Every strap
stops 1 um short of the notch obstruction.

The block is fed where its straps reach the outer edges of the L (south, west, the north edge of
the arm and the east edge below the notch). Sign-off reads these points as the power sources.

We take 8 mW for each SRAM macro (56 mW for seven) and about 20 mW of logic, which is about
42 mA per rail at 1.8 V. The limit is 3% of the rail, 54 mV at 1.8 V (48 mV at the 1.60 V of the slow corner).
At this current the grid drop is far below the limit, so the check mainly guards against a
macro that is not connected. The macro power is an assumption and not a model figure, so the IR
result is an estimate.


Timing budgets
--------------

Register to register
~~~~~~~~~~~~~~~~~~~~

Setup is checked at ss, 1.60 V, 100 C with 5% OCV and 0.4 ns of uncertainty. A scan flop costs
about 0.6 ns from clock to Q and 0.2 ns of setup at that corner. What is left for logic and wire,
after the late derate, is:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - revision
     - derivation
     - logic and wire
   * - base, 76 MHz
     - (13.16 - 0.4 - 0.8) / 1.05
     - 11.39 ns
   * - ECO, 79 MHz
     - (12.66 - 0.4 - 0.8) / 1.05
     - 10.91 ns

The RTL is pipelined for 79 MHz, so the ECO needs only sizing and buffering. We aim for at most
9 ns of logic per stage, which leaves about 1.9 ns at 79 MHz for wire and clock skew. A full
adder or a mux4 takes about 1.2 ns at the slow corner. Long paths across the die get a register
stage at both ends:

- release data, 0.8 mm west,
- RRC out, 1.4 mm east,
- framer to TX queue, 1.5 mm east,
- configuration fan-out.

Hold is checked at the slow and the fast corner with 50 ps of uncertainty, and input minimum
delays are 0 ns.

Ports
~~~~~

Each port gets what the neighbour leaves of the period, less the uncertainty. That time covers
the path from the pin to the first flop, or from the last flop to the pin.

.. list-table::
   :header-rows: 1
   :widths: 26 18 28 14 14

   * - interface
     - external delay
     - derivation at 76 MHz
     - 76 MHz
     - 79 MHz
   * - TPS-TC, distant neighbour
     - 6.3 ns
     - 13.16 - 6.3 - 0.4
     - 6.46 ns
     - 5.96 ns
   * - PMS-TC framer, deframer, RRC
     - 4.7 ns
     - 13.16 - 4.7 - 0.4
     - 8.06 ns
     - 7.56 ns
   * - register port, on ``clk_reg``
     - 10 ns
     - 20 - 10 - 0.4
     - 9.6 ns
     - 9.6 ns

``tps_rx_ready`` has its logic inside its budget, 5.96 ns at 79 MHz: about ten gate levels and
2.2 ns at ss in the base layout, with +2.81 ns left at 79 MHz (run R17).

SRAM read
~~~~~~~~~

Read data leave the macro after the falling edge and are captured at the next rising edge, so
the path has half a period. We budget the model's 3 ns after the falling edge, and sign-off adds
its 10% macro derate. These figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - revision
     - half period
     - left with 3 ns and 0.4 ns uncertainty
     - left with the derated 3.3 ns
   * - base, 76 MHz
     - 6.58 ns
     - 3.18 ns
     - 2.88 ns
   * - ECO, 79 MHz
     - 6.33 ns
     - 2.93 ns
     - 2.63 ns

The margin covers the ``dout`` wire and the setup of the capture flop. Sign-off times the read
with the Liberty's read arc (0.40 ns, 0.44 ns derated), not the model's 3 ns; no check of
sign-off uses the 3 ns figure, and the columns above are the budget's hand calculation. The read
report (``make read-report``) and ECO round 2 compute it for every read, with the derated 3.3 ns
in place of the arc. Part of the 2.63 ns goes to the clock: a macro clock pin that arrives after
its capture flops' takes that time from the read. The block's read clock pins therefore hang on
their capture flops' branch, as in the derivative (SRAM clock pins, under Derivative with the
planned window). On the flow's extraction the base keeps 1.894 ns at worst at 76 MHz (RX buffer
macro 3, ``dout0[31]``, 149 um from its pin), and every read of the 79 MHz revision keeps 1.676 ns
or more after round 2, all within 50 um of their pins; on sign-off's extraction the ECO
revision's worst read keeps 1.600 ns (RX buffer macro 2, ``dout1[19]``) and 352 of its 352 reads
keep 1.5 ns (run R87). ``make read-report-eco`` holds the revision's worst read on sign-off's
extraction to at least 1.02 ns and 273 of its reads to 1.5 ns, the figures of release 1.8.


Transmit window size
--------------------

The top has one sizing parameter, ``TX_WINDOW`` (48, 64, 80 or 96), with TX_WINDOW/16 TX queue
macros. The receive side stays at 64 DTUs and four macros. Throughput does not depend on it.

We synthesized first at 64 and set ``TX_WINDOW`` to the value whose synthesized instance count
(every cell and macro in the netlist) comes nearest 36,000, taking 64 on a tie.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - TX_WINDOW
     - instances
     - macros
   * - 64
     - 40,206
     - 8
   * - 48
     - 36,922
     - 7

The block therefore has a window of 48, three TX queue macros and seven macros in all. A step of
16 moves about 3,300 to 4,700 instances, one of them a macro. The frozen RTL counts 37,179 at 48
and 40,821 at 64 (runs record R00), so the choice stands.


RTL freeze
----------

The RTL is frozen at TX_WINDOW = 48 with 37,179 synthesized instances (37,172 cells and seven
macros). The outline that 46% utilization over the L core gives is fixed with it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die (bounding box)
     - 2583.82 x 2771.68 um, die_area_um2 = 7,161,522
   * - core (bounding box)
     - 2572.78 x 2760.80 um, 5.52 um inside the die in x and 5.44 um in y
   * - notch (northeast)
     - 1287.08 x 1381.76 um, 24.8% of the core bounding box
   * - L-shaped core
     - 5.339 mm2
   * - utilization at the first placement
     - 46.97% over the L core (standard cells, taps and macros)

Later RTL changes need a reason from a report, a review or a failing test.


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - target
     - value
     - checked by
   * - setup, base
     - 13.16 ns (76 MHz) at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty
     - sign-off, base revision
   * - setup, ECO
     - 12.66 ns (79 MHz), other targets unchanged
     - sign-off, ECO revision
   * - hold
     - slow and fast corners, 50 ps uncertainty
     - sign-off
   * - register-port clock
     - 20 ns (50 MHz)
     - sign-off
   * - scan shift
     - 40 ns (25 MHz), both clocks
     - sign-off, ``shift`` mode
   * - port budgets
     - TPS-TC 6.3 ns, PMS-TC and RRC 4.7 ns, register port 10 ns of 20 ns
     - sign-off
   * - throughput
     - one byte a cycle each way (1000 bytes per 1000 cycles)
     - testbench, workload run
   * - size
     - TX_WINDOW whose instance count is nearest 36,000 (48, about 38,500 instances, seven macros)
     - runs record of the first synthesis
   * - utilization
     - 46% over the L core at the first placement
     - floorplan check
   * - static IR drop
     - 3% per rail, 8 mW per SRAM macro
     - sign-off grid and IR
   * - layers
     - signals on met1 to met4, grid on met4 and met5
     - sign-off routing, floorplan check
   * - ECO
     - at most 4% of instances added or changed over all rounds
     - ECO round count against the base total

The measured results stand in the runs table and in the README.


Verification plan
-----------------

The specification, a Python reference model and two protocol models come before the RTL.

- The reference model (``model/mrtx_model.py``) covers the codes, DTU building, the transmit
  window and the release rules. It writes the test vectors in ``tests/cases/``.
- Two Murphi models are checked with ``make model``, outside CI. One holds the messages
  (transmit window, lossy channel, reorder buffer and RRC) at the smallest size where requests
  collide. The other steps the window tracker's update pipeline cycle by cycle. Each runs in
  under five minutes. Their findings, and what each leaves out, are given under
  `Protocol models`_.
- The self-checking testbench is written from the interface note alone, independently of the
  RTL, and checks the block against the model's vectors.

The testbench has twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - covers
   * - workload
     - sustained traffic both ways at N = 128, throughput and the activity for power
   * - rs_errors
     - 0 to 8 byte errors, 9 and more, corrupted headers, N = 64 and 128
   * - golay
     - RRC words with 0 to 4 bit errors at RRC_MAX_ERRORS 0 and 3, lost and repeated words, SIDs
       outside the window
   * - retransmit
     - NACK runs, holdoff, acknowledgement between pick and read, no double pick, expiry, an ACK
       of the tail while it is sent at a full window, a NACK of an entry that wrapped below a
       tail being sent, a NACK that meets its pick in the first cycle, at every slot; then the
       full-window case: the edges of the applied range (ACK and NACK tail - 1, NACK head, words
       at head + 1 and tail - 2) at a full window, with the head in every slot in turn; then, at
       N = 64, the tail just after it moves: a NACK below the new tail 1 to 43 cycles after a
       large ACK, and the next built DTU after an ACK or an expiry that retires unsent ones
   * - reorder
     - lost DTUs, skip, drop, splice discard, slot reserve with far-end windows of 64 and 96
       and with the next SID held while the DTU before it is read out, duplicates
   * - packets
     - packets across DTU boundaries at N = 64 and 128, a short packet then silence, back-pressure
       on both TPS-TC ports, RRC words through a release stalled past the delay bound
   * - registers
     - every register, reset values, unmapped words, write rules, counters
   * - reset_core
     - core reset alone in mid-traffic, an access on each port in the first cycle after it, the
       reset in each cycle of a register access
   * - reset_reg
     - register-port reset alone, the same way
   * - reset_both
     - both resets at the minimum length from a random start state, then traffic
   * - restart
     - far-end restart with and without a local reset, an outage longer than the delay bound, a
       retransmission received first after a reset
   * - resize
     - DTU size change with DTUs waiting in both buffers

The full-window case was added in release 1.3 and runs in the retransmit run after that run's
earlier steps, which are unchanged, because the sign-off takes at most twelve runs. It measures
the window (48 in the block, 64 in the derivative), fills it with one DTU a packet and holds it
full with no acknowledgement until the head's last pick is more than RETX_HOLDOFF symbols old.
Each step then sends ACK tail - 1, an ACK and a NACK of head + 1 and of tail - 2, and NACK
tail - 1 with a run of 1, and checks the outcomes that the interface note gives under RRC input:
the tail is sent again once, the head is not, the next pick is an idle DTU, no TPS-TC byte moves
and the discard counter adds exactly 4. An ACK of the tail then lets the next DTU in as the head,
in the next slot. Before the tail comes within 8 symbols of the delay bound of 63, NACK head
must acknowledge every other entry and send the head again once, and the window fills again.
The case ends when the head has stood in every slot, and the run ends with the normal drain. In
run R38 it took 51 steps and 4 fillings at 48 and 71 steps and 8 fillings at 64, and made the
retransmit run 65,600 and 122,200 cycles longer (283,459 and 383,300 cycles in all). The run's
watchdog of 400,000 cycles is extended by 200,000 for it.

The tail case follows, also in the retransmit run. After a resize to N = 64 and a drain it sends
every RRC word itself, at a delay bound of 63 and a holdoff of 0:

- 46 DTUs are built with the framer silent and sent once, and two symbols later ACK t + 41 is
  followed d cycles later by NACK t + 40 with a run of 3, for d = 1, 2, 3, 4, 5, 8, 13, 20, 30,
  41, 42 and 43. The NACK lies below tail - 1, so the discard counter adds 1, no DTU is sent
  again and all six requests that follow get idle DTUs.
- 12 DTUs are built and 1 to 4 of them sent, and an ACK then retires the next 5 to 8, which were
  never sent. One request taken 5 to 15 cycles after the ACK must get the next built DTU.
- At a delay bound of 1, one DTU is sent and one to three more are built unsent in one symbol,
  and one more in the next. A request taken 3 to 10 cycles after the pulse at which the older
  ones expire must get the young one.

The watchdog is extended by another 200,000 cycles for this case.

The workload run prints ``FIGURE tx_bytes_per_kcycle`` and ``FIGURE rx_bytes_per_kcycle``, and
both must be at least 1000. Each figure is 1000 times 32 DTU lengths divided by the cycles
between the ends of DTU k and DTU k+32 in steady state, with the framer asking and the deframer
sending back to back. On transmit only full data DTUs sent for the first time count. On receive
only DTUs delivered completely at the TPS-TC and compared count. Any idle DTU or discard in the
measured interval fails the run, so that the figures cannot be met without user data.

Besides the testbench, a four-state simulation checks that no control output is unknown after
both resets, and a scan simulation shifts through every chain. CI runs the lock, design and
bench checks of sign-off (mutants from the first landing whose testbench passes, coverage from
RTL freeze on), the flow through global placement with the early sign-off and the floorplan
check, and an equivalence proof of the last netlist of that flow against the RTL, with both
clocks running and ``scan_en`` and ``scan_mode`` held at 0. A copy of the netlist with one gate
changed must fail that proof. The full sign-off runs outside CI. The tools that run each step are
listed in ``tools/README.rst``.

Protocol models
~~~~~~~~~~~~~~~

The message model (``model/rtx_messages.m``) holds the transmit window, a lossy channel in both
directions, the reorder buffer and the RRC. The pipeline model (``model/window_pipeline.m``)
steps the window tracker's RRC apply, eligible register and pick cycle by cycle. ``make model``
checks the two defaults with two threads. Each variant below is the same file with one constant
changed, run by hand. The variants were run before the base moved to s - u. The first row is the
message model at its final rules (s - u base, u counted from the last kept DTU over a forget,
idle DTUs holding the base, corrupted codewords as messages), which had to be cut from 5 DTUs to
4 to stay under five minutes; the 5-DTU run was stopped at 10 minutes and 44.8 M states with no
error, which is not a pass.

.. list-table::
   :header-rows: 1
   :widths: 46 30 12 12

   * - model and configuration
     - result
     - states
     - time
   * - message model, final rules: 16 SIDs from 13, window 3, 4 DTUs, bound 2, holdoff 1,
       reserve 1, at most 2 lost codewords counted, TX disable and retrain
     - no error, liveness proved, all covers reached
     - 11.40 M
     - 265 s
   * - message model, final rules with at most 1 lost codeword counted
     - live DTU retired without being received (the cap of u, seen at its scaled size)
     - small
     - 1 s
   * - message model, the earlier rules: base a window back, 5 DTUs
     - no error, liveness proved, both covers reached
     - 9.35 M
     - 172 s
   * - pipeline model, default: 6 SIDs, window 3, bound 2, holdoff 1, 2 reads, any RRC word
     - no error, cover reached
     - 0.61 M
     - 50 s
   * - pipeline, pick not masked out of the eligible register (MASK_PICK off)
     - entry picked twice without a new NACK
     - 68 k
     - 2 s
   * - pipeline, pick uses only the eligible register (PICK_READS_LIVE off)
     - acknowledged or expired entry picked
     - 37 k
     - 1 s
   * - pipeline, NACK wins over a pick in the same cycle (PICK_BEATS_NACK off)
     - entry resent within the holdoff
     - 262 k
     - 16 s
   * - pipeline, allocation ignores reads in progress (ALLOC_CHECKS_READ off)
     - picked slot refilled before its read ends
     - 15 k
     - 1 s
   * - message, base forgotten after DELAY_BOUND quiet symbols
     - DTU released twice or out of order
     - 2.06 M
     - 17 s
   * - message, base does not set the splice-discard state
     - packet continued after a gap
     - 1.22 M
     - 9 s
   * - message, receiver restarted alone
     - DTU released twice or out of order
     - 4.20 M
     - 38 s
   * - message, transmitter restarted alone
     - two DTUs with one SID in the release table
     - 46 k
     - 1 s
   * - message, idle DTUs hold the base
     - no error
     - 9.67 M
     - 206 s
   * - message, DTUs may expire unsent
     - no error
     - 9.36 M
     - 179 s
   * - message, the TPS-TC may stall a release (earlier build of the file, one thread)
     - no error
     - 27.7 M
     - 832 s

The message model checks that no DTU is released twice or out of order, that no packet continues
after a gap, that the release table never holds two DTUs under one SID, that an ACK retires a
live DTU only if the receiver kept it or skipped its SID, that no DTU is acknowledged before it
was sent, and the slot reserve. It also proves that from every state all DTUs can be resolved.
The pipeline model checks that no acknowledged or expired entry is picked, that a retransmission
is picked only with its pending bit, that no retransmission falls within the holdoff, and that no
slot is allocated while its read is in progress.

Each counterexample and what we did about it:

1. Base forgotten too early. DTUs 0 and 1 are sent and 1 is lost. The receiver keeps 2, skips 1
   when 2 reaches the bound and releases 2. The transmitter resends 1 at an age equal to the
   bound. The receiver has kept nothing for a delay bound and its table is empty, so it forgets
   the base, and the late copy of 1 sets a new base and is released after 2. The base is now
   forgotten only after DELAY_BOUND + 2 symbols with nothing kept, and only with an empty table.
2. First release after a base continues a packet. After a retrain the first DTUs of the new run
   are lost or discarded by the reserve, and a later DTU without a packet start sets the base and
   is released. The TPS-TC joins it to the partial packet it last received. Setting the base now
   sets the splice-discard state.
3. Receiver restarted alone. A DTU released before the restart is sent again, because its ACK was
   lost or the new base NACKs it, and is released a second time. A re-enable of RX is the same
   case. We kept the behaviour and state its bound under `Receive base`_.
4. Transmitter restarted alone. New SIDs from 0 meet old DTUs still held in the far release
   table. A transmitter restarts only with a retrain of the link, which resets both ends, so
   nothing was changed.
5. Pick pipeline. Each of the four pipeline rules of the window tracker, switched off, gives a
   short trace. Without the mask, picks in two consecutive cycles both return a NACKed entry
   (review R10). Without the direct live bits, an entry that expires at a symbol, or is
   acknowledged at edge 5, is picked from the stale eligible register (R11). If a NACK wins over
   a pick in the same cycle, the entry is sent again two cycles later, within the holdoff (R9).
   Without the read check, an entry picked in the cycle it expires has its slot refilled while
   its read is in progress (R8), so expiry as well as an ACK must wait for the read. The holdoff
   test takes the last-send time of the apply cycle (cycle 4), so that a pick in cycle 3 is seen
   and a pick in cycle 4 is covered by the pick-beats-NACK rule.

The reference model also runs a link simulation at DTU level. On an error-free line (N = 128, 24
requests a symbol, load 0.5, bound 16, holdoff 4, one symbol of line and RRC delay, a second burst
of 60 symbols after 40 idle symbols) the base at s - 95 fell into the lossy cycle described
under `Receive base`_ whenever the far-end window exceeded the reserve:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - far-end window
     - delivered / built, base at s - 95
     - delivered / built, base at s
   * - 48
     - 480 / 514
     -
   * - 60
     - 577 / 625
     -
   * - 64
     - 149 / 256
     - 1176 / 1196
   * - 96
     - 149 / 384
     - 1187 / 1211

The first burst after start-up lost as much (148 of 256 at a window of 64). The load test of the
receive path alone (N = 128) then compared the RTL before and after the change to s - u, counting
DTUs built by the far end in 1920 DTU times:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - far-end window
     - base at s - 95
     - base at s - u
   * - 64
     - 1654
     - 1706
   * - 96
     - 467
     - 1920

Neither the link simulation nor the load test is part of the repository.

With 8 SIDs the message model reaches SID reuse. Three more findings need it, and at full size
each needs the far-end window plus the SIDs sent during one hold time to come near 256. They are
hand estimates from the traces, not proofs at full size.

- A NACK of s - 95 fell inside [tail - 1, head] once the transmitter had run about 161 SIDs past
  s, and retired live DTUs that were never received. This needs an outage right after a base set
  by a late retransmission. With the s - u base the word points at most 7 SIDs back, which would
  need a run of about 249 SIDs, more than two far-end windows.
- Clearing and setting TX_ENABLE twice within a far-end hold time moves the SID counter by up to
  two windows, so a new DTU can meet an old one with the same SID at the far end. It is discarded
  there as a duplicate and later acknowledged. Software must therefore keep TX_ENABLE cleared for
  at least 2 x DELAY_BOUND + 2 symbols.
- A TPS-TC that holds ``tps_rx_ready`` at 0 for longer than about (256 - W) / W x
  (DELAY_BOUND + 1) symbols, with W the far-end window, lets the far transmitter's SIDs wrap past
  DTUs held in the reorder buffer, with the same effect. The receiver cannot prevent this alone.

What each model leaves out:

- The message model has no SID reuse at the default size (4 DTUs against 16 SIDs, although a run
  crosses the wrap), and corrupted codewords only as counted messages, no RRC bit errors, no timestamp wrap, no decoding slots and no byte timing within a
  symbol. It assumes that every DTU and RRC word is delivered or lost before the second symbol
  boundary after it was sent, that release decisions come before the next arrival or symbol, and
  that no DTU expires unsent unless a variant allows it.
- The variant runs above were made before the base moved to s - u, with the base a window back
  (the scaled form of s - 95) and no byte errors. Only the first row checks the final rules. The
  idle-after-duplicate rule and the splice-at-base rule were not rerun as variants at the final
  rules. More than 7 live DTUs corrupted before the first correct one after a base still lose a
  DTU without a count (the cap of u, shown at its scaled size with a cap of 1).
- Corrupted idle DTUs between the last kept DTU and a forget also count in u, so the new base
  can ask for SIDs that were released and have expired at the far end. Nothing is resent, and the
  receiver skips them once the first new DTU reaches the delay bound, one bound late.
- The pipeline model has one RRC word in flight at a time, no SRAM read (a read is a slot held
  from its pick until the read ends), no byte counts, no counters and no disable. Its RRC words
  are arbitrary, so stale and out-of-window words are covered.
- The reference model works at DTU level, without cycle timing, pipelines or the SRAM buffers.

Coverage
~~~~~~~~

In run R38, with the full-window case, the twelve runs reach 1347 of 1354 lines (99.48%) and 525
of 531 branches (98.87%) at both windows, the same items as in release 1.2: the new case runs on
the transmit side, all of which was reached before. The sign-off names the six branches below.
Of the seven lines it names rs_correct 165, rs_forney 93 and 94 and rx_release 267 and counts
three more; the runs' merged coverage data also shows rx_release 268 and 282 at zero, the
bodies of the last two branches. The reasons below come from reading the RTL; none was tried in
a simulation made for it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - why no run reaches it
   * - ``mrtx_reset_sync.sv:24``, ``scan_mode`` arm
     - ``scan_mode`` is a test input, held at 0 in every functional run. The scan shift check on
       the netlist drives it, outside the sign-off's coverage.
   * - ``mrtx_rs_correct.sv:164``, WRITE waits
     - The correction waits in WRITE only when a deframer word write takes the buffer's port 0 in
       the same cycle (the grant is the request without an input write). No run made the two meet
       in that cycle.
   * - ``mrtx_rs_correct.sv:165``, default state
     - Reached only from an unused state code; the register resets to IDLE and every arm loads a
       used code.
   * - ``mrtx_rs_forney.sv:93``, locator failure
     - Needs a Berlekamp-Massey register length above 8. The rs_errors run's codewords with 9 or
       more byte errors end with a length of 8 and fail on their root count instead, the usual
       outcome for random patterns.
   * - ``mrtx_rx_release.sv:267``, kept offset expires
     - Needs 2 x (DELAY_BOUND + 2) receive symbols with nothing kept: the first DELAY_BOUND + 2
       forget the base and keep the offset, the next expire the offset. The longest outage, in the
       restart run, is DELAY_BOUND + 4 symbols.
   * - ``mrtx_rx_release.sv:281``, new base with a kept offset and a negative age
     - Needs a correct data DTU, after a quiet forget, whose timestamp lies ahead of the kept
       offset. The runs bring the base back only with timestamps at or behind it.

Mutants
~~~~~~~

The sign-off's mutant check draws 30 mutants over all modules and 20 in control logic, and the
testbench must catch 85% and 70% of them. R16 (commit 858be34) caught 26 of 30 and 16 of 20. For
the eight survivors we added three scenarios to the retransmit run and one check to the packets
run, and left the RTL as it was. Each new test was first run in the simulator on a copy of the
RTL with its mutation made by hand, where it failed, and on the real RTL, where it passed. The
mutants check of a sign-off run limited to the design, bench, coverage and mutants checks, on
the bench with these tests and the draw of R16, then caught 27 of 30 and 19 of 20.

.. list-table::
   :header-rows: 1
   :widths: 6 18 26 50

   * - mutant
     - place
     - change
     - outcome
   * - 27
     - ``mrtx_tx_pick.sv:34``
     - Bit 35 of the first prefix level of the search below the tail is stuck at 1, so a pending
       entry in slots 36 to 47 that wrapped below the tail is not found and slot 0 is sent.
     - Caught by retransmit (seed 4). The tail stands at slot 41 and is sent again, and while it
       is sent a NACK asks for the entry in slot 38. The request queued behind the tail must get
       that entry. The mutant sent an acknowledged DTU instead.
   * - 95
     - ``mrtx_tx_window.sv:408``
     - The slot held for the read is never loaded, so a picked tail that is acknowledged is freed
       while it is still read.
     - Caught by retransmit (seed 4). At a full window the tail is sent again and acknowledged
       while it is sent, and no TPS-TC byte may move before its last byte. The mutant took 93.
   * - 101
     - ``mrtx_tx_window.sv:70``
     - The send-time write of entry 17 takes the inverted pick flag, so a pick made in the first
       cycle its NACK is seen keeps the entry's old send time.
     - Caught by retransmit (seed 4). At every slot a NACK meets its pick in the first cycle,
       and a second NACK within the holdoff must not send the DTU again. The mutant sent it.
   * - 104
     - ``mrtx_rx_release.sv:207``
     - The base may be forgotten while a DTU is being read out.
     - Caught by packets (seed 6). While a release is stalled past DELAY_BOUND + 2 symbols, an
       RRC word must come in every symbol. The mutant left out two.
   * - 7
     - ``mrtx_tx_window.sv:248``
     - Bit 6 of entry 25's SID difference is stuck at 0 in the NACK run test.
     - Cannot change an output at TX_WINDOW = 48, because a word is applied only with its SID
       in [tail - 1, head], so a live SID is at most 48 past it and the difference never reaches
       64, which only a window of 64 entries can. The full-window case of release 1.3 sends
       NACK tail - 1 at a full window of 48 with the head in every slot, and a copy of the RTL
       with this mutation made by hand passed it (run R38), as the argument says.
   * - 16
     - ``mrtx_clock_gate.sv:9``, gate of release entry 37
     - The gate's clock is inverted, so the entry's SID, timestamp, flag and count load at the
       falling edge instead of the next rising edge.
     - Cannot change an output, because the SID search and the age scan ignore an entry whose
       valid bit is 0, and that bit, on the free-running clock, rises only at the next rising
       edge, so nothing reads the fields in the half cycle in which they change early.
   * - 18
     - ``mrtx_rs_forney.sv:61``
     - The decoder abort, which is the receive side stopping after RX_ENABLE is cleared and not
       an error limit, no longer masks the end of a Chien scan.
     - Cannot change an output, because the end of a scan that the mask would remove falls in a
       cycle where the abort, held for at least eight cycles, takes priority over it in the fix
       count, the bank select and the emitter, and it only gives the Chien clock gate one more
       edge that loads nothing used before the next codeword.
   * - 103
     - ``mrtx_rx_input.sv:137``
     - Deframer bytes are taken while the receive side is stopped.
     - Cannot change an output, because such a byte reaches only registers that the stop holds
       cleared (byte count, slot allocation, header and fix pointers, the decoder through its
       abort) or that the next start byte rewrites, and its one possible word write goes to a
       free slot that is written again before it is read.

For the last four we also ran the real RTL and each mutant side by side in the simulator over
the twelve runs, comparing every output in every cycle, and found no difference. Entry 37 was
written in the reorder run. A further run that cleared RX_ENABLE at every offset from a
codeword start reached the condition of mutant 18 four times over five seeds, and that of 103 a
few hundred times, also without a difference. Neither setup is part of the repository.

From release 1.4 on, the block's draw has a fifth survivor. The derivative's SRAM clock gating
added code to ``mrtx_sram.sv`` under a define that the block does not set, so the block's
elaboration and synthesized netlist are unchanged (the same bytes as in release 1.3), but source
positions in that file moved. Since then the sign-off's mutant table gives mutant 8, which it
had proved equivalent in every run up to R39, as survived. With one equivalent fewer the draw
ends at mutant 32, so mutant 33 (caught in R39) is no longer drawn, and the block catches 26 of
30 general mutants (86.7%) where it caught 27 of 30; the control draw is unchanged at 19 of 20
(R45). The same check on release 1.3's commit, with the same sign-off command on the same
machine, proved mutant 8 equivalent again (R46), so the change follows the text of
``mrtx_sram.sv``; what it changes inside the command's proof was not traced. The design and the
draw stay as they are, and the locked testbench cannot catch a mutant that changes no output.

.. list-table::
   :header-rows: 1
   :widths: 6 18 26 50

   * - mutant
     - place
     - change
     - outcome
   * - 8
     - ``mrtx_rx_output.sv:160``
     - Bit 2 of the word FIFO's fill count is stuck at 0 in the empty test of
       ``output_empty``, so a full FIFO of four words reads as empty there.
     - Cannot change an output (a reading of the RTL, not a proof run here). The count reaches
       4 only from 3 with a word arriving and none popped, which needs ``unpack_valid`` set, and
       it stays at 4 only while nothing is popped, which again needs ``unpack_valid``, or with a
       word arriving into a full FIFO, which the release tracker's one credit per entry
       excludes. So ``unpack_valid`` is 1 whenever the count is 4, and ``output_empty`` is then
       0 through its ``!unpack_valid`` term with or without the mutation. The sign-off proved
       the same mutation equivalent on the same elaboration in R16 to R39.

The derivative's draw
^^^^^^^^^^^^^^^^^^^^^

The sign-off draws the derivative's mutants from its own elaboration at a window of 64, so their
numbers differ from the block's. Runs R30, R32 and R35 drew the same set (their mutant tables
agree in number, draw and change) and caught 27 of 30 general and 19 of 20 control mutants, as
R29 did, with four equivalent (1, 4, 8, 28) and one set aside
(104, the scan bypass of a macro's read enable). The four survivors were the block's four, in
the same places. Release 1.3 added the full-window case to the retransmit run. Run R38, a
sign-off limited to the design, bench, coverage and mutants checks, drew the same set again (its
mutant table agrees with R35's in number, draw and change; only mutant 26's verdict differs) and
caught 28 of 30 general (93.3%) and 19 of 20 control (95%) mutants. Survivor 26 is caught; the
three left are the block's receive-side survivors.

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 50

   * - derivative
     - block
     - place
     - at a window of 64
   * - 16
     - 16
     - ``mrtx_clock_gate.sv:9``, gate of release entry 37
     - Cannot change an output. The argument above holds unchanged: the release table, its gates
       and its valid bits are in the receive side, which takes no part of ``TX_WINDOW``.
   * - 19
     - 18
     - ``mrtx_rs_forney.sv:61``
     - Cannot change an output, as above: the decoder, its abort and the fix count are in the
       receive side, which does not depend on the window.
   * - 102
     - 103
     - ``mrtx_rx_input.sv:137``
     - Cannot change an output, as above: the deframer input, its stop and the slots it writes are
       in the receive side, which does not depend on the window.
   * - 26
     - 7
     - ``mrtx_tx_window.sv:248``, entry 25
     - **Can change an output; caught from release 1.3.** A word is applied with its SID in
       [tail - 1, head], and with all 64 entries live the head is tail + 63, so the head's
       difference from a word at tail - 1 is 64, which the mutant reads as 0. A NACK word with
       SID tail - 1, which the window takes (a late copy of a word that the far end sent before
       the tail was acknowledged), then also requests the head entry, and the head DTU is sent
       again if it was sent longer ago than the holdoff. The testbench of release 1.2 sent no
       such word at a full window of 64. Caught by retransmit (seed 4) in its full-window case:
       with the head in slot 25 of a full window of 64, NACK tail - 1 with a run of 1 sent the
       head DTU again where an idle DTU was due. This was seen first on a copy of the RTL with
       the mutation made by hand, and then in the mutants check (run R38).

Release 1.2 found this survivor's effect by reading the RTL against each mutant, without a
simulation, and listed it as open; release 1.3 closed it with the new case.

The gated RTL of the derivative (run R43, its whole sign-off) draws the same numbers for the
general mutants and catches 28 of 30 (93.3%) with the same survivors 16 and 19. The control draw
catches 17 of 20 (85%). Survivor 102 is the block's, as above. The other two are read here and
cannot change an output.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - mutant
     - place
     - reading
   * - 104
     - ``mrtx_sram.sv:23``, ``scan_mode`` stuck at 0 in ``csb1 | scan_mode`` of TX queue
       macro 3
     - Acts only in ``shift`` and capture, where it lets the chip select through. In ``func``
       ``scan_mode`` is 0, so the chip select and the enable are unchanged, and the testbench
       runs in ``func`` only. Release 1.3 set the same mutant aside for the same reason.
   * - 106
     - ``mrtx_sram.sv:60``, ``csb0_gated`` stuck at 0 in the enable of RX buffer macro 2
       port 0
     - Holds that port's gate open, so the macro gets the free clock of release 1.3. The
       macro's own chip select pin is unchanged, so every access, and every read datum,
       is the same. Only the power figure changes.

The 86 MHz grade has the derivative's RTL, defines and testbench, and its first layout's
sign-off (run R47) drew the same mutants with the same result: 28 of 30 general mutants (93.3%)
with survivors 16 and 19, and 17 of 20 control mutants (85%) with survivors 102, 104 and 106.
The readings above hold for it unchanged.

The mended RTL of release 1.9 moved the draws (run R78). The block catches 27 of 30 general
mutants (90%) and 18 of 20 control mutants (90%) with the tail case's expiry rounds (run R81).
Its survivors 7, 16 and 18 are the ones read above, and control survivor 102 is the deframer
input's ``port_valid && rx_run`` that was 103 before. Two mutants are new.

.. list-table::
   :header-rows: 1
   :widths: 6 22 72

   * - mutant
     - place
     - reading
   * - 32
     - ``mrtx_tx_window.sv:56``, bit 5 of ``a - b`` stuck at 1 in the expiry test
     - Caught by retransmit (seed 4). The difference can then never be 0, so an entry whose
       timestamp equals ``expire_limit`` expires one symbol late, and a pick between those two
       pulses can send a DTU past the bound. The tail case ends with rounds at a delay bound of
       1 that put such a DTU in every slot of the window, and two requests 128 to 160 cycles
       after its pulse must get the DTU built a symbol later and then an idle DTU.
   * - 109
     - ``mrtx_rx_input.sv:40``, ``port_valid`` never reset
     - Cannot change an output (a reading of the RTL). The register only feeds ``take``
       together with ``rx_run``, which the core reset clears and which rises only after
       RX_ENABLE is written, by when ``port_valid`` has been loaded from the port again.

The derivative's draw at a window of 64 catches 28 of 30 general mutants (93.3%) and 17 of 20
control mutants (85%) in run R80. Its survivors are mutants 16 and 19, and control mutants 101
(the deframer input), 103 (``scan_mode`` in the TX queue's chip select) and 105 (a gated RX
buffer enable), each as read above under its earlier number. Mutant 8 (the word FIFO's empty
test read above) was proved equivalent in R80 and survived in R78 on the same RTL, as in release
1.4. The 86 MHz grade draws the same mutants with the same result (R78).


ECO plan
--------

The base is closed at 76 MHz and its RTL, floorplan, pins, macro placement and clock tree are
frozen. For 79 MHz each ECO round is a script on the routed base database that resizes, buffers
and moves cells. Every round counts the instances it adds or changes against 4% of the base
total over all rounds, and its netlist is proved equivalent to the frozen RTL. The ECO revision
has its own sign-off configuration with the same limits, a [frozen] table and the 12.66 ns
period. The runs record names the round that reached 79 MHz.

The instance count of the 4% limit is taken against the frozen routed database's cells and
macros without taps, fill and decaps: 49,460 instances, so at most 1,978 may be added, removed,
resized or moved over all rounds. ``eco/count_changes.py`` compares the two final DEFs by
instance name, master and place, and the ECO configuration holds the sign-off's frozen figures
to the same bound.

A round changes a cell only where its reports call for it: a setup endpoint under 0.1 ns at the
slow corner and 12.66 ns (the spread we have seen between the flow's extraction and sign-off's),
a hold miss, or a slew, load or fanout violation. Hold and every electrical limit do not depend
on the period, and the base has 0.5 ns less for every path at 79 MHz (0.25 ns on the SRAM
reads, which have half a period). The base's worst setup slack of 2.9 ns at 76 MHz therefore
left 2.4 ns at 79 MHz, and round 1 found nothing to change. Round 1 is the round that reached
79 MHz.

Round 2 gives the SRAM reads of the 79 MHz revision their margin against the read budget, since
that revision's reads rest on a typical-only view. Its target is 1.5 ns against the derated
3.3 ns budget on every read, and every capture flop within 50 um of its ``dout`` pin. The clock
tree stays frozen: no clock cell is added, moved or resized, no sink changes its driver, and a
moved flop must keep the clock targets (150 ps clock pin slew at typical, port registers within
0.3 ns of the mean, a mean insertion delay of at most 4.0 ns at slow) and hold at slow and fast.

- A capture (enable mux and flop) moves beside its pin only where its leaf clock net keeps those
  targets. The move is judged first on placement estimates and then on each routed, filled pass.
- The buffers and inverter pairs that carried a shortened read net are taken out.
- Where the flop must stay, the mux alone moves to the pin and drives the route to the flop.
- Reads still under the target are repaired with the budgeted read in place of the macro's arc,
  so that setup repair sizes and buffers only their cells.
- Slew, load and fanout limits that the routed extraction shows broken are repaired on it, and
  those that only the extraction with the metal fill shows broken are repaired on that one.

Where a group's move would break a clock target, the round keeps the flops in place and moves
only the muxes. In the present base layout the tree's leaves already stand by the pins of the
placed captures, and the round moves all 21 far captures of RX buffer macro 3 in one pass (run
R87).


Derivative with the planned window
----------------------------------

``mallow_rtx_w64`` is the block at the window that the requirements first describe: 64 DTUs,
four TX queue macros and eight SRAM macros. It is built from the same RTL, testbench,
constraints and scripts and is closed directly at 79 MHz (12.66 ns), without an ECO. The
block and its two revisions stay as released.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - block
     - derivative
   * - window, TX queue macros, SRAMs
     - 48, 3, 7
     - 64, 4, 8
   * - selected by
     - the RTL default of ``TX_WINDOW``
     - the define ``MRTX_TX_WINDOW=64`` in its own design description
   * - core clock in synthesis and layout
     - 13.16 ns, 12.66 ns by ECO
     - 12.66 ns
   * - synthesized instances
     - 37,179 (37,172 cells, 7 macros)
     - 40,663 (40,655 cells, 8 macros)
   * - synthesized cell area
     - 364,651 um2
     - 399,956 um2
   * - instance ceiling of its limits
     - 72,000
     - 72,000
   * - flow variant, build folder, views
     - ``base`` and ``eco``, ``build/flow``, ``views/base`` and ``views/eco``
     - ``w64``, ``build/w64``, ``views/w64``

The instance count is the derivative's own synthesis at 12.66 ns. At 13.16 ns the same RTL
gave 40,821 (runs record R00), so the tighter clock costs nothing in size. Every number below is
derived from these figures by the same rules as the block's, and the derivative's settings hold
them as numbers.

Outline
~~~~~~~

The outline is derived as the block's was. The synthesized cell area grows by 12% for scan
flops, port and repair buffers, taps take 1.64% of the free row area (one 0.46 um tap every
28 um of row), and the L core is solved for 46% utilization. The core keeps the aspect of the
plan's first floorplan (2.75 by 2.95 mm) and the notch its shares of the core's width and height
(1.37 of 2.75 and 1.47 of 2.95). Width and notch width are rounded to whole 0.46 um sites and
heights to whole 2.72 um rows. The die extends 12 sites and 2 rows beyond the core on the
south and west edges and on the outer north and east edges. The notch runs from inside the
core to the die's northeast corner, so its two inner edges are both the core's and the die's
edge, as in the block.

``flow/outline.py`` carries out the derivation from the synthesized cell area and macro count,
and from the block's synthesis it gives the block's frozen outline exactly.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step
     - derivative
   * - standard cells, 399,956 um2 x 1.12
     - 447,951 um2
   * - eight macros, 8 x 683.1 x 416.54 um
     - 2,276,308 um2
   * - L core, (447,951 + 2,276,308 x (1 - 0.0164)) / (0.46 - 0.0164)
     - 6.057 mm2
   * - core bounding box, with the notch's shares of 0.498 and 0.498
     - 8.06 mm2
   * - core
     - 2740.68 x 2940.32 um (5958 sites by 1081 rows)
   * - notch inside the core
     - 1365.28 x 1466.08 um, 24.8% of the core bounding box
   * - die (bounding box)
     - 2751.72 x 2951.20 um, die_area_um2 = 8,120,876
   * - notch in the die, to the northeast corner
     - from (1380.92, 1479.68) um, 1370.80 x 1471.52 um
   * - L-shaped core
     - 6.057 mm2
   * - utilization by the derivation
     - 46.00% over the L core (standard cells, taps and macros)
   * - utilization at the first placement
     - 46.88% (run R29), with the port buffers and the scan twins of every flop

Macros and pins
~~~~~~~~~~~~~~~

The floorplan generator places the derivative's macros from the block's rules.

- The four reorder-buffer macros form the same 2 x 2 array at R90 (933 x 1442 um) in the
  northwest arm, its top under the 25 um keep-out, so that the array lines the notch's west edge.
  Its east edge stands 187 um west of the notch line, and that strip holds the RX input,
  syndromes and correction beside the deframer pins.
- The four TX queue macros form a 2 x 2 array at R0 under the notch, 25 um from the east edge,
  1426.46 x 934.04 um with 60 um between the columns and 100 um between the rows (the top
  edges sit 0.8 um above a 6.9 um grid line, which puts the lower row 27.32 um above the core's
  south edge). It reaches 86.5 um west of the notch line. Between the array and the notch a
  strip of 513 um holds the window tracker, pick, Golay decoder and TX output beside the framer
  and RRC pins.
- The southwest holds the TX framer, RS encoder, register block and the decoder, as in the block.

Every pin stands on the same edge and in the same order as in the block (203 pins), centred on
its edge as the generator centres the block's. The derivative is larger, so the pin coordinates
are its own, and it needs its own place on the chip. Its LEF abstract gives them.

Placement and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

Three things are designed in from the first placement. The block's layout has the first at six
of its seven macros and the third (Memories and SRAM read, above), and not the second.

- Read captures. Every ``dout`` bit is followed through its enable mux to the capture flop, and
  flop and mux are placed beside the pin ahead of global placement, so that every capture flop
  lies within 50 um of its pin. The registers that drive the macro inputs are placed beside their
  pins as in the block.
- Port registers. The register of each TPS-TC, PMS-TC, RRC and register-port pin is placed 20 um
  inside the outline across from its pin ahead of global placement.
- SRAM clock pins. A read has only the half period after the falling edge, so a macro clock
  pin that arrives after its capture flops' takes time from the read. After the tree is built, each
  read macro clock pin is moved onto the net above the leaf that clocks most of the port's
  capture flops, and one level higher at a time (at most eight) until its late arrival at ss, on
  placement estimates, is at least 400 ps ahead of the earliest of those flops. A pin that does
  not reach that lead goes back to the level where it arrived earliest, since a higher branch
  farther away can arrive later. The macro then shares the flops' branch down to that level.
  Its own ``clkbuf_4`` stays beside the pin, a ``clkbuf_8`` (``clkinv_4`` on an inverted net of
  the inverter tree) beside the branch's driver takes the wire, so that the branch takes only a
  pin load, and further ``clkbuf_8`` repeat the wire at least every 400 um. The port 0 clock
  pins of the TX queue, which only write, stay on their own buffer.

  The lead and the repeaters come from the sign-off extraction of the routed layouts. With 150
  ps, four levels and one buffer on the whole wire (run R29), one pin arrived 128 ps after its
  earliest capture flop at ss (run R32). Six levels on one buffer (run R33) brought that pin a
  1.4 mm wire with a 0.74 ns edge, whose delay the placement estimates had put 0.5 ns short.
  With repeaters no pin lost more than 0.23 ns of its estimated lead in the extraction, against
  0.53 ns on one buffer, and every pin leads by 0.36 ns or more at ss (run R34).
  ``make VARIANT=w64 read-clock-report`` times every read clock pin against its earliest capture
  flop, and the hold and setup paths at its port, at ss and at ff on the sign-off extraction.

The clock targets are the block's: 150 ps clock pin transition at typical, port registers
within 0.3 ns of the mean arrival and a mean insertion delay of at most 4.0 ns at ss.

Budgets at 79 MHz
~~~~~~~~~~~~~~~~~

- Register to register: (12.66 - 0.4 - 0.8) / 1.05 = 10.91 ns of logic and wire, as for the
  block's ECO revision. Paths whose clock branches part near the root lose up to about 0.35 ns
  more to the clock derates, which is why the cross-die paths have a register stage at both
  ends.
- Transmit pick: the search is built as in the block (registered eligible vector, mask from the
  tail, parallel prefix over the window, one-hot clear, with no index encoding inside the loop;
  see Transmit pick). Over 64 entries it is about 15 gate levels, about 6 ns at ss, inside the
  10.91 ns. The loop (eligible register, search, pending clear) must close in one cycle, so its
  worst slack at ss is reported for every layout.
- SRAM read: 12.66 / 2 - 3.3 - 0.4 = 2.63 ns remain after the derated 3.3 ns budget for the
  ``dout`` wire, the enable mux, the capture flop's setup and any lateness of the macro clock
  pin. The macro's 10% derate takes the place of the 5% cell derate and does not add to it. We
  hold every read of the derivative to the block's round 2 target: a slack of 1.5 ns with the
  budget in place of the macro's arc. These figures rest on the typical-only macro view and are
  estimates.
- Ports: 5.96 ns for the TPS-TC, 7.56 ns for the PMS-TC and RRC ports and 9.6 ns for the
  register port, as in the block's ECO revision.
- IR drop: eight macros at 8 mW (64 mW) and the logic, which the block's sign-off put at about
  58 mW at 76 MHz (114 mW in all with seven macros, run R25), scaled by cell area and clock to
  about 66 mW, take about 72 mA per rail at 1.8 V against the 3% limit of 54 mV. The block
  dropped 0.81% at 63 mA, so we expect about 0.9%. The macro power is assumed, so the figure
  is an estimate. The grid, its pitches and the feed
  points along the outer edges of the L follow the block's rules on the larger outline.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

The rules are the block's: every flop is swapped for its scan twin, eight chains on
``clk_core`` and one on ``clk_reg`` are stitched by location, and no chain ends on a
synchronizer's first stage. The derivative has 8,708 scan flops, 1,077 or 1,078 on each
``clk_core`` chain and 85 on the ``clk_reg`` chain. The window entries take four clock gates of
16 entries, one more than in the block, and the design has 90 clock gates in all.
SRAM clock gating
~~~~~~~~~~~~~~~~~

The macro's view charges 13.8 pJ on each rising and each falling edge of ``clk0`` and ``clk1``,
selected or not, so each port clock pin draws 2.18 mW at 79 MHz. That is 34.9 mW for the
sixteen pins, 27% of the derivative's 131.0 mW on the sign-off workload, while the ports are
selected in 0 to 19.6% of the cycles (4.9% on average, run R40). The derivative therefore gates
each port clock on its chip select. The block and its 79 MHz revision keep their free-running
port clocks. The view is typical-only and charges the same energy to a selected and an
unselected edge, which the macro's own circuit does not do, so these figures and the saving are
estimates of the sign-off model, not of silicon.

Gates and enables. Each port clock has its own ``sky130_fd_sc_hd__sdlclkp`` behind
``mrtx_clock_gate``, inside ``mrtx_sram``, sixteen in all. The chip select that the macro's pin
receives is ``csbp | scan_mode``. The gate of port p is enabled in a cycle in which that chip
select is asserted, and in the cycle after it, which a register ``accessedp`` marks. Both chip
selects are registers, set to 1 by the core reset and changed only at the rising edge. The
gate's latch is open while ``clk`` is low and closes at the rising edge, so the gate passes the
rising edge at which the macro samples an access, the falling edge after it, and the next
rising edge, at which the macro samples an inactive chip select unless a new access follows.

The extra edge is needed by the macro's control logic. It registers the chip select on the
rising edge and holds the word line and sense enable on while its clock is low. A clock that
stopped low after an access would leave them on until the next access. The extra edge lets the
macro deselect itself first, so that a stopped port is in the same state as an unselected
cycle of a free clock. It doubles the edges of an isolated access.

Read data. An access sampled at the rising edge that ends cycle c gives read data after the
falling edge in cycle c+1, and the capture flop, on the free clock, still takes them at the
rising edge that ends cycle c+1. That edge reaches the macro too, as the extra edge or as the
next access, so the outputs change after it exactly as they did with a free clock.

Scan. The gate's test enable is tied to 0. In ``shift`` and in capture ``scan_mode`` holds both
chip selects inactive, so no macro can make an access. The ``accessed`` registers are in the
chains like every other flop, and an edge that passes because one of them shifts a 1 only makes
the macro sample an inactive chip select.

Reset. The core reset sets both chip selects and both ``accessed`` registers to 1, so every
enable is known from the reset's assertion, and the port clocks run while it is asserted. Each
port therefore samples an inactive chip select before its clock first stops, also at power-up.
Assertion is asynchronous and can cut short an access in progress, as with a free clock. No
macro content is used after a core reset, because the TX queue and the RX buffer start empty.
The register-port reset alone touches neither the chip selects nor the gates.

Layout. Each gate stands beside its macro's clock pin from the first global placement and
takes the place of the clock buffer that each pin had beside it in release 1.3. Its clock input
is a sink of the register tree. The SRAM clock step then moves each read pin's gate onto the
branch above the leaf of its capture flops, as it moved the buffer, and measures the arrival at
the macro pin itself, after the gate. The rule that each read clock pin leads its earliest
capture flop by 400 ps on the placement estimates therefore includes the gate's delay, which is
0.29 to 0.34 ns at ss and 0.10 to 0.12 ns at ff (clock report of run R41). The write pins of
the TX queue stay where the tree builder put their gates, after the registers' mean arrival by
the gate's delay. The read budget above is unchanged, since the read clock pins keep their lead.

Setup and hold at the macro. A read pin arrives ahead of its capture flops and of the registers
that drive its inputs, which costs setup and adds hold at its input pins. A TX write pin
arrives after the registers by the gate's delay, which adds setup and costs hold. The flow
repairs hold, and sign-off checks both at ss and ff. The enable reaches the gate from two
registers through one gate level, so the gate's setup check has most of the period. Its hold
check is that of a register clocked before the chip-select register, since the gate's clock is
not later than theirs.

Elaboration. The gating is compiled only under the define ``MRTX_SRAM_CLOCK_GATE``, which the
derivative's design description sets, as it sets its window. Without it ``mrtx_sram`` connects
both port clocks to ``clk``, and its new reset input is unused. The block's synthesized netlist
is then the same bytes as in release 1.3 (md5 892e5f89). The derivative's port list, pins and
power intent do not change.

Every SRAM timing figure here rests on the macro's typical-only view, which sign-off reads at
ss and at ff alike with its 10% macro derate, and is an estimate.

Derivative's 86 MHz grade
-------------------------

``mallow_rtx_w64_86`` is the derivative at a faster speed grade: the same RTL, defines,
testbench, constraints, outline, pins, macro placement and power grid, closed at 86 MHz
(11.63 ns) instead of 79 MHz. It is a level of its own, and its targets are those of its locked
limits, which are the derivative's but for the period of ``clk_core`` in ``func``. The 79 MHz
derivative, the block and its ECO revision stay as they are. The 86 MHz grade is signed off at
11.63 ns only, and no figure of its layout stands for sign-off at 79 MHz.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - derivative, 79 MHz
     - 86 MHz grade
   * - sign-off configuration and level
     - ``signoff/mallow_rtx_w64.toml``, ``mallow_rtx_w64``
     - ``signoff/mallow_rtx_w64_86.toml``, ``mallow_rtx_w64_86``
   * - locked limits
     - ``signoff/mallow_rtx_w64.limits.toml``
     - ``signoff/mallow_rtx_w64_86.limits.toml`` (period 11.63 ns)
   * - design description
     - ``design_w64.json``
     - ``design_w64_86.json``: the same files and defines, 11.63 ns
   * - flow variant, settings, build folder
     - ``w64``, ``flow/w64.mk``, ``build/w64``
     - ``w64_86``, ``flow/w64_86.mk`` (includes ``flow/w64.mk``), ``build/w64_86``
   * - hand-off views, layout picture
     - ``views/w64``, ``doc/layout_w64.png``
     - ``views/w64_86``, ``doc/layout_w64_86.png``
   * - feed points of the grid
     - ``signoff/mallow_rtx_w64.sources.toml``
     - the same file, since outline and grid are the same

The grade owns the files of its own column, of which the limits are locked like every other
level's. The period stands in the locked limits, in the design description and in the grade's
settings, which set it after they include the derivative's. Sign-off times the layout at the
limits' period, so a layout made at another period shows there.

The grade shares the RTL, the constraints (which read the period from ``MRTX_CORE_PERIOD``)
and the scripts. We make no RTL change for it. A script may gain a step for the grade only
behind a setting that the grade's settings alone set, so that the block, its ECO revision and
the 79 MHz derivative keep their synthesized netlists, final DEFs, GDS, views and sign-off
results. The release run rebuilds all three and compares these bytes with release 1.4.

Budgets at 86 MHz
~~~~~~~~~~~~~~~~~

Corners, derates and uncertainties are the derivative's: setup at ss with 5% OCV and 0.4 ns of
uncertainty, hold at ss and ff with 0.05 ns, and the SRAM view's 10% derate at both corners.
The 79 MHz column is the derivative as laid out in release 1.4 (runs R29 and R43). On full-cycle
paths of ``clk_core`` the 86 MHz column takes the change of period, 1.03 ns, from each slack,
and on the SRAM reads, which have half a period, 0.515 ns. The register port does not change.

.. list-table::
   :header-rows: 1
   :widths: 26 30 22 22

   * - budget
     - derivation at 86 MHz
     - 79 MHz: budget, worst slack
     - 86 MHz: budget, slack expected
   * - register to register, logic and wire
     - (11.63 - 0.4 - 0.8) / 1.05
     - 10.91 ns, +1.42 ns
     - 9.93 ns, +0.39 ns
   * - transmit pick loop (eligible register, search, pending clear)
     - one cycle, as register to register
     - 10.91 ns, +1.92 ns
     - 9.93 ns, +0.89 ns
   * - TPS-TC ports
     - 11.63 - 6.3 - 0.4
     - 5.96 ns, +1.98 ns (``tps_rx_ready``)
     - 4.93 ns, +0.95 ns
   * - PMS-TC and RRC ports
     - 11.63 - 4.7 - 0.4
     - 7.56 ns
     - 6.53 ns
   * - register port, on ``clk_reg``
     - 20 - 10 - 0.4, unchanged
     - 9.6 ns
     - 9.6 ns
   * - between ``clk_core`` and ``clk_reg``
     - maximum delay of one core period
     - 12.66 ns
     - 11.63 ns
   * - SRAM read, after the derated 3.3 ns
     - 11.63 / 2 - 3.3 - 0.4
     - 2.63 ns, 2.10 ns left
     - 2.115 ns, about 1.59 ns left
   * - hold at ss and ff
     - 0.05 ns uncertainty, unchanged
     - +0.287 ns and +0.110 ns
     - repaired as in the derivative

- Register to register. The logic of each stage is unchanged, so a path that kept +1.42 ns at
  12.66 ns keeps about +0.39 ns. The worst, from the receive input's start-of-DTU register
  ``u_rx_input.port_sod`` to the slot allocation ``alloc_slot``, and the pick loop are the two
  that can bind. Sign-off's setup check at ss covers both. The read report (``make
  read-report``) also gives the loop's own slack for every layout.
- Ports. The port registers stand 20 um inside the outline across from their pins, as in the
  derivative, so a port path is the pin's wire, its buffer and the logic on the register's side.
  ``tps_rx_ready`` is the one port with logic inside its budget, about ten gate levels behind
  its input pin, and about +0.95 ns are expected of its 4.93 ns. The chip's TPS-TC and PMS-TC
  neighbours must keep the external delays of 6.3 ns and 4.7 ns at 11.63 ns.
- SRAM read. Read data leave the macro after the falling edge and are captured at the next
  rising edge. After the derated 3.3 ns budget in place of the macro's arc and the 0.4 ns
  uncertainty, 2.115 ns remain for the ``dout`` wire, the enable mux, the capture flop's setup
  and any lateness of the macro's clock pin. The target is the derivative's: every read keeps
  1.5 ns or more with the budget in place of the arc, as the read report computes it on the
  final layout's extraction. At 12.66 ns the worst read used 0.53 ns of its 2.63 ns (run R43),
  so about 1.59 ns are expected, 0.09 ns above the target. That is less than the 0.23 ns that
  the extraction took from the placement estimates of a read clock pin's lead in run R34, so
  the reads are judged on the routed layout, which the flow reaches in a few minutes, and not
  at placement. Sign-off itself times the read on the view's arc (0.44 ns derated) and leaves
  it several nanoseconds.
- Duty cycle. The read counts from the falling edge at the macro pin. The limits give
  ``clk_core`` a 50% waveform with 0.4 ns of setup uncertainty, which the read carries like
  every other path. A chip whose clock at our pin is further from 50% than that allows must say
  so, since every 1% costs the read 0.12 ns.
- Read clock lead. A read clock pin that arrives ahead of its capture flops adds that lead to
  the read. The clock step hangs each read pin on its capture flops' branch until it leads the
  earliest of them by ``SRAM_CLOCK_LEAD_NS`` on placement estimates (0.40 ns, as in the
  derivative). The grade needs every read pin ahead of its earliest capture flop at ss and ff
  (read clock report, on sign-off's extraction).
- Read data hold. The view has only a falling-edge arc to ``dout``, so sign-off's hold check
  cannot see read data change after the next rising edge at the macro. The kit's behavioural
  model makes them unknown 1 ns after that edge, a value that its own comment calls arbitrary.
  A read pin that leads its latest capture flop by L gives that flop L less of this hold, so
  we keep every read pin's lead over its latest capture flop under 1.0 ns at ss on the final
  extraction, and the read report lists the latest capture arrival beside the earliest. The
  ``dout`` wire and enable mux, about 0.3 ns at ss, are the margin. Read data hold gives the
  bound at both corners and the window that both speed grades keep.
- Setup and hold at the macro's input pins. The registers that drive a read macro's address,
  chip select and data arrive at the mean of the tree, so a read pin's lead takes the same
  time from the setup of those inputs and adds it to their hold. Those registers stand beside
  the pins, and with leads of up to 1 ns the setup keeps most of the period. The TX queue's
  write pins arrive after the registers by their gate's delay (0.29 to 0.34 ns at ss, 0.10 to
  0.12 ns at ff), which adds setup and costs hold. The flow repairs hold, and sign-off checks
  both at ss and ff. The read clock report gives setup and hold at each read pin's port at
  both corners.
- Clock gates. A read gate stands on the branch that the clock step chose, ahead of its
  capture flops by the pin's lead less its own delay, and its enable keeps the period less that
  lead. The TX write gates stand where the tree builder put them, at about the mean arrival, so
  their enables are ordinary register paths. Sign-off's setup and hold checks at ss and ff
  cover every gate's enable.
- Clock targets. The derivative's: 150 ps clock pin transition at typical, port registers within
  0.3 ns of the mean arrival at every corner, and a mean insertion delay of at most 4.0 ns at ss.
- Power. The sign-off figure holds 64 mW of the limits' allowance for the eight macros, which
  does not follow the clock, and 35.4 mW that does (run R43: 99.43 mW in all at 79 MHz). The
  workload counts its traffic in clock cycles, so each cycle switches as at 79 MHz, and the
  clock-driven share grows by 12.66 / 11.63 to 38.5 mW, about 102.5 mW in all. Sizing for the
  faster clock may add to that, and the target is 108 mW, which leaves about 5%.
- IR drop. About 57 mA per rail at 1.8 V against 55.2 mA at 79 MHz, and at most 60 mA at
  108 mW. The derivative dropped 0.60% on VDD and 0.54% on VSS (run R43), so about 0.62% is
  expected, against 3% per rail.
- Size. The grade is synthesized at 11.63 ns and placed in the derivative's outline. The first
  layout records its instances, cell area and utilization at the first placement, against the
  derivative's 40,663 instances and 46.88%.

All SRAM figures rest on the macro's typical-only view, which sign-off reads at ss and at ff
with its 10% macro derate, and are estimates.

How the grade is reached
~~~~~~~~~~~~~~~~~~~~~~~~

The first layout is the derivative's settings at 11.63 ns from synthesis on. It records the
worst path of each class at placement and after the tree, the read and read clock reports and
the congestion map. Each class is then fixed at its cause, in this order, and only with reasons
from the reports:

- synthesis at the grade's period (the first layout already has it);
- placement of the receive input's slot logic, which binds register to register;
- the read clock lead, where the read needs it, with setup and hold at the macro's input pins
  checked at ss and ff;
- timing repair settings chosen from the paths.

A read pin that no level of its capture branch brings to its lead has its capture flops clocked
later instead. The clock step puts a ``clkdlybuf4s15_1`` and a ``clkbuf_8`` in front of those
flops on each of their leaf nets, beside the leaf's driver, which gives the read about 0.5 ns
at ss while the buffer keeps the clock pins' edges fast. The paths that start at these flops
lose the same time, and their hold at the data input is repaired as any other. Only the grade's
settings turn this on (``SRAM_CAPTURE_DELAY_CELL``).

Integration
~~~~~~~~~~~

The grade has the derivative's outline, pins and grid, and its views carry the same cell name,
``mallow_rtx``, so a chip uses one grade or the other, never both. The chip balances the
registers beside our ports to the grade's own clock arrival, which the integration notes give
for each corner from its final layout, together with power and current per rail.

Read data hold
--------------

A read is sampled at the rising edge, its data leave the macro after the falling edge and the
capture flop takes them at the next rising edge. That edge also reaches the macro, as the next
access or, on a gated port, as the extra edge after an access (see SRAM clock gating), and the
macro's outputs change after it. The view has only a falling-edge arc to ``dout``, so sign-off's
hold check does not see this change, and the layout must keep it away from the capture flops
by construction. This section holds for the derivative and its 86 MHz grade. The block and its
ECO revision are reported against it but not held to it.

Hazard
~~~~~~

The kit's behavioural model makes ``dout`` unknown ``T_HOLD`` = 1 ns after the rising edge at
its clock pin. Its own comment calls the value arbitrary, and it has no corner. For one read,
with the pin's arrival taken as zero, the unknown value reaches the capture flop's data pin at
H + d, where H is the macro's hold after the rising edge and d the delay of the ``dout`` wire,
any repeater and the enable mux. The flop needs its data stable until its own arrival L (the
pin's lead over that flop) plus its hold time h. A read therefore holds while

    L < H + d - h.

A lead is positive where the pin arrives first. The lead that matters is the one over the
latest capture flop of the port, because a later flop is clocked further from the macro's edge.
The hazard is the same on a gated port. The gate passes the capture edge to the macro, as the
extra edge or as the next access, and the model makes ``dout`` unknown after every rising edge
whatever its chip select. Where the gate is closed at that edge, ``dout`` holds. In scan shift
the capture flops take their scan input, and the read data do not matter. The capture
flop's enable selects ``dout`` only in the cycle after a read, so only a read's own data can be
lost.

Bound
~~~~~

The bound B is the specification's limit on a read pin's lead over its latest capture flop at
each corner. It takes no credit for d or h, which are kept as the margin. The figures of d and
h are the least ``dout``-to-flop delay of any read and the largest library hold time of any
capture flop, from the read clock report on sign-off's extraction of release 1.5's layouts (run
R51). They are the same for the derivative and its grade within 3 ps, because every capture
flop stands beside its pin behind one mux.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - corner
     - H, the macro's hold
     - d, least read data delay
     - h, largest flop hold time
     - bound B, margin kept
   * - ss
     - 1.0 ns (the model)
     - 0.208 ns
     - -0.149 ns
     - 1.00 ns, 0.357 ns
   * - ff
     - 0.35 ns (assumed)
     - 0.056 ns
     - -0.038 ns
     - 0.35 ns, 0.094 ns

At ss the bound is the model's 1 ns, as strict as the rule of the grade's section. At ff the
model gives no figure. We assume that the macro's hold shrinks from ss to ff as the kit's clock
buffers' delays do (a lightly loaded ``clkbuf_1`` takes 0.36 of its ss delay at ff) and as the
read pins' leads did in R51, where a pin's ff lead over its latest flop was 0.356 to 0.420 of its
ss lead. H at ff is taken as 0.35 ns, under the lowest of these. The ss figure is itself the
model's, and no characterised hold of the macro is available.

The bound is on arrivals midway between early and late, without the hold uncertainty of 0.05
ns and without the 5% derates on the branches that the pin and the flop do not share. The
margin covers them: at ff its 0.094 ns hold the 0.05 ns uncertainty and 5% of up to 0.9 ns of
unshared branch, which is a thin allowance. The bound is not loosened by what a simulation shows, and the
timing simulation at ff, which runs the model's 1 ns, cannot test it (see Checks).

Window
~~~~~~

Every read pin of the derivative and its grade must sit in this window at ss and at ff, on
sign-off's extraction of the final layout:

- ahead of its earliest capture flop (lead of 0 ns or more), because a later pin takes time from
  the read, and
- under the bound over its latest capture flop (1.00 ns at ss, 0.35 ns at ff).

The window is as wide as the bound less the port's capture-flop spread (latest less earliest
flop), and at ff less the spread there. The reads set a lower edge of their own. At 12.66 ns a
read keeps about 1.7 ns plus its pin's lead over its flop (the derivative's RX buffer 0 ``clk0``
reads kept 2.15 to 2.20 ns with a lead of 0.47 ns, run R52), so at the derivative any lead of 0
or more keeps the 1.5 ns target. At 11.63 ns the grade's worst read kept 1.565 ns with a lead
of 0.49 ns (run R49), so a pin whose reads are the worst can lose at most about 65 ps of its
lead. For the grade's RX buffer 3 ``clk0`` (spread 0.334 ns at ss, ff ratio 0.38) that leaves
an earliest lead between about 0.425 and 0.59 ns at ss, narrower than the error of the
placement estimates.

The clock step places the pins on placement estimates at ss, whose spread is far smaller than
the routed one (0.02 ns against up to 0.33 ns). Sign-off's extraction moved an estimated lead by
up to 0.23 ns in run R34, and it added 0.244 ns to the derivative's RX buffer 1 ``clk0`` (0.684
ns estimated, 0.928 ns extracted) and 0.240 ns to the grade's RX buffer 2 ``clk1`` in release
1.5 (run R51). With the ff lead up to 0.42 of the ss one, a pin stays under 0.35 ns at ff when
its extracted ss lead is 0.83 ns or less. The clock step therefore keeps a pin's estimated lead
over its latest flop at 0.35 / 0.42 - 0.244 = 0.58 ns or less, which also keeps it under
0.83 ns at ss. A level that leads by more is tried behind each of the delay cells
``clkbuf_1``, ``clkdlybuf4s15_1``, ``clkdlybuf4s25_1``, ``clkdlybuf4s50_1`` and
``clkdlybuf4s50_2``, placed in front of
the pin's own clock gate. The pin takes the level and cell that lead the earliest flop most
while keeping that bound, and the 0.40 ns lead over the earliest flop where one reaches it.
Only the derivative's settings turn this on (``SRAM_CLOCK_LEAD_MAX_NS``,
``SRAM_CLOCK_TRIM_CELLS``).

The clock step still judges on placement estimates, and a long repeated line can arrive late
on the routed layout. The derivative's TX queue 1 ``clk1`` hangs 2.0 mm from its branch through
five ``clkbuf_8``; it led its earliest flop by 0.243 ns on estimates and arrived 1 ps after it
in sign-off's extraction (run R80). The hold ECO on the routed database therefore swaps the
``clkbuf_8`` of a pin's own line for ``buf_12``, about 0.08 ns faster each at ss, where the pin
leads its earliest flop at ss by less than a floor on the flow's routed extraction
(``SRAM_READ_LEAD_MIN_SLOW_NS``, ``SRAM_READ_FAST_REPEATER``). The derivative's floor is 0.10 ns
(run R82). The grade's is 0.43 ns: its worst reads keep 1.5 ns with a lead of about 0.38 ns on
the final extraction, and fill takes 0.056 to 0.07 ns of the lead after the hold ECO (run R84).

Release 1.5
~~~~~~~~~~~

The read clock pins of release 1.5's layouts on sign-off's extraction (run R51). Leads are over
the earliest and the latest capture flop, in ns.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - read clock pin
     - derivative ss
     - spread
     - ff latest
     - grade ss
     - spread
     - ff latest
   * - RX buffer 0 ``clk0``
     - 0.499, 0.624
     - 0.125
     - 0.233
     - 0.691, 0.854
     - 0.163
     - 0.327
   * - RX buffer 0 ``clk1``
     - 0.536, 0.560
     - 0.024
     - 0.223
     - 0.675, 0.782
     - 0.107
     - 0.310
   * - RX buffer 1 ``clk0``
     - 0.696, 0.928
     - 0.233
     - 0.330
     - 0.628, 0.711
     - 0.083
     - 0.269
   * - RX buffer 1 ``clk1``
     - 0.299, 0.467
     - 0.168
     - 0.171
     - 0.766, 0.832
     - 0.066
     - 0.307
   * - RX buffer 2 ``clk0``
     - 0.409, 0.448
     - 0.039
     - 0.180
     - 0.512, 0.706
     - 0.195
     - 0.279
   * - RX buffer 2 ``clk1``
     - 0.618, 0.638
     - 0.020
     - 0.244
     - 0.905, **1.037**
     - 0.132
     - **0.399**
   * - RX buffer 3 ``clk0``
     - 1.378, **1.672**
     - 0.294
     - **0.601**
     - 0.490, 0.824
     - 0.334
     - 0.313
   * - RX buffer 3 ``clk1``
     - 0.421, 0.483
     - 0.062
     - 0.174
     - 0.725, 0.823
     - 0.098
     - 0.313
   * - TX queue 0 ``clk1``
     - 0.575, 0.616
     - 0.041
     - 0.259
     - 0.604, 0.648
     - 0.044
     - 0.244
   * - TX queue 1 ``clk1``
     - 0.419, 0.450
     - 0.031
     - 0.176
     - 0.810, 0.892
     - 0.082
     - 0.340
   * - TX queue 2 ``clk1``
     - 0.495, 0.525
     - 0.030
     - 0.208
     - 0.796, 0.850
     - 0.054
     - 0.316
   * - TX queue 3 ``clk1``
     - 0.563, 0.615
     - 0.052
     - 0.236
     - 0.518, 0.618
     - 0.100
     - 0.229

Every spread is under the bound, so each pin has a window, but the levels of a branch are
coarse, which is why the clock step has the delay cells. Two pins break the bound:

- The derivative's RX buffer 3 ``clk0`` arrived 0.002 ns ahead of its earliest flop on level 6
  and 1.44 ns ahead on level 7 (placement estimates), and the clock step took level 7. The
  derivative takes the clock step's bound and delay cells above, and its reads keep their
  target with any lead of 0 or more.
- The grade's RX buffer 2 ``clk1`` is over by 37 ps at ss and 49 ps at ff. The clock step's
  bound on placement estimates would also move pins whose reads are near the grade's target,
  and run R53 shows that it costs them 0.14 ns. The grade therefore keeps its clock step, and
  a pin that its routed extraction puts over the bound gets a delay cell in front of its gate
  in the hold ECO on the routed database, a step that only the grade's settings turn on
  (``SRAM_READ_LEAD_MAX_SLOW_NS``, ``SRAM_READ_LEAD_MAX_FAST_NS``, ``SRAM_READ_TRIM_CELLS``).
  Its limits are the bounds less the most that sign-off's extraction added to a lead of the
  flow's extraction on release 1.5's grade (0.915 ns at ss, 0.342 ns at ff). The
  block's rule that its ECO revision keeps the clock tree frozen does not apply, because this
  is a stage of the grade's flow.

The grade's RX buffer 0 ``clk1``, whose capture flops are clocked later (see How the grade is
reached), takes its lead from a ``clkdlybuf4s15_1`` (0.28 ns at ss, 0.10 ns at ff, lightly
loaded) and a ``clkbuf_8`` in front of the flops on each of its four leaf nets. Its leads were
0.675 and 0.782 ns at ss and 0.266 and 0.310 ns at ff (R51), inside the window, with the flops'
clock pin slew at 139 ps at typical (run R48), so their hold time is that of the other capture
flops. Paths that start at these flops lose the delay, and sign-off times them.

The block's eleven read pins (port 1 of the three TX queue macros and both ports of the four
RX buffer macros) hang on their capture branch too. On sign-off's extraction they lead their
latest flops by 0.628 ns at most at ss and 0.250 ns at ff, inside the bounds, and ten of them
arrive no later than their earliest flop; RX buffer macro 2 ``clk1`` arrives 0.117 ns after its
earliest flop at ss and 0.034 ns after it at ff (run R87). The block only reports its window.

Checks
~~~~~~

- ``make VARIANT=w64 read-clock-report`` (and ``w64_86``) gives each read pin's leads over its
  earliest and latest flop, the spread, d, h and the bound at ss and at ff, each corner in a
  session of its own on sign-off's extraction, and fails on a pin outside the window. For the
  block and its ECO revision it reports the same without failing.
- The timing simulation (own check ``timing-sim``) runs the routed netlist with delays written
  from sign-off's extraction at ss (maximum) and ff (minimum), each corner's in a session of its
  own, and the kit's model unchanged at 1 ns / 1 ps. The macro's own SDF rows are left out, so
  that the model keeps its ``T_HOLD`` and ``DELAY``, while the wires into its pins are timed.
  The workload is the locked testbench's ``reorder`` test at the configuration's period, with
  a harness outside the testbench that turns on the testbench's own correctable errors, so
  that port 0 of every RX buffer macro reads too. It fails on a capture flop that turns from a
  known value to unknown, on unknown output data while valid, on a testbench failure, on a
  timing-check violation anywhere but a synchronizer's first stage, and on a reading port
  that was never read. The flops' negative hold limits act, so at ss the simulation fails a
  pin that leads a flop by more than 1 + d - h, about 0.36 ns over the bound. At ff it runs
  the model's 1 ns, about three times the assumed H, so only the read clock report holds the
  ff bound. The timing checks and the delays carry no derates.

Every figure here rests on the kit's behavioural model and the macro's typical-only view, and
is an estimate.


Spare cells
-----------

The derivative carries spare cells, so that a small functional change can be made later in the
metal layers alone (see Metal revision). The spares stand in clusters on a regular grid over the
standard-cell rows. Every input is tied and every output is open. They are added to the
derivative's layout, which is then closed and signed off again with them in place.

Mix
~~~

A small patch is most likely in the units that software and the far end steer: the registers
and register bridge, the window tracker, the pick, the release tracker, and the RRC path (the
Golay decoder and the RRC word registers of the window tracker). We counted the cells of these
units in the derivative's synthesized netlist. Only registers keep their unit's name there, so a
gate is counted with a unit when its output reaches one of the unit's registers. The units hold
22,449 of the 40,653 synthesized instances, with shared gates counted once.

Cells with more inputs are counted in their family (``nand3`` as a NAND). An AND-OR or OR-AND
cell counts as an AOI or OAI and an inverter, a majority cell as an AOI, and a full adder as two
XORs and an AOI, which gives 24,743 cells in these terms. Synthesis maps nearly every 2:1 choice
onto ``a22o`` cells, so muxes are rare in the count, but a patch that selects between an old and
a new value takes one mux where the AND-OR form takes two spares.

.. list-table::
   :header-rows: 1
   :widths: 24 20 14 16 26

   * - function
     - cells in the units
     - share
     - per cluster
     - spare cell
   * - flop
     - 5,367
     - 21.7%
     - 1
     - ``sky130_fd_sc_hd__dfrtp_1``
   * - AOI
     - 4,844
     - 19.6%
     - 1
     - ``sky130_fd_sc_hd__a21oi_1``
   * - inverter
     - 3,931
     - 15.9%
     - 1
     - ``sky130_fd_sc_hd__inv_1``
   * - OAI
     - 3,112
     - 12.6%
     - 1
     - ``sky130_fd_sc_hd__o21ai_1``
   * - NAND
     - 2,394
     - 9.7%
     - 2
     - ``sky130_fd_sc_hd__nand2_1``
   * - XOR, XNOR
     - 2,327
     - 9.4%
     - 1
     - ``sky130_fd_sc_hd__xor2_1``
   * - NOR
     - 1,675
     - 6.8%
     - 2
     - ``sky130_fd_sc_hd__nor2_1``
   * - AND
     - 549
     - 2.2%
     - 1
     - ``sky130_fd_sc_hd__and2_1``
   * - OR
     - 400
     - 1.6%
     - 1
     - ``sky130_fd_sc_hd__or2_1``
   * - buffer
     - 141
     - 0.6%
     - 2
     - ``sky130_fd_sc_hd__buf_4``
   * - 2:1 mux
     - 3
     - 0.0%
     - 1
     - ``sky130_fd_sc_hd__mux2_1``
   * - tie
     -
     -
     - 1
     - ``sky130_fd_sc_hd__conb_1``

A cluster holds fourteen spares and one tie cell. A patch can need any function, so each has
at least one spare. The review of this section (findings K2, K3 and K5 of the design review)
moved the first draft's twelve spares to this mix: a second NAND and NOR let a seven-input
compare such as ``live_count == 64`` fit one cluster, and two ``buf_4`` carry patch nets from
one cluster to the next (see Pitch). One flop a cluster is kept, because a patch that needs
state is rare and a used spare flop is off the scan chains (see Using a spare flop). The XOR
also rectifies each changed register of a patch. The gates are of drive 1, and the flop has a
reset. The flow swaps every functional flop for its scan twin after the floorplan, and the
spares are added later and keep their plain flop.

Pitch
~~~~~

The pitch follows from the longest met2 or met3 wire that a spare can drive within the limits at
the slow corner. We take the ``ss_100C_1v60`` Liberty, the constraints' transition limit of
0.75 ns, which is also sign-off's, the Liberty ``max_capacitance`` of the output pin, an input
transition of 0.75 ns at the spare and one input pin (2.4 fF) at the far end.

The wire values come from the kit's maximum extraction rules. Met2 between met1 and met3, with a
neighbour 0.14 um away on each side, has 0.048 fF/um to ground and 0.092 fF/um to each
neighbour, 0.232 fF/um in all with the coupling counted to ground. Met3 between met2 and met4
gives 0.230 fF/um, so we use 0.232 fF/um for both layers. The rules give the resistance only at
a width of 0.14 um, as 0.832 and 1.665 ohm/um, and we use 1.665 ohm/um for both layers. The slew
at the far end is the root sum of squares of the cell's output slew (the Liberty table at the
total load) and 2.2 times the wire's Elmore delay. The wire term stays under 0.08 ns at every
length below, so the load sets the reach and the resistance hardly matters.

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - output at ss
     - max_capacitance
     - length at the capacitance limit
     - length at 0.75 ns, the reach
   * - ``a21oi_1`` Y
     - 44.9 fF
     - 183 um
     - 79 um
   * - ``xor2_1`` X
     - 45.8 fF
     - 187 um
     - 81 um
   * - ``o21ai_1`` Y
     - 47.6 fF
     - 195 um
     - 84 um
   * - ``nor2_1`` Y
     - 50.4 fF
     - 207 um
     - 94 um
   * - ``buf_2`` X
     - 198.7 fF
     - 846 um
     - 410 um
   * - ``buf_4`` X
     - 353.4 fF
     - 1,513 um
     - 737 um

For ``a21oi_1``, 79 um x 0.232 fF/um + 2.4 fF = 20.7 fF, where its table reaches 0.75 ns. For
``buf_2``, 410 um gives 97.5 fF and 0.746 ns from the cell, and 2.2 x 0.683 kohm x (47.6 + 2.4)
fF = 0.075 ns from the wire, 0.750 ns at the far end. Such a hop takes about 0.94 ns at ss, so
the 12.66 ns period does not bind.

The weakest spare of drive 1, ``a21oi_1``, reaches 79 um. A grid at that pitch would need about
600 clusters over the 3.73 mm2 of rows, more clusters than the 1% budget has cells. A patch net
that leaves its cluster is therefore driven by one of the cluster's ``buf_4``, and a patch gate
drives only nets inside its cluster or a pin within 79 um of it. A ``buf_4`` reaches 737 um, but
a hop on met3 that ends at one ``buf_4`` input meets the antenna rule only up to about 450 um,
because a metal-only change can add no diode (finding K3). A hop is therefore at most 450 um,
measured between the placed spares. The pitch is 370 um, so that two neighbouring clusters,
whose cells lie within 20 um of their positions, stay within one hop. A net tapped by the patch
keeps its old driver, which must also drive the wire to the patch's cluster (finding K1), and
the pitch also bounds that wire. A cluster's cells take the free sites nearest its position,
all within 20 um of it.

The grid starts at the core's southwest corner, and each cluster stands at the centre of its
370 um square, so the farthest point of a square is one pitch away in Manhattan distance. A
square whose centre falls on a macro or its 2 um row halo (``MACRO_ROW_HALO_UM``, the only halo,
since the macro placer's is 0), in the notch or off the rows moves its cluster to the free row
position inside the square that is nearest the centroid of the square's placed cells. A square
with no placed cell has no cluster. The move is needed because the TX array covers the centres
of the squares along the south edge, and the cells in the 27.32 um strip under it would
otherwise lie up to 1.6 mm from a cluster. The flow reports the farthest standard cell from its
nearest cluster, 369.5 um in run R59, under the pitch.

A tapped register's output keeps its driver, and an ``sdfrtp_1`` Q with 20 fF on it reaches only
about 160 um more at ss (finding K1). A patch of the size of a cluster taps the registers of the
unit that it changes, which a grid cluster can leave 200 to 500 um away: in run R62 the STATUS
address terms, built in clusters 300 to 500 um from the address registers, broke the slew limit
on 45 pins. Each unit most likely to change therefore has clusters of its own among its
registers, with their cells within 40 um of their position. A unit's registers are split into
groups by k-means (Manhattan distance, started from the quantiles of their x), and each group
has clusters at its centroid: three clusters at the register bridge, one at each of two groups
of the window tracker's registers, one at the window count registers (``live_count``, named by a
wildcard), and one each for the registers, the pick and the release tracker. In run R63, with
both of the window tracker's clusters at its centroid, the window count registers stood 207 um
from the nearest cluster and their taps reached 0.789 ns. The live tail of release 1.9 added
registers to the window tracker, and in run R78 the count stood 224 um from every cluster, and
its taps reached 0.931 ns, so the count has a cluster of its own. Two clusters at the bridge
left the second metal revision no buffers for its weak taps there (R77), so the bridge has a
third (R79).

A unit cluster stays at the centroid of its register group, and no keep-out from a unit's
critical paths or from a dense placement region is set, because run R68 found none that the
numbers support. Between R60 and R65 the derivative's worst setup path at ss, the window
tracker's RRC window check from the Golay decoder's ``out_info`` register to
``event_rrc_corrected``, lost 0.97 ns, although every cell that the two layouts share on it
stood within 11 um of its place and the nearest unit cluster was 41 um away. The loss came from
global routing, which laid the path's longest net on met1 and met2 in place of met3 and met4,
and from the repair after it, which sized the path weaker. With one unit cluster at a time taken
out of R65, the path's slack at the end of global routing moved between +0.92 and +2.08 ns on the
flow's estimates, and a cluster 808 um from the path moved it as much as one 41 um from it. A
change to the spare cells (their mix, number or places) is therefore a new layout. It is signed
off again, and the worst setup path of each class at ss (the pick loop, the RRC decoder, SRAM
reads, ports and the register bridge) is compared with the layout before the change, so that a
class that loses slack is traced before the layout is taken.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - reach of the weakest gate (``a21oi_1``) and of the buffer (``buf_4``)
     - 79 um, 737 um
   * - longest hop
     - 450 um (antenna rule at one ``buf_4`` input)
   * - pitch
     - 370 um
   * - clusters
     - 57: 48 on the grid (24 at the centre of their square, 24 moved off a macro, halo or
       notch) and 9 for units
   * - cells per cluster
     - 14 spares and 1 tie cell
   * - spares
     - 798, 1.46% of the 54,734 placed cells (run R80), and 57 tie cells

The spares take 1.46% of the cells, over the 1% that was planned, because of the second NAND,
NOR and buffer that the review asked for and the clusters of the units.

Tie-offs and placement
~~~~~~~~~~~~~~~~~~~~~~

- Each cluster has one ``conb_1``, whose LO output ties every gate input and the D, CLK and
  RESET_B of the flop, 29 pins. The flop is held in reset, so its Q stays at 0 and no spare
  switches. Every output is left open, and so is the HI output, which a patch may take for a
  tie at 1.
- The clusters go into free sites of the legalized rows after the clock tree and its repair, so
  that no placed cell moves and the tree is built and timed on the same placement as without
  them.
- Spares and ties are dont_touch, so that repair never removes, resizes or buffers them and the
  tie repair does not split a cluster's tie.
- The spare flops are not scan flops and stay off the chains. Their CLK is tied, so they are no
  sinks of the clock tree.

Cost
~~~~

A cluster takes 105.1 um2 of cells, and the 55 take 5,781 um2, 1.4% of the synthesized cell
area and 0.07 points of utilization over the L core. The Liberty's ``cell_leakage_power`` gives
67.9 nW per cluster at ss, 3.73 uW in all, and under 0.01 uW in all at tt. The inputs are
constant, so the spares draw no switching power. The measured figure comes from the sign-off run
of the layout that is closed again with the spares, and the runs record gives it beside the
derivative's 99.46 mW of run R57.

Using a spare flop
~~~~~~~~~~~~~~~~~~

An ECO that takes a spare flop must do the following. The first metal revision takes none, and
the second takes one (see Second metal revision, Spare flop).

- Its CLK is connected to a leaf net of the same clock gate as the unit's registers, within the
  gate reach of the leaf driver, one whose driver keeps its load and slew margins with the extra
  pin and wire. The arrival shift of every sink on that leaf is reported, and the clock targets
  are checked again: 150 ps clock pin transition at typical, port registers within 0.3 ns of
  the mean arrival, and a mean insertion delay of at most 4.0 ns at ss.
- Its RESET_B is connected to the synchronized reset of its own clock domain, with recovery and
  removal timed, and its D to the patch. A register that resets to 1 is built with its D and Q
  inverted, which the equivalence check accepts, and a register with an enable takes the
  cluster's mux on its D.
- dont_touch is lifted on every spare that the ECO reconnects.
- It stays off the scan chains, so the patch's new state is not scan-testable, and the test
  notes of the revision list it. The floorplan check counts spare flops with a tied clock apart
  and fails on any other flop without a scan twin.
- The sign-off [frozen] table's ``except`` names the flop as the ``clock_tree`` failure prints
  it, with the reason that a spare flop joined a leaf of the tree.
- The spare keeps its own name, so the equivalence check must pair it with the new register by
  behaviour. The second metal revision is the first to need this.


Metal revision
--------------

``mallow_rtx_w64-metal`` is a functional revision of the derivative that is made on its spare
cells and changes only metal masks. It defines STATUS bit 2, TX_WINDOW_FULL, as the interface
note specifies it (section Window full), so that software can tell window back-pressure from a
slow TPS-TC source. Its base layers, cells, pins, clock tree and the rest of its function are
the derivative's.

The change
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - STATUS bit 2, TX_WINDOW_FULL
   * - value
     - 1 while all 64 window entries hold a DTU, else 0
   * - reset value
     - 0 (STATUS resets to 3)
   * - lag
     - read from the window's entry count in the cycle of the read, one cycle after the
       window's state. Bits 0 and 1 are registered twice and follow their state two cycles late
   * - TX disabled
     - 0 from the cycle after the first entry is cleared, and 0 while TX_ENABLE stays 0
   * - core reset
     - 0 while ``rst_core_n`` is asserted and after it until 64 DTUs are built again
   * - register-port reset alone
     - the window keeps its state, and the first read returns bit 2 as the window stands
   * - every other configuration
     - reads 0 (the block, its ECO revision, the derivative and its 86 MHz grade)

The patch (``eco/w64_metal.patch``) makes three changes to the RTL and adds no register.

- The window tracker gains the output ``tx_window_full``, which is ``live_count == TX_WINDOW``.
- The top wires it to the register block.
- The STATUS read returns ``{29'd0, tx_window_full, status}``.

The patch is applied for this revision alone. The other configurations are built from the
release's RTL, where bit 2 is not mapped. ``read_hold`` is on the core clock, so the new path
from the count registers is timed at 12.66 ns like every other core path (finding K18). The
revision replaces the 79 MHz derivative only. The 86 MHz grade keeps its release 1.6 layout,
which has no spares (K19).

The testbench part of the patch adds the window-full case with the five cases of the interface
note's rules (empty, filling and full window, the ACK that frees the tail, a TX disable, a core
reset and a register-port reset at a full window, each with the first read after it). The bench
allows twelve runs, so the case runs after the register test in the register run.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

1. The patched RTL is synthesized with the release's synthesis script and the derivative's
   defines and period.
2. The original and patched netlists are compared register by register by the equivalence check.
   Its list of differing points must be complete. For this patch it holds one point, the data of
   ``u_reg_bridge.read_hold[2]``.
3. For each changed register, the difference Delta = F_new XOR F_old of its next-state
   functions is built over the register outputs, ports and macro outputs that both netlists
   share, simplified and mapped onto the spare mix alone.
4. Where the inputs of Delta lie in places farther apart than a pitch and Delta is exactly the
   AND or the OR of two parts, one over each place, it is split so. The test is exact, on the
   truth table over up to 24 inputs. For ``read_hold[2]`` Delta is the AND of ``live_count == 64``
   (7 inputs) and the strobe and STATUS address terms (15 inputs).
5. A part may already exist in the layout (finding K4). Nets of the released netlist behind the
   part's inputs alone are evaluated on its truth table, and a net that gives the part, or a
   few nets and inputs whose AND give it, are taken in place of new gates. A net is tapped only
   where its driver has a drive of 2 or more, at itself or at a buffer up to three levels behind
   it, and only where it has no wire on via3 or above, because a tapped net is routed again
   whole on met1 to met3. Both rules came from run R61, where a tapped ``nor2_1`` broke the slew
   limit and a tapped net lost its via3 and met4 shapes. The ECO applies the wiring rule again
   when it picks the buffered copy to tap, and it stops where every copy is wired on via3 or
   above. In run R77 two decode nets of the layout qualify, and the address part is their AND
   with six address and strobe registers, in 10 gates. The count part takes 8 gates.
6. A part that needs more than a cluster holds (about nine gates, eight of them NAND or NOR) is
   split again into the AND or OR of two halves of its inputs, where that is exact, so that each
   half is a group that fits one cluster and one net joins them. In run R62, with no layout net
   to take, the address part split into halves of 8 and 7 inputs.
7. The register's D is rectified as D_new = D_old XOR Delta by one spare ``xor2_1``. The old D
   net is taken off the register's D pin and feeds the XOR, so nothing of the old cone is
   removed.
8. The XOR and the gates of each group are placed in turn. A group goes whole to the cluster
   nearest its anchor that can still take all of its gates: the register for the XOR and the
   gate that joins the parts, and the centre of the group's inputs otherwise. A gate takes a
   cell of its own kind first and otherwise one with an input at a tie level (a NOR2 as an
   ``o21ai_1`` with B1 at 1, for example). Every pin of a used spare is connected to the patch
   or to a tie level, never left open (K14). A table of these implementations is checked
   against the kit's Liberty before every ECO.
9. A patch net longer than its driver's reach (79 um for a gate) gets a chain of repeaters on
   the free ``buf_4`` spares, one from each cluster it passes. The first stands within 79 um of
   the gate, each next within 450 um of the last, and the load within 450 um of the final one.
   Of the chains that meet this, the one with the fewest hops is taken, and then the shortest.
   The chain may leave the straight way to the load, because the macros can move a cluster more
   than a hop from every neighbour on that way. The ECO stops where no such chain exists.
10. dont_touch is lifted on the reconnected spares and tie cells. No cell is added, removed,
    resized or moved. The ECO writes every spare that it used, with its gate and place, and the
    list of changed nets (K15).

In run R77 the count part sat in cluster 34, 1,912 um from its load at the register bridge,
and its taps of the count registers, 224 um long, broke the slew limit in sign-off (R78). On the
present layout, with a cluster at the count registers (section Spare cells, R79), the count part
sits in that cluster (54), 5 to 15 um from its inputs, and its net reaches the bridge through
the ``buf_4`` of clusters 54, 26, 18, 17 and 51. The address part, the AND and the XOR stand in
clusters 48 and 49 at the bridge. The revision takes 20 gates and 5 repeaters and changes 51
nets, and sign-off's record of it is run R80.

The nets that the patch taps keep their drivers (K1). Their added wire, the slew and load of
every changed net and the slack of every path through them are judged by sign-off's electrical
and timing checks on the final extraction, and the run record gives the worst of each (K6).

Masks
~~~~~

At most mcon, met1, via, met2, via2 and met3 may change. Li1 stays as a base layer of the cells,
and no wire, via or fill on via3, met4, via4 or met5 changes. The changed nets are routed in a
session of their own from the DEF, in which every other net is held as special wiring of the
same shapes and the changed nets may use met1 to met3 only, and their wiring is spliced back
into the patched DEF (K8). A changed net whose route used met4 would lose those shapes, so the
stage fails on any changed net with wiring on a held layer. Metal fill on met1 to met3 is
removed and laid again, and the notch clearance is applied as in the derivative's flow.

Three checks back the masks (K9). The [frozen] table of sign-off compares the final layout with
the derivative's. A script compares the two DEFs net by net and fails on any change to a net that
is not in the changed list, to a special net or to the fill on a held layer. The GDS of the
revision is compared with the derivative's on via3, met4, via4 and met5, their pins and fill by
an XOR of each layer, which must be empty. In run R77 the DEF comparison held 54,672 nets and
found no shape of the 54 changed nets on via3, met4, via4 or met5 and no difference in the held
fill.

Proof
~~~~~

- Sign-off's equivalence check compares the final netlist with the resynthesized patched netlist,
  which the configuration gives as its synthesized netlist, and its RTL check compares it with
  the patched RTL.
- The testbench runs the window-full case and every earlier test, at RTL, at gate level and
  under sign-off's mutants.
- The revision's sign-off configuration is ``eco/mallow_rtx_w64-metal.toml``. It includes the
  derivative's locked limits unchanged and adds its own targets, the 12.66 ns period and no cell
  added, removed, resized or moved. Its [frozen] table holds the layout to the derivative's.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - [frozen]
     - value
   * - ``start``
     - the derivative's final DEF with its spares
   * - ``keep``
     - ``ports``, ``pins``, ``pin_order``, ``outline``, ``base_layers`` (the same cells in the
       same places, fill cells too), ``clock_tree``
   * - ``layers``
     - ``via3``, ``met4``, ``via4``, ``met5``
   * - ``except``
     - a used spare flop for ``clock_tree``, with its reason. This patch uses none, so the list
       is empty

Hand-off
~~~~~~~~

The revision hands off its own GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF and SDC, under
the cell name ``mallow_rtx``, so a chip takes it in place of the derivative. Its integration
notes list only what differs from the derivative, which is the STATUS bit. The pins are the same,
the ports keep their budgets in its own timing model and the power intent is the same.
Software cannot tell from the ID register whether bit 2 is mapped, because the revision keeps
the ID value (K17). The run record gives the spares used, the changed nets, the masks that
differ from the derivative's and the sign-off results.


Second metal revision
---------------------

``mallow_rtx_w64-metal2`` is a second functional revision in the metal layers alone. It starts
from the first metal revision's final layout, as a chip's second metal spin starts from the
first, keeps STATUS bit 2 and adds two things that the interface note specifies (sections
Window full seen and Revision).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - STATUS bit 3, TX_WINDOW_FULL_SEEN
     - set in each core cycle after one in which bit 2's condition holds, kept until a STATUS
       write with bit 3 at 1. A full window in the cycle of the clearing write keeps it set
   * - clear
     - a STATUS write with bit 3 at 1. Bits 0 to 2 stay read only, and a write with bit 3 at 0
       or to any other word leaves bit 3 as it is
   * - lag
     - one cycle after bit 2, two after the window's state. A clearing write performed in
       cycle W reads 0 from W + 1
   * - core reset
     - clears it. The first read after a core reset returns STATUS = 3
   * - register-port reset alone
     - keeps it, as every register in the core domain
   * - REVISION (0x001C)
     - read only, reads 2. The word is unmapped, and reads 0, in every other configuration

The cycle in which the core performs a register access is not visible at the ports, so the
interface note states where the order of a write and a window change is free, and the tests
accept both outcomes there.

The patch
~~~~~~~~~

``eco/w64_metal2.patch`` applies after ``eco/w64_metal.patch`` to a copy of the RTL, the model,
the testbench and the interface note.

- The register block gains one register, ``window_full_seen``, reset by the core reset and set
  from ``tx_window_full`` or kept unless ``write_status && access_wdata[3]``, where
  ``write_status`` is a register write to WORD_STATUS.
- The STATUS read returns ``{28'd0, window_full_seen, tx_window_full, status}``.
- WORD_REVISION (word 7) reads 2.
- The model gains the bit's behaviour and the revision value, each with a self-test, and the
  testbench the window-full-seen case, run after the window-full case in the register run.

The next state is ``tx_window_full | (window_full_seen & ~(write_status & access_wdata[3]))``,
so a set wins over a clear (L7). The core performs an access in one cycle, at least three core
cycles after ``reg_req`` rises (a register on ``clk_reg`` and a two-stage synchronizer), which
the interface note's Order rule uses (L8).

The window-full-seen case checks, each with the first read after it: the set at a full window
and the bit kept after the window frees; the clear by a write of 1 at a window that is not full;
writes with bit 3 at 0 and writes to every other word, which keep it; clearing writes at a full
window, which keep it; clearing writes swept across the ACK that frees the tail, where both
outcomes are accepted only inside the interval that the note leaves free; TX disabled at a full
window; a core reset at a full window; a register-port reset alone, and one during a clearing
write (either value); REVISION read and written; and bits 0 to 2 under every STATUS write (L10).

The DTU_SIZE rule of the interface note said "only when STATUS reads 3", which a set bit 3
would break (STATUS reads 0xB at rest), while the RTL checks bits 0 and 1 alone. The patch
words the rule after the RTL: a write is taken only when STATUS bits 0 and 1 read 1. Software
that waits for STATUS == 3 would wait for ever once the window has been full, so the note and
the integration notes say that idle is tested on bits 0 and 1 alone, or that such software
first writes 8 to STATUS (L6).

Mapping
~~~~~~~

The mapping of the first revision (section Metal revision, Mapping onto the spares) is kept,
with these changes. Each came from a failure of a run (R70 to R74 and R77) or from the review
(findings L1 to L18).

1. The comparison is made against the first revision's synthesized netlist, which its layout
   is proved equal to. A register that only the patched netlist has stops a register-by-register
   comparison, so it is cut first: its output becomes an input of both netlists and its data pin
   is left out. For this patch the comparison then lists two points, the data of
   ``u_reg_bridge.read_hold[1]`` (REVISION) and ``read_hold[3]`` (bit 3).
2. The new register's next state is mapped whole from the patched netlist, D = F_new, over the
   same shared signals, its own output included.
3. Nets are taken from the first revision's final netlist, so that its patch nets can serve
   again, such as its STATUS decode and its ``live_count == 64`` net. A net of drive 1 is
   counted as a candidate where its driver stands within 150 um of the centre of the part's
   inputs. Whether it may carry the wire to the spare that takes it is decided in item 9, not
   here (L3).
4. A part that is no AND of existing nets and inputs may be the AND of input terms with the NAND
   of existing nets and inputs, such as a flag that is kept unless a decoded write clears it.
   The flag's part is then the AND of ``window_full_seen`` with the NAND of the first revision's
   STATUS decode, ``access_write`` and ``access_wdata[3]``.
5. A tap follows a chain of buffers up to eight deep to the output nearest the spare, because
   the first revision's repeated ``live_count == 64`` net runs through seven repeaters from the
   window tracker to the register bridge (run R77), and its last stage is the one near the
   bridge. A copy wired on via3 or above is passed over, as in the first revision. A net of the
   patch that has no driver yet, such as the new flop's output, is tapped as itself.
6. Where the old next state is proved to imply the new one, the register is rectified by an OR,
   D_new = D_old OR Delta, in place of the XOR (L4). A SAT proof of D_old AND NOT D_new = 0 over
   the miter decides it, and a bad case with the two swapped must fail. Both points of this
   patch only add ones (word 7 read 0, and STATUS bit 3 read 0), and the OR takes an ``or2_1``
   or a ``mux2_1`` with a tie, of which the bridge's clusters still hold some, where both their
   XORs are taken. The rectifier is anchored at its register.
7. Where the old D comes from a gate of drive 0 that drives the register alone, the OR is made
   at that gate's inputs instead: each pin of the smallest set that at 0 forces the gate's
   output to 1 (found from the Liberty function), and whose net has no met4 wire, is ANDed with
   NOT Delta, and the gate keeps its short net to the register. The rule came from run R72,
   where ``read_hold[3]``'s old D came from an ``o21ai_0`` 89 um from the nearest spare and its
   wire to an OR there reached 0.838 ns at ss against the 0.75 ns limit. On the present
   derivative the old D of both registers comes from an ``o21ai_0`` (``_56513_`` for
   ``read_hold[3]`` and ``_56476_`` for ``read_hold[1]``), whose B1 is taken, each with an
   inverter of Delta. A layout whose B1 net had met4 wire took A1 and A2 instead (runs R77 and
   R82). The inverter and the AND form one group, and the functions with the fewest spares that
   can take them are fitted and taken first, so that the inverter does not take a MUX that an
   AND needs. An ``a21oi_1`` and an ``o21ai_1`` with ties are added to the inverter's
   implementations. Both groups go to cluster 8, on its ``inv_1``, ``xor2_1``, ``and2_1`` and
   ``mux2_1``.
8. The gates of the spare flop's own cone and those that read its output are anchored at the
   flop, and their groups are placed first, so that the flop's output stays in its cluster and
   the nets that leave it come from gates, which take repeaters.
9. A net of the layout that now feeds patch spares beyond its driver's reach gets a spare
   ``buf_4`` within that reach of the driver, and the far spares move onto the buffer's output.
   The reach is 79 um for a gate of drive 1 or less, 160 um for a register of drive 1 or less
   (K1), and 200 um for a driver of drive 2, about half of the 390 um that an ``and2_2`` drives
   alone at ss, the rest being left to the loads that the net has (run R83). The repeaters take
   their buffers first, and the nets with the farthest spare come next. Where no buffer is left,
   the tap stays direct, the ECO warns, and sign-off's slew and capacitance checks judge it (L3,
   L4). On the present derivative two taps are buffered: ``u_reg_bridge.access_wdata[3]``, an
   ``sdfxtp_1`` read 425 um away (centre to centre), through cluster 51, 118 um from it, and ``_01544_``, an
   ``and2_2`` output read 367 um away, through cluster 16, 182 um from it (R83).
10. A spare whose output comes through a buffer stage of its own (``and2_1``, ``or2_1``,
    ``mux2_1``, a buffer) takes a repeater only beyond 120 um, against 79 um for a single-stage
    gate, so that the bridge's few buffers serve the weak taps (R74). A ``buf_1`` tap 198 um
    long reached 0.807 ns with its existing load in R73, so 120 um keeps a margin.
11. A spare whose pins the router cannot reach under the held wiring of the first revision is
    left out by name. Run R71 left out ``spare_48_nand2_1_1``, whose output the router could not
    reach. In run R77 the first revision takes that spare itself, and the second revision routed
    with no spare left out.
12. The patch's nets are named ``eco2_*``, apart from the first revision's ``eco_*``.
13. These rules are settings of the second revision, and the first revision's mapping does not
    use them. The repeater chains of item 9 of the first revision's mapping and the tap wiring
    rule serve both. Both revisions are made again on the derivative's layout of run R76 with
    the present scripts (run R77), so the first revision's patch, spare choices and patched DEF
    differ from those of release 1.8.

Spares left at the register bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clusters 48, 49 and 50 stand at the register bridge, and cluster 51 among the registers of
``u_registers``. The table gives the spares of each that the two revisions take on the present
derivative (runs R82 and R83), by function, and those left free. Each cluster holds two NAND2,
two NOR2, two ``buf_4``, one each of INV, AND2, OR2, MUX2, XOR2, A21OI and O21AI, and a flop.

.. list-table::
   :header-rows: 1
   :widths: 10 30 36 24

   * - cluster
     - first revision
     - second revision
     - left free
   * - 48
     - NAND2 x2, NOR2 x2, INV, O21AI, A21OI, XOR2, MUX2
     - OR2, ``buf_4``
     - AND2, ``buf_4``, flop
   * - 49
     - NAND2
     - NAND2, NOR2 x2, INV, A21OI, XOR2, MUX2, ``buf_4``
     - AND2, OR2, O21AI, ``buf_4``, flop
   * - 50
     - XOR2, AND2
     - NAND2 x2, NOR2 x2, INV, A21OI, O21AI, MUX2, flop
     - OR2, ``buf_4`` x2
   * - 51
     - ``buf_4``
     - ``buf_4``
     - every logic spare and the flop

The first revision builds its decode part in the bridge clusters and its count part in the
count registers' cluster 54, whose output reaches the bridge through a chain of five repeaters, the
last on a ``buf_4`` of cluster 51. The second revision needs 20 gates, a flop, 4 repeaters and
2 tap buffers. The flop, its cone and the parts of both registers go to the bridge, and the two
groups that make the ORs to cluster 8 on the grid. After both revisions the bridge keeps an AND2
or two, an OR2, an O21AI, three ``buf_4`` and two flops, and cluster 51 keeps all its logic, so a
later patch of the bridge finds little beside the bridge registers but a full cluster about
110 um from the nearest of them.

Spare flop
~~~~~~~~~~

The new register goes onto a spare ``dfrtp_1`` (see Using a spare flop), chosen in this order.

1. The registers that it joins are the flip-flops that the patched netlist clocks from the same
   clock net as ``window_full_seen`` itself, the ungated core clock (L17: the patched netlist
   clocks it from ``clk_core`` directly; a register behind a clock gate would join that gate's
   flops). Their leaf nets of the tree are the candidates for its CLK. A leaf with wire on met4
   or met5 is not taken, since the leaf is routed again whole on met1 to met3, and clock gates
   are not counted as registers.
2. Only spare flops in clusters that still hold at least 8 free logic spares count, so that the
   flop's own cone (6 gates for this patch) and the gates that read it fit beside it with 2 to
   spare.
3. Among those, the flop nearest the registers that read it (``read_hold[3]``) that has a
   candidate leaf whose driver stands within 150 um is taken, with the nearest such leaf. The
   mapping stops where no spare flop qualifies.
4. RESET_B is the layout net on the RESET_B pin of the nearest register that the patched netlist
   resets from the same net as the new register. That net is a branch of the buffered reset tree
   of the core domain's synchronized reset, which the register-port reset does not reach (L9),
   under the same wiring rule as the leaf.
5. D is the patch, and Q feeds the patch. dont_touch is lifted on the flop, its cluster's tie net
   and the leaf and reset nets.

In run R77 cluster 49 still holds ten free logic spares after the first revision, and its flop
``spare_49_dfrtp_1_0`` takes ``window_full_seen``. Its CLK joins ``clknet_leaf_51_clk_core``,
which has 12 sinks before the flop joins and is driven by ``clkbuf_leaf_51_clk_core`` (a
``buf_6``) 14.6 um away, and its RESET_B joins ``net10213``.

At 0.232 fF/um, 150 um of routed wire is 34.8 fF before the ``dfrtp_1`` CLK pin. The leaf
drivers of the tree of run R76 are buffers from ``clkbuf_2`` to ``buf_16``, and the leaf's
present load is not known before the ECO, so the rule is only a filter (L1). The leaf's load,
transition and the arrival of each of its sinks before and after, at ss and ff, are reported
from sign-off's extraction in the run record, and sign-off's clock checks judge the targets.

The spare keeps its name. Sign-off's equivalence check pairs registers by name or by behaviour,
so it must pair the spare with ``window_full_seen`` of the resynthesized netlist by behaviour,
with the same clock, edge and reset. The run record quotes what the check reports of that pair,
and the gate-level bench of sign-off runs the window-full-seen case on the final netlist (L5).

Clock and timing targets
~~~~~~~~~~~~~~~~~~~~~~~~

The new sink shifts the arrival of every sink on its leaf. The clock targets are checked again on
the final extraction: a clock pin transition of at most 150 ps at tt, port registers within
0.3 ns of the mean arrival and a mean insertion delay of at most 4.0 ns at ss. The leaf chosen
in run R77 clocks twelve registers of the bridge (``access_address``, ``done_flag`` and
``read_hold``), none of them a port register.

The patch adds these timed paths, all on the core clock at 12.66 ns, and sign-off's setup and
hold checks judge each with every other endpoint (L2, L16):

- from the window tracker's count registers through the first revision's decode and its
  repeaters to the flop's D;
- from ``access_strobe``, ``access_write``, ``access_wdata[3]`` and the address registers through
  the STATUS decode to the flop's D;
- from the flop's Q to its own D and to ``read_hold[3]``;
- from the address registers through the word-7 decode to ``read_hold[1]``;
- from the flop's leaf to the other sinks of that leaf, whose arrival moves.

Hold on the flop's D at ff depends on its leaf arriving no later than the leaves of the registers
that launch into it by more than their clock-to-output and the shortest patch path, less its hold
time and the uncertainty. In run R77 the shortest path from another register runs from
``access_wdata[3]`` of the bridge through four spare gates. Two spare gates take about 0.2 ns at
ff, and the leaves of a tree built for 0.15 ns skew do not differ by that much, but no cell can be
added once sign-off finds a miss, so the worst hold slack at ff on the flop's D, ``read_hold[1]``,
``read_hold[3]`` and on each sink of the leaf is reported in the run record. Recovery and removal
on the flop's RESET_B are timed by sign-off like every other reset pin. ``access_wdata[3]`` is held
from the register port's domain and sampled under the synchronized request, as the other write
data, so the crossing check sees no new crossing.

Scan
~~~~

The spare flop has no scan twin and stays off the scan chains, so bit 3 and its cone are not
scan-testable, and ``read_hold[3]`` captures a value that depends on it. The test notes list the
flop and its cone. The floorplan check of this revision counts the tied spare flops apart, as
before, and the one spare flop named by the ECO's report apart as well, after it has confirmed
from the layout that the named flop is a spare whose clock is a leaf of the tree. Any other flop
without a scan twin fails it (L12). The scan patterns change at ``read_hold[1]`` and
``read_hold[3]`` and are made again for this revision.

Masks and proof
~~~~~~~~~~~~~~~

At most mcon, met1, via, met2, via2 and met3 change, against the first revision and, through it,
against the derivative. The DEF comparison and the GDS XOR of via3 to met5 are made against the
first revision's layout, and the run record also gives the XOR against the derivative (L14). The
sign-off configuration ``eco/mallow_rtx_w64-metal2.toml`` includes the derivative's locked limits
unchanged and the targets of the first revision. Its equivalence check compares the final netlist
with the resynthesized netlist of both patches, and its RTL check compares it with the RTL of both
patches.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - [frozen]
     - value
   * - ``start``
     - the first metal revision's final DEF
   * - ``keep``
     - ``ports``, ``pins``, ``pin_order``, ``outline``, ``base_layers``, ``clock_tree``
   * - ``layers``
     - ``via3``, ``met4``, ``via4``, ``met5``
   * - ``except``
     - exactly one entry, the spare flop, as the ``clock_tree`` failure prints it, for example
       ``clock_tree: 1 changes: spare_49_dfrtp_1_0 (was on spare_49_tie.LO, is on
       clkbuf_leaf_51_clk_core.X)``, with the reason that the spare flop took the new register
       and joined that leaf. The name comes from the ECO's report. Any other item, a second
       sink or a change to a tree cell, fails (L11)

On the present layout (R83, R85) the revision takes 20 gates, ``spare_50_dfrtp_1_0`` for the
flop on ``clknet_leaf_51_clk_core``, 4 repeaters and 2 tap buffers, and changes 50 nets. The DEF
comparison held 54,683 nets and found no shape of the changed nets on via3, met4, via4 or met5
and no difference in the held fill, and the revision is signed off (R85).

The run record lists the spares used, the changed nets (``eco2_*``, the leaf, the reset net and
the tapped nets), the masks that differ from the first revision and from the derivative, and the
sign-off results.

Hand-off
~~~~~~~~

GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF and SDC, under the cell name ``mallow_rtx``.
The integration notes say what differs from the first revision: STATUS bit 3, REVISION, the same
pins, footprint and power intent, one more sink on the clock tree and one flop off the scan
chains.
