Mallow-RTX interface
====================

Mallow-RTX (top module ``mallow_rtx``) is the retransmission engine between the TPS-TC and the
PMS-TC of a VDSL2 CPE modem (ITU-T G.998.4, physical layer retransmission). On transmit it packs
TPS-TC bytes into DTUs, hands a DTU to the PMS-TC framer whenever the framer asks, and sends
again those that the far end reports lost. On receive it corrects the DTUs that the deframer
delivers and passes their bytes to the TPS-TC in SID order. The far end acknowledges our DTUs
through the retransmission return channel (RRC), and we send it one RRC word each receive
symbol. A register port on its own clock sets the DTU size and the timing rules and reads the
counters.

This note gives what can be observed at the ports and registers, which is what the testbench
checks. How the block is built is in the Mallow-RTX design specification.


Conventions
-----------

All ports except the register port and the scan ports belong to ``clk_core``. A cycle is one
``clk_core`` period. The value of a signal in cycle c is its value at the rising edge that
ends cycle c. A pulse is 1 for exactly one cycle.

SIDs, timestamps and symbol counts are 8 bits wide and count modulo 256. Where an order is
asked for, the difference a - b is read as a signed 8-bit number, and a is before b when the
difference is negative.

N is the DTU length in bytes, the value held in DTU_SIZE.

The formats of the DTU and of the RRC word below belong to this block and its reference model.
They follow the structure of the Recommendation but are not its bit layout, so the far end must
use the same formats.


Ports
-----

Every input is registered by one flop next to its pin, and every output comes straight from a
flop. The one exception is ``tps_rx_ready``, which acts in the cycle in which it is sampled (see
`TPS-TC receive output`_).

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 9 60

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 13.16 ns (76 MHz), 12.66 ns (79 MHz) in the ECO revision
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - register-port clock, 20 ns, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``tps_tx_data``
     - in
     - 8
     - core
     - transmit byte from the TPS-TC
   * - ``tps_tx_valid``
     - in
     - 1
     - core
     - byte valid
   * - ``tps_tx_sop``
     - in
     - 1
     - core
     - the byte is the first byte of a packet
   * - ``tps_tx_ready``
     - out
     - 1
     - core
     - the block takes the byte in a cycle where valid and ready are both 1
   * - ``tps_rx_data``
     - out
     - 8
     - core
     - received byte to the TPS-TC
   * - ``tps_rx_valid``
     - out
     - 1
     - core
     - byte valid
   * - ``tps_rx_sop``
     - out
     - 1
     - core
     - the byte is the first byte of a packet
   * - ``tps_rx_ready``
     - in
     - 1
     - core
     - the TPS-TC takes the byte in a cycle where valid and ready are both 1
   * - ``pms_tx_req``
     - in
     - 1
     - core
     - pulse, request for one DTU, taken only in a cycle where ``pms_tx_ready`` is 1
   * - ``pms_tx_ready``
     - out
     - 1
     - core
     - requests can be taken (registered)
   * - ``pms_tx_sym``
     - in
     - 1
     - core
     - pulse at each transmit symbol boundary
   * - ``pms_tx_data``
     - out
     - 8
     - core
     - DTU byte to the framer
   * - ``pms_tx_valid``
     - out
     - 1
     - core
     - byte valid, no back-pressure
   * - ``pms_tx_sod``
     - out
     - 1
     - core
     - the byte is byte 0 of a DTU
   * - ``rrc_rx_word``
     - in
     - 24
     - core
     - RRC word received from the far end
   * - ``rrc_rx_valid``
     - in
     - 1
     - core
     - pulse with each received word
   * - ``rrc_tx_word``
     - out
     - 24
     - core
     - RRC word to the far end, held between pulses
   * - ``rrc_tx_valid``
     - out
     - 1
     - core
     - pulse with each word, once per receive symbol while the receive base is known
   * - ``pms_rx_data``
     - in
     - 8
     - core
     - DTU byte from the deframer
   * - ``pms_rx_valid``
     - in
     - 1
     - core
     - byte valid, no back-pressure, gaps allowed anywhere
   * - ``pms_rx_sod``
     - in
     - 1
     - core
     - the byte is byte 0 of a DTU
   * - ``pms_rx_sym``
     - in
     - 1
     - core
     - pulse at each receive symbol boundary
   * - ``reg_req``
     - in
     - 1
     - reg
     - 4-phase request
   * - ``reg_we``
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read, stable while ``reg_req`` is 1
   * - ``reg_addr``
     - in
     - 16
     - reg
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - 4-phase acknowledge (registered)
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - read data, valid while ``reg_ack`` is 1 after a read (registered)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, SRAM chip selects inactive and reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 9
     -
     - chain inputs, bits 7:0 for the ``clk_core`` chains and bit 8 for the ``clk_reg`` chain
   * - ``scan_out``
     - out
     - 9
     -
     - chain outputs, tied to 0 in the RTL and connected when the chains are stitched

The data outputs (``tps_rx_data``, ``pms_tx_data``, ``rrc_tx_word`` and ``reg_rdata``) carry no
meaning while their valid, pulse or acknowledge is 0, and can be unknown after reset.


Data formats
------------

DTU
~~~

A DTU is one shortened Reed-Solomon codeword of N bytes. N is 64 to 128 in steps of 4, 128 after
reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - byte
     - content
   * - 0
     - SID
   * - 1
     - timestamp, the transmit symbol count when the DTU was opened by its first data byte
   * - 2
     - flags, bit 0 set when the first data byte starts a packet, bits 7:1 zero
   * - 3 to N-18
     - data, N-20 bytes, zero after the last valid byte
   * - N-17
     - count of valid data bytes, 0 to N-20
   * - N-16 to N-1
     - check bytes

The code is RS(255,239) over GF(256), shortened to N bytes. The field has the primitive
polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02. The generator is g(x), the
product of (x + alpha^i) for i = 0 to 15. Byte k of the DTU is the coefficient of x^(N-1-k).
The message m(x) is made of bytes 0 to N-17, and the check bytes are the remainder of
m(x) x^16 divided by g(x), with byte N-16 holding the coefficient of x^15.

The decoder corrects up to 8 byte errors. A codeword is uncorrectable when its error locator
has a degree above 8, or when the number of its roots at positions 0 to N-1 differs from that
degree.

An idle DTU has all N bytes zero, which is a codeword with SID 0, timestamp 0 and count 0. It
uses no SID and is never stored for retransmission. The receiver discards every DTU with a
count of 0.

RRC word
~~~~~~~~

An RRC word is an extended Golay (24,12) codeword. Its information bits u[11:0] are:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits of u
     - field
     - meaning
   * - 11
     - type
     - 0 for ACK, 1 for NACK
   * - 10:3
     - sid
     - SID that the word refers to
   * - 2:0
     - run
     - for a NACK, the number of further SIDs requested again, 0 in an ACK

The word is systematic, with word[23:12] = u[11:0] and the parity in word[11:0]. Parity bit
p[11-j] is the XOR over i = 0 to 11 of u[11-i] AND B[i][j]. The rows of B, with j = 0 at the
left, are::

    110111000101
    101110001011
    011100010111
    111000101101
    110001011011
    100010110111
    000101101111
    001011011101
    010110111001
    101101110001
    011011100011
    111111111110

The decoder corrects up to 3 bit errors and detects 4. A received word is accepted only when
it is correctable and its number of corrected bits is at most RRC_MAX_ERRORS (0 after reset, so
only error-free words count). The run field of a received ACK is ignored.


Transmit
--------

TPS-TC transmit input
~~~~~~~~~~~~~~~~~~~~~

A byte moves at each rising edge of ``clk_core`` where ``tps_tx_valid`` and ``tps_tx_ready`` are
both 1. The source may change or withdraw a byte that has not moved. ``tps_tx_sop`` marks the
first byte of a packet and has no meaning while ``tps_tx_valid`` is 0.

``tps_tx_ready`` is 0 while the core is in reset and while TX is disabled. It also falls, a few
cycles late because a small input FIFO absorbs the difference, while the block cannot take data:

- while no window entry is free for a new DTU,
- while the block writes the header, padding, count and check bytes of a DTU. This takes about
  20 cycles in each DTU. On average at most N-20 bytes are taken in N cycles.

No byte that has moved is lost, except on a disable.

Building DTUs
~~~~~~~~~~~~~

The first data byte taken opens a DTU, which gets the next SID and the current transmit symbol
count as its timestamp. Flag bit 0 is set when that byte has ``tps_tx_sop``. The first SID after
a core reset is 0. SIDs then count up by one for each data DTU and carry on across a disable.

An open DTU is closed in three cases:

a. It holds N-20 data bytes.
b. A byte with ``tps_tx_sop`` arrives while the DTU holds at least one data byte. That byte
   opens the next DTU, whose flag bit 0 is set.
c. A framer request finds no data DTU to send while the open DTU holds at least one data byte.
   The DTU is padded with zeros and closed, and that request gets an idle DTU.

A DTU without a data byte is never closed. Under rule (c) data wait at most one DTU time
after a request. A closed DTU is a live entry of the transmit window.

Bytes leave the input FIFO only for the data part of an open DTU. While the block writes the
padding, count and check bytes of the DTU before, which takes up to N cycles, or while no window
entry is free, bytes that have moved wait in the FIFO. A close by rule (c) ends the open DTU after
the bytes already taken into it, and bytes still in the FIFO go into the next DTU. A closed DTU
can be picked only once its last check byte has been written. Until then a request that finds no
other data DTU gets an idle DTU.

Transmit window
~~~~~~~~~~~~~~~

The window holds TX_WINDOW entries (48 in this revision). An entry is live from the close of
its DTU until the DTU is acknowledged or expired. The tail is the SID of the oldest live entry
and the head the SID of the newest closed DTU. While no entry is live the tail is the SID that
the next DTU will get, which is head + 1. After a core reset the head is 255 and the tail 0.

The age of an entry is the transmit symbol count minus its timestamp. An entry whose age is
above DELAY_BOUND has expired. It is never sent again and is freed without an acknowledgement.
The transmit symbol count adds 1 at each ``pms_tx_sym`` pulse while the core is out of reset,
whatever CONTROL holds.

PMS-TC framer
~~~~~~~~~~~~~

The framer asks for a DTU with a ``pms_tx_req`` pulse. A request is taken only in a cycle where
``pms_tx_ready`` is 1. A request in any other cycle is ignored and has no effect.

A request is outstanding from the cycle after it was taken until the cycle before the last byte
of its DTU. At most two requests are outstanding. ``pms_tx_ready`` is registered and is 0:

- while the core is in reset and while TX is disabled,
- while two requests are outstanding.

It can also be 0 in the cycle after a cycle in which it was 1, because a request taken in that
cycle reaches the block's count only one cycle later. While TX is enabled and fewer than two
requests are outstanding, ``pms_tx_ready`` is 1 in at least one of any two consecutive cycles.

Each taken request gets one DTU on ``pms_tx_data``. A DTU is N bytes in N consecutive cycles
with ``pms_tx_valid`` at 1, and ``pms_tx_sod`` is 1 with byte 0 only. There is no
back-pressure. Between DTUs ``pms_tx_valid`` is 0. Requests are served in the order taken.

For a request taken in cycle c, let e be the cycle of the last byte of the DTU that is being
sent or is owed to an earlier request, if there is one. The first byte of its own DTU comes:

- in cycle e + 1 when the request was taken in cycle e - 7 or earlier, so DTUs that the framer
  asks for in time leave back to back without a gap,
- otherwise no later than cycle c + 8, and never before cycle e + 1.

The DTU for a request is chosen when the output is ready to start it, at most 8 cycles before
its first byte. This choice is the pick. It takes, in this order of preference:

1. the oldest (nearest the tail) live entry that has been sent, is pending and has not expired,
2. else the oldest entry that has never been sent and has not expired,
3. else an idle DTU, closing the open DTU by rule (c) first.

A DTU sent again is identical to its first send. A picked DTU is always sent in full, even if
it is acknowledged or expires before its last byte.

RRC input
~~~~~~~~~

A received word is sampled in the cycle of its ``rrc_rx_valid`` pulse. Words may come in any
cycle, back to back included. A word that is accepted (see `RRC word`_) is applied only if its
SID lies in [tail - 1, head], counted modulo 256. Every other word is discarded and counted.

- ACK s acknowledges every live DTU up to and including SID s.
- NACK s with run r acknowledges every live DTU before s and requests again the live DTUs s to
  s + r (r + 1 SIDs).

An acknowledged entry is freed, except that a picked entry stays until its last byte has been
sent. A DTU that is requested again becomes pending if it has been sent and its last pick was
more than RETX_HOLDOFF transmit symbols ago. The holdoff, which is the loop delay to the far
end and back, makes one loss give one retransmission per loop. A request for a DTU that was
never sent, or for a SID that is not live, has no effect.

At a full window the head is tail + TX_WINDOW - 1, so the range [tail - 1, head] holds
TX_WINDOW + 1 SIDs. Its edges then act as follows:

- ACK tail - 1 is applied and acknowledges nothing, since no live DTU lies at or before SID
  tail - 1. It frees no entry and is not counted as discarded.
- NACK tail - 1 with run r is applied. It acknowledges nothing, and of the SIDs tail - 1 to
  tail - 1 + r that it requests again only tail to tail + r - 1 are live. The run is at most 7
  and the window far longer, so the head is never among them, and it is not sent again.
- NACK head with run r is applied. It acknowledges every live DTU but the head and requests the
  head again; the SIDs after the head are not live.
- A word of either type with SID head + 1 or tail - 2 lies outside the range and is discarded and
  counted.

A word at the port in cycle 0 is applied to every pick in cycle 5 or later. Because a pick
leads its first byte by at most 8 cycles, no DTU that the word acknowledges starts
(``pms_tx_sod``) in cycle 13 or later.


Receive
-------

PMS-TC deframer input
~~~~~~~~~~~~~~~~~~~~~

A byte is taken in every cycle where ``pms_rx_valid`` is 1 while RX is enabled. There is no
back-pressure, and gaps are allowed anywhere. A byte with ``pms_rx_sod`` starts a DTU, and the
DTU is complete with its Nth byte. A DTU that a new ``pms_rx_sod`` cuts short is abandoned and
not counted. Bytes outside a DTU are ignored.

The deframer may send DTUs back to back at one byte a cycle, down to N = 64.

The receive symbol count adds 1 at each ``pms_rx_sym`` pulse while the core is out of reset.

Pulses on ``pms_rx_sym``, and on ``pms_tx_sym``, must be at least 256 cycles apart. Every decision
that depends on an age (expiry, skip, drop and forgetting the base) is taken within 128 cycles of
the symbol pulse that changes the age. Real symbols are thousands of cycles long.

Decoding and the receive base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every complete DTU is corrected. A DTU that is uncorrectable, or whose count is above N-20, is
discarded and counted as uncorrectable. A DTU with a count of 0 is discarded and counted as
idle. The rest are correct data DTUs, which are ordered by the receive base.

The base is the next SID expected and a timestamp offset. It is unknown after a core reset and
after RX is enabled, and it is lost again by a quiet forget (below). The first correct data DTU
with SID s that arrives while the base is unknown sets:

- next SID = s - u, where u is the number of codewords counted as RX_DTUS_UNCORRECTABLE since the
  last DTU kept in the release table (or since the core reset or the enable), at most 7. The
  count is not cleared by a quiet forget,
- the timestamp offset = receive symbol count - its timestamp, unless an offset was kept by a
  forget,
- the splice-discard state, so that the first DTU released after the base carries flag bit 0.

The DTU s itself is held. With u = 0 it is the next SID, and the first RRC word is ACK s - 1, or
ACK s or later once DTU s and those after it have been released before that word is formed.
With u > 0 the first word is NACK s - u with run u - 1.

The age of a DTU is the receive symbol count - (its timestamp + offset), read as signed. When a
DTU is accepted with a negative age, the offset is lowered by that amount, which brings its age
to 0 and raises the ages of the DTUs already held. Duplicates and discarded DTUs leave the
offset alone.

The receiver counts ``pms_rx_sym`` pulses from the last DTU kept in the release table. The base
is forgotten at the (DELAY_BOUND + 2)th pulse, or later once the release table is empty and no
DTU is being read out, and the RRC word of that pulse is still sent. Duplicates, reserve
discards and stale drops are not kept DTUs. A correct idle DTU (count 0, decoded with no error
or corrected) restarts that count while the base is known, so a line that carries only idle
DTUs keeps its base. After a data DTU has been discarded as a duplicate, idle DTUs no longer
restart the count until the next DTU is kept. A far end that restarted alone is therefore taken
again at most DELAY_BOUND + 2 symbols after its first DTU.

A forget keeps the timestamp offset. While the base is unknown and an offset is kept, a correct
data DTU whose age with that offset is DELAY_BOUND or more is dropped and counted as
RX_DTUS_DROPPED, and the base stays unknown. The kept offset is dropped at the
(DELAY_BOUND + 2)th pulse after the forget if no new base has been set, whatever idle DTUs
arrive. A core reset and clearing RX_ENABLE keep no offset.

While the base is known, a correct data DTU is handled as follows:

- A DTU whose SID is before the next SID, or whose SID is already held, is a duplicate and is
  discarded.
- A DTU other than the next SID is discarded when 59 DTUs other than the next SID are already
  held (the slot reserve). A DTU that is being released counts as held. The RRC requests the
  discarded DTU again later.
- Every other DTU is accepted and held until release.

Release
~~~~~~~

DTUs are released in SID order. When the DTU with the next SID is held, it is released and the
next SID moves on by one. If its age is above DELAY_BOUND at that moment it is dropped instead.
When the next SID is missing and any held later DTU has reached an age of DELAY_BOUND or more,
the next SID is skipped. Each SID skipped adds one to RX_SIDS_SKIPPED, including the u SIDs
below the one that set the base when they do not arrive.

After a new base and after a skipped or dropped SID, DTUs without flag bit 0 are discarded instead
of released until the next one with flag bit 0, so that no packet is joined to another. A DTU
past the bound is dropped and counted as dropped even when it lacks flag bit 0.

A DTU is judged against the bound when its release starts. A long stall on ``tps_rx_ready``
therefore delays the DTUs behind it and can turn them into drops.

TPS-TC receive output
~~~~~~~~~~~~~~~~~~~~~

A released DTU gives its data bytes (as many as its count) in order on ``tps_rx_data``.
``tps_rx_sop`` is 1 on the first data byte of a DTU with flag bit 0.

A byte moves at each rising edge where ``tps_rx_valid`` and ``tps_rx_ready`` are both 1. A byte
that is shown stays, with its ``tps_rx_sop``, until it moves. ``tps_rx_ready`` is sampled in the
same cycle and may change in any cycle. It drives the output registers without a flop. A
byte shown in cycle c that moves at the end of cycle c is followed in cycle c + 1 by the next
byte, if one is waiting. While ``tps_rx_ready`` stays 1 the output keeps up with one byte a cycle.

The TPS-TC must not hold ``tps_rx_ready`` at 0 for longer than about (256 - W) / W x
(DELAY_BOUND + 1) symbols, where W is the far-end window in DTUs. After that the far end's SIDs can
wrap past DTUs still held here, and a new DTU is discarded as a duplicate and acknowledged.

RRC output
~~~~~~~~~~

While the base is known, each ``pms_rx_sym`` pulse gives one word on ``rrc_tx_word`` with an
``rrc_tx_valid`` pulse before the next ``pms_rx_sym`` pulse. The word stays on
``rrc_tx_word`` until the next pulse.

- When the next SID is missing and a later DTU is held, the word is NACK of the next SID. Its run
  is the number of consecutive missing SIDs from the next SID, minus 1, at most 7.
- Otherwise the word is ACK of next SID - 1.

The word is formed from the state at some cycle between the ``pms_rx_sym`` pulse and
``rrc_tx_valid``. A DTU that arrives or is released in that interval may or may not be counted
in it.


Register port
-------------

The register port works on ``clk_reg`` with a 4-phase handshake.

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable.
2. The block performs the access in ``clk_core`` and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is 1.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. Only then may ``reg_req`` rise again.

Inputs are sampled at rising edges of ``clk_reg``. ``clk_reg`` may stop while ``reg_req`` and
``reg_ack`` are both 0, and the core and its traffic go on. While both clocks run, ``reg_ack``
rises within 16 ``clk_reg`` cycles of ``reg_req`` rising or of the end of the last reset,
whichever is later, and falls within 16 cycles of ``reg_req`` falling. Two accesses never
overlap, because the protocol does not allow a new request before ``reg_ack`` has fallen.

A write takes effect in the core before ``reg_ack`` rises. Its effects at the other ports follow
within 8 ``clk_core`` cycles after ``reg_ack`` rises, because the configuration is registered
again near each unit. A read returns the value at the cycle in which the core performs it.


Registers
---------

All registers are 32 bits wide and live in the core domain. Reads of unmapped words return 0,
and writes to read-only or unmapped words are ignored. Only the bits of a field are stored.
The other bits of the write data are ignored and read as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - address
     - name
     - access
     - reset
     - fields and write rules
   * - 0x0000
     - ID
     - RO
     - 0x4D525458
     - constant ("MRTX")
   * - 0x0004
     - CONTROL
     - RW
     - 0
     - bit 0 TX_ENABLE, bit 1 RX_ENABLE
   * - 0x0008
     - STATUS
     - RO
     - 3
     - bit 0 TX_IDLE, bit 1 RX_IDLE, each 1 when its direction is disabled and emptied
   * - 0x000C
     - DTU_SIZE
     - RW
     - 128
     - bits 7:0 N. A write is taken only when STATUS reads 3, both enable bits of CONTROL are
       0 and bits 7:0 hold 64 to 128 in steps of 4. Any other write is ignored.
   * - 0x0010
     - DELAY_BOUND
     - RW
     - 16
     - bits 5:0, in symbols. A write with bits 5:0 zero is ignored. The far end must use the
       same bound for the DTUs it sends.
   * - 0x0014
     - RETX_HOLDOFF
     - RW
     - 4
     - bits 5:0, in transmit symbols
   * - 0x0018
     - RRC_MAX_ERRORS
     - RW
     - 0
     - bits 1:0, the most corrected bits that an accepted RRC word may have (0 to 3)
   * - 0x0020 + 4i
     - counter i
     - RO
     - 0
     - 32 bits, wrap around, cleared only by a core reset

Counters
~~~~~~~~

Each counter adds 1 for each event below. An event that is not listed changes no counter.

.. list-table::
   :header-rows: 1
   :widths: 6 9 26 59

   * - i
     - address
     - name
     - event
   * - 0
     - 0x0020
     - TX_DTUS_BUILT
     - a data DTU is closed
   * - 1
     - 0x0024
     - TX_DTUS_SENT
     - a data DTU is picked for the first time
   * - 2
     - 0x0028
     - TX_RETRANSMITS
     - a data DTU is picked again
   * - 3
     - 0x002C
     - TX_IDLE_DTUS
     - an idle DTU is sent
   * - 4
     - 0x0030
     - TX_DTUS_EXPIRED
     - a live entry expires
   * - 5
     - 0x0034
     - TX_DTUS_ACKED
     - a live entry is acknowledged
   * - 6
     - 0x0038
     - RRC_RX_CORRECTED
     - an RRC word with 1 to 3 corrected bits is applied
   * - 7
     - 0x003C
     - RRC_RX_DISCARDED
     - an RRC word is not applied (uncorrectable, more corrected bits than RRC_MAX_ERRORS, or SID
       outside the window)
   * - 8
     - 0x0040
     - RX_DTUS_RECEIVED
     - decoding of a complete DTU from the deframer ends. The count is made in the same cycle as
       counters 9 to 11, up to about 2N + 48 cycles after the DTU's last byte. A DTU whose
       decoding is abandoned by clearing RX_ENABLE is not counted.
   * - 9
     - 0x0044
     - RX_DTUS_CORRECTED
     - a DTU is decoded with 1 to 8 byte errors corrected and is not counted as uncorrectable
   * - 10
     - 0x0048
     - RX_DTUS_UNCORRECTABLE
     - a DTU is uncorrectable or its count is above N-20
   * - 11
     - 0x004C
     - RX_IDLE_DTUS
     - a DTU that is not uncorrectable has a count of 0
   * - 12
     - 0x0050
     - RX_DTUS_RELEASED
     - the release of a DTU to the TPS-TC starts. A DTU cut short by clearing RX_ENABLE counts.
   * - 13
     - 0x0054
     - RX_DTUS_DROPPED
     - a held DTU is dropped past the delay bound, or a data DTU is dropped as stale while the base
       is unknown and an offset is kept
   * - 14
     - 0x0058
     - RX_DUPLICATES
     - a data DTU is discarded as a duplicate
   * - 15
     - 0x005C
     - RX_RESERVE_DISCARDS
     - a data DTU is discarded by the slot reserve
   * - 16
     - 0x0060
     - RX_SPLICE_DISCARDS
     - a DTU is discarded after a new base or a skipped or dropped SID because it has no flag
       bit 0
   * - 17
     - 0x0064
     - RX_SIDS_SKIPPED
     - a missing SID is skipped


Enabling and disabling
----------------------

Both directions are disabled after a core reset. Setting TX_ENABLE or RX_ENABLE starts its
direction from an empty state.

Clearing TX_ENABLE has these effects, in order:

1. ``pms_tx_ready`` and ``tps_tx_ready`` fall. The open DTU, and bytes that have moved but are
   not yet in a DTU, are discarded without a count. A DTU whose count byte has already been
   written is finished and closed, and counts as built.
2. Requests already taken are served with idle DTUs. A DTU that is on ``pms_tx_data`` is
   completed.
3. The window is cleared, including DTUs that were built but never sent, and TX_IDLE rises.
   Entries cleared this way count neither as acknowledged nor as expired.

The SID counter and the transmit symbol count are kept. The SIDs of DTUs cleared unsent never
appear on the line, so the far end sees a gap in the SIDs after a re-enable.

Software must keep TX_ENABLE cleared for at least 2 x DELAY_BOUND + 2 symbols before setting it
again. Each disable can move the SID counter by up to a window, and two of them within the time
for which the far end holds a DTU let a new DTU meet an old one with the same SID there. The far
end then discards the new DTU as a duplicate and acknowledges it.

Clearing RX_ENABLE has these effects, in order:

1. Deframer bytes are ignored from the next cycle, and decoding in flight is abandoned.
2. A byte shown on ``tps_rx_data`` stays until it moves.
3. The buffer, the release table and the output FIFO are cleared, the base and the offset are
   forgotten, no more RRC words are sent and RX_IDLE rises.

The receiver keeps no record of the SIDs it released before. If the far end goes on sending
while the receiver is disabled, or while this block alone is reset, DTUs that were released
before can be released a second time after the new base. The first RRC words of the base ask
again for at most 7 of them (SIDs s - u to s - 1). Software should allow for up to a window of
DTUs delivered twice when it clears RX_ENABLE while the far end is sending, the bound found by
the protocol models of the Mallow-RTX design specification (verification plan).

An RX_ENABLE written while RX_IDLE is still 0 takes effect once the clearing has finished.

DTU_SIZE can change only while STATUS reads 3, so that no DTU of the old size is left in either
buffer. To change N, software clears CONTROL, waits for STATUS to read 3, writes DTU_SIZE and
sets CONTROL again. The far end must change its DTU size at the same time.


Resets
------

Both resets are asserted asynchronously and released through a synchronizer in their own
domain. Each reset must last at least 8 ``clk_reg`` periods (160 ns), alone or together with the
other, and both clocks must run during it.

The length follows from the crossings. A flag between the domains passes a two-flop
synchronizer, so the receiving side sees a change within three of its own edges. After
``rst_reg_n`` is asserted, the core sees the request flag fall, finishes an access in flight and
clears its done flag within six core cycles (79 ns), so it is idle before the register side
leaves reset. After ``rst_core_n`` is asserted, the register side sees the done flag fall within
three ``clk_reg`` cycles (60 ns), so an acknowledge already on its way has risen long before the
core leaves reset. Eight ``clk_reg`` periods (160 ns) cover the longer of the two twice over,
and keep apart the two outcomes of a core reset during a register access described below.

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_core_n`` is asserted, and for two ``clk_core`` cycles after its release,
``tps_tx_ready``, ``pms_tx_ready``, ``pms_tx_valid``, ``pms_tx_sod``, ``tps_rx_valid``,
``tps_rx_sop`` and ``rrc_tx_valid`` are 0. A DTU or packet on the way out is cut short.

Counting the cycle in which ``rst_core_n`` rises as cycle 0, inputs on ``tps_tx``,
``pms_tx_req``, ``rrc_rx``, ``pms_rx`` and both symbol pulses are ignored while the reset is
asserted and in cycles 0 and 1. They are taken from cycle 2 on.

The reset returns every register to its reset value, clears the counters, empties the window,
the buffer and the output FIFO, forgets the base, and sets the SID counter and both symbol counts
to 0. Both directions are then disabled, so the TPS-TC and framer ports take nothing until
software enables them.

The register side is not reset. An access that arrives while the core is in reset waits without
``reg_ack`` and is performed once the core is out of reset. For an access in flight when
``rst_core_n`` is asserted, ``reg_ack`` rises either within the first three ``clk_reg`` cycles of
the reset or after the core has left it.

- If it rises within the reset, the access was performed before the reset, and a write has been
  undone by it.
- If it rises after the reset, the access was performed after the reset (and perhaps also
  before it). A write then holds its value, and a read returns the value after the reset.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_ack`` falls while ``rst_reg_n`` is asserted, and ``reg_req`` is ignored. The core, its
registers and the traffic are not affected. A write in flight before ``reg_ack`` rose takes
effect once or not at all, and always with the value that was sent. A write whose ``reg_ack``
had already risen was performed once. A read in flight is dropped.

The master must lower ``reg_req`` during the reset, as its own reset would. A request that is
high after the release is taken as a new access, and may be one in the first cycle.

Both resets
~~~~~~~~~~~

Asserted together, the two resets put the whole block in its reset state, whatever it was
doing before. Nothing is left in flight.


Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one entry, register or
resource. Where it says that the order is free, either outcome is correct and the testbench must
accept both.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ACK of an entry and a pick of it in one cycle
     - The pick does not see the ACK. The DTU is sent in full and then freed.
   * - NACK of an entry and a pick of it in one cycle
     - The entry is left not pending, because the NACK refers to the copy sent before.
   * - NACK of an entry last picked RETX_HOLDOFF symbols ago or less
     - Ignored for that entry. Other entries of the same run are handled on their own.
   * - RRC word and expiry of one entry in one cycle
     - The entry is freed, and the order is free. It counts as acknowledged or as expired.
   * - framer request while two requests are outstanding
     - Not taken, because ``pms_tx_ready`` is 0. It has no effect.
   * - TPS-TC bytes that move around a request that closes the open DTU by rule (c)
     - The order is free. Bytes that moved up to N cycles before the request can go into the
       next DTU, and longer while no window entry is free. No byte is lost or reordered.
   * - DTU opened within two cycles of a ``pms_tx_sym`` pulse
     - The order is free. Its timestamp is the count before or after the pulse.
   * - arrival of a DTU whose slot is the last free one
     - The DTU is stored and decoded as usual. A DTU whose release has started is held besides
       the 59 of the slot reserve, so up to 60 DTUs other than the next SID are held. With the
       next SID and three slots for arrival and decoding, 60 + 1 + 3 = 64 slots make sure an
       arriving DTU finds a slot. Should none be free, the DTU is ignored and not counted.
   * - next SID arrives in the cycle in which it is skipped
     - The order is free. It is released, or discarded as a duplicate.
   * - DELAY_BOUND written while traffic runs
     - Takes effect at once for every age comparison, in both directions. The order against an
       age update in the same cycle is free, and a skip may still use the old value for up to
       128 cycles.
   * - DTU_SIZE written while STATUS is not 3
     - Ignored. The register keeps its value.
   * - counter read in the cycle of one of its events
     - Either value may be returned.
   * - register write and a core reset
     - See `Core reset alone`_.
   * - register write and a register-port reset
     - Taken once or not at all, with the value sent.
   * - two register accesses
     - Never overlap in the 4-phase protocol.
   * - RRC words between clearing TX_ENABLE and TX_IDLE
     - The order is free. They may be applied or discarded, and never change what is sent.
   * - disable with transfers in flight
     - See `Enabling and disabling`_.
