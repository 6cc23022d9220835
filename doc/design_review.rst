Mallow-RTX design review
========================

The architecture was reviewed against the requirements before any design work. Concrete cases
were worked through ordinary operation, limits, errors and mode changes, and the budgets were
recomputed (findings R1 to R15). A second round on the revised
plan found six more cases (S1 to S6). The protocol models then found three faults in the receive
base rules (M1 to M3), which changed the design after the RTL was written. Every fault below was
shown with a failing case, and the plan or the RTL was changed as stated.

The coverage names a testbench run, a protocol model or a flow check. Every bench run named
here passed in the whole sign-off run R16 (runs record), the protocol models pass under
``make model``, and the flow checks pass in CI.


Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ref
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The count byte sat at byte 2, which enters the encoder long before a following packet
       start tells how many bytes the DTU holds. A short packet followed by silence never closed
       its DTU.
     - serious
     - Byte 2 holds only the packet-start flag and the count moves behind the data. A DTU is
       closed when full, on a packet start, or by a framer request that finds nothing to send.
     - packets run
   * - R2
     - With flop-only ports, ``tps_rx_ready`` falling in the cycle a byte is shown was seen a
       cycle late, and a byte was lost or repeated.
     - serious
     - ``tps_rx_ready`` drives the output load enable and the FIFO read in the cycle it is
       sampled, the one port path with logic. The plan's one gate level was not kept: the layout
       has about ten (2.2 ns at ss), inside the budget (specification, Floorplan, Pins).
     - packets run with random back-pressure, sign-off slack and sdc (port budgets) in run R16
   * - R3
     - With SID s lost and a far-end window of 64 or more, later DTUs filled every slot and the
       retransmission of s found none until the delay bound.
     - serious
     - A slot reserve holds at most 60 DTUs besides the next SID, and keeps one slot for it and
       three for arrival and decoding.
     - reorder run with far-end windows of 64 and 96, message model
   * - R4
     - A register-port reset cleared the held address and data while the core was about to
       perform the access, which wrote 0 to address 0. A core reset cleared read data that the
       other side still showed.
     - serious
     - Only the handshake flags and synchronizers are reset. A write in flight takes effect once
       or not at all, with the value sent.
     - reset_reg and reset_core runs
   * - R5
     - After a far-end restart its ACK 255 retired all live entries here by the modulo-256
       compare, and our receiver took its new SIDs for duplicates.
     - serious
     - RRC words with a SID outside [tail - 1, head] are discarded and counted. The receiver takes
       a new base after a reset, and a far-end restart comes with a retrain, which resets us too.
     - restart run
   * - R6
     - Over the R90 receive macros the met4 ring bars run parallel to met5, and no strap lands on
       both bars. One rail of each macro was left open.
     - serious
     - The grid generator adds met5 straps on the ring bars, found from the macro power pins, and
       ties them to the met4 straps beside.
     - sign-off grid, floorplan check
   * - R7
     - Macros placed flush with the core edge left pins on that face unroutable (``csb1`` and
       ``addr1`` of the TX macros, the north pins of the RX array).
     - serious
     - Every macro keeps at least 25 um from the core edge and the notch.
     - floorplan check, sign-off routing
   * - R8
     - With a full window, an ACK arriving between the pick of an entry and its read freed the
       slot, the framer refilled it, and the far end received a mixed codeword.
     - moderate
     - A picked slot is not freed until its read ends, whether it is acknowledged or expires.
     - retransmit run, window pipeline model
   * - R9
     - Each NACK re-armed the entry, and a loss was sent again at least twice.
     - moderate
     - A NACK sets pending only when the last send is more than RETX_HOLDOFF symbols old. A NACK
       and a pick in one cycle leave the entry not pending.
     - retransmit run, copies per lost DTU, message model, window pipeline model
   * - R10
     - Two requests in consecutive cycles both picked the same entry, because the eligible
       register still showed it pending.
     - moderate
     - The current pick is masked out of the eligible value loaded, and the unsent pointer moves
       in the pick cycle.
     - retransmit run, window pipeline model
   * - R11
     - The plan counted one Golay stage and its unit table two, so the ACK reached the pick in
       cycle 6 with no room for fan-out.
     - moderate
     - The pick reads the acknowledged bits directly. With a fan-out register the ACK reaches the
       pick in cycle 5.
     - retransmit run, no acknowledged DTU starting 13 or more cycles after its word, window
       pipeline model
   * - R12
     - When the DTU holding a packet start was skipped, the rest of that packet was joined to the
       packet before.
     - moderate
     - After a skipped or dropped SID, DTUs without the packet-start flag are discarded and
       counted until the next one with it.
     - reorder run
   * - R13
     - The cell estimate was close to the rule's midpoint. A little buffering would have
       pushed TX_WINDOW to 48 with seven macros, which the floorplan did not cover.
     - moderate
     - The rule counts synthesized instances, takes 64 on a tie, and the generator places three
       to six TX macros. Synthesis counted 40,206 instances at 64 and 36,922 at 48, so the
       window is 48 with seven macros.
     - runs record R00 (first synthesis), floorplan check at three TX macros
   * - R14
     - Soft blockages over the channels pushed the lower TX row's capture flops up to 1.3 mm from
       ``dout1``, which drives only 27.6 fF in a half-period path.
     - moderate
     - Soft blockages only at channel mouths, 100 um where two port faces share a channel.
       The planned placement of capture flops and macro input registers by script before global
       placement was not built: capture flops lie up to 0.48 mm from ``dout`` (specification,
       Memories), and the flow buffers those nets.
     - placed timing report (SRAM capture paths at +3.6 ns at ss), sign-off slack in run R16, floorplan check
   * - R15
     - Tap cells (0.06 to 0.12 mm2) were left out of the outline, so the first placement came out
       at 47 to 48%.
     - moderate
     - Taps are counted in the outline, giving an L core of about 6.0 to 6.2 mm2.
     - floorplan check
   * - S1
     - A destroyed RRC word decodes as valid in about 57% of cases with 3-error correction, and
       about 14% of those retire live DTUs.
     - serious
     - RRC_MAX_ERRORS (reset 0) sets the most corrected bits an accepted word may have. Others are
       discarded and counted. The decoder still corrects 3 for use on a clean line.
     - golay run
   * - S2
     - After an outage longer than the delay bound, SIDs compared wrongly or the link hung.
     - serious
     - Expired entries are freed without an ACK. The receiver forgets its base after a quiet
       delay bound with none held (DELAY_BOUND + 2 symbols since M1), and the next correct data
       DTU sets a new one.
     - restart run, outage, retransmit run, expiry
   * - S3
     - After a core reset, a retransmission received first set a wrong timestamp offset and fresh
       DTUs were dropped. Taking the first SID as the base acknowledged an earlier lost DTU.
     - serious
     - Ages are signed and a negative age lowers the offset. The base is next SID = s - u, with
       u the uncorrectable codewords since the last kept DTU (at most 7), so codewords that
       arrived damaged are asked for again. A DTU before s that never arrived is acknowledged by
       the first word, which we accept to avoid the cycle of M3.
     - restart run, retransmissions first after a core reset
   * - S4
     - A change of DTU size left DTUs of the old size in both buffers.
     - serious
     - Disabling a direction finishes the transfer in progress, clears its window or release
       table and output FIFO, and sets its idle bit. DTU_SIZE is written only while both idle
       bits are set.
     - resize run
   * - S5
     - A framer request during or just after a reset was lost.
     - serious
     - New registered output ``pms_tx_ready``, 0 in reset, while TX is disabled and while two
       requests are outstanding. A request is taken only when it is 1.
     - reset_core run, reset_both run
   * - S6
     - The throughput figures read 1000 with no user data, because idle DTUs were counted.
     - moderate
     - Only full first-time data DTUs count on transmit, and only DTUs delivered and compared at
       the TPS-TC count on receive. Any idle DTU or discard in the interval fails the run.
     - workload run
   * - M1
     - DTU 1 was lost and skipped, and its retransmission, sent at an age equal to the bound,
       arrived after the receiver had kept nothing for a delay bound. The base was forgotten, the
       late copy set a new one and was released after DTU 2.
     - serious
     - The base is forgotten only after DELAY_BOUND + 2 receive symbols with no DTU kept and no
       correct idle DTU, and only with an empty release table and no read in progress.
     - message model (``make model``), restart run with an outage that starts right after a skip
       and lasts one delay bound
   * - M2
     - After a retrain the first DTUs of the new run were lost, and a later DTU without a packet
       start set the base and was released. The TPS-TC joined it to the partial packet it last
       received.
     - moderate
     - Setting the base sets the splice-discard state, so the first DTU released after a base
       carries flag bit 0.
     - message model, reset_core run with the core reset inside a long packet and the first
       bytes at ``tps_rx`` checked for ``tps_rx_sop``
   * - M3
     - With the base at s - 95 and a far-end window above the 60-DTU reserve, each window arrived
       while the receiver waited on the gap left by the one before. The far end expired the gap
       DTUs as the receiver skipped them, every RRC word fell outside its window, and the link
       stayed in that cycle (24% of the line rate at a far-end window of 96).
     - serious
     - The base is next SID = s - u (see S3), and correct idle DTUs hold the base, so a pause in
       the data no longer sets a new one. After a duplicate, idle DTUs stop holding the base, so
       a far end that restarted alone is taken again.
     - reorder run with full far-end windows of 64 and 96 and the delivered share after a base
       (at least 80% of 200 DTU times), restart run


Open points
-----------

Three effects of the final rules remain, and the interface note states them as rules for
software and the TPS-TC. A receiver reset alone can deliver up to 7 DTUs twice, and clearing
RX_ENABLE while the far end keeps sending up to a window. TX_ENABLE must stay cleared for a
minimum time so that the SID counter cannot move past DTUs still held at the far end. The
TPS-TC may hold ``tps_rx_ready`` at 0 only for a limited time, for the same reason on the
receive side.


Checked and sound
-----------------

The first round also recomputed these and found them sound:

- pin counts per edge (22, 62, 11 and 107, now 63 on the notch's south-facing edge with
  ``pms_tx_ready``),
- the RRC information bits, the width of the DTU count and the RS parameters,
- decoder throughput down to N = 64, where Chien has no spare cycle,
- port 0 load on the reorder macros,
- modulo-256 SID and timestamp compares for windows up to 96 and delay bounds up to 63,
- port margins of 6.46, 8.06 and 9.6 ns (5.96 and 7.56 ns at 79 MHz),
- about 2.9 ns left in the half-period SRAM read at 79 MHz against the model's 3 ns,
- about 47 mA per rail, with the eight macros of the plan.

The size of the IR drop and whether 4% of instances is enough for the 79 MHz ECO were not
checked.


Derivative with the planned window
----------------------------------

The specification's section on the derivative ``mallow_rtx_w64`` was reviewed against the
requirements alone, by a reviewer who had no part in it, before its first full pass. The
reviewer worked the outline, pins, the 64-entry pick at 12.66 ns, the SRAM read budget, IR drop
with eight macros and the clock and scan plans through by hand (findings D1 to D13). The
section was then changed as stated. Runs R28 (the block rebuilt after the change) and R29 (the
derivative's first full pass) are in the runs record.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ref
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The requirements allow one design in the repository, and the derivative adds a second
       with its own flow variant, views and limits.
     - serious
     - None to the design. The derivative is the same RTL at the window of 64 that the
       requirements plan, at full size, built by the same scripts; it is no stand-in or study.
       It has its own locked limits, and the block and its revisions stay as released.
     - sign-off lock of both configurations (CI)
   * - D2
     - The three layout steps that the derivative adds (captures and port registers placed
       ahead of global placement, SRAM clock pins moved after the tree) would change the
       block's placement and tree if they ran in the shared scripts.
     - moderate
     - Each step runs only under a setting of the derivative's own settings file; the block's
       settings leave them off.
     - R28: the block's synthesized netlist and final DEFs byte-identical, GDS equal
   * - D3
     - The derivation gives 46.00% utilization, and the table gave 46.99%, read on a detailed
       placement, without saying why.
     - minor
     - Both are stated: 46.00% by the derivation and 46.88% measured at the first placement,
       which adds the port buffers and the scan twins of every flop (the block measured 46.97%).
     - own floorplan check at first placement (CI, R29)
   * - D4
     - The die has no margin on the notch's two inner edges, and the text said the die was
       12 sites and 2 rows larger than the core.
     - minor
     - The wording now gives the margin per edge. The inner edges stay on the die boundary, as
       in the block, because the notch belongs to the chip and its pins sit on those edges.
     - own floorplan check (outline, pin sides)
   * - D5
     - Small figures were off: the TX array is 934.04 um tall, not 934, reaches 86.5 um past the
       notch line, not 87, and the row grid that sets its lower row was not stated.
     - minor
     - Corrected, with the grid rule that places the lower row 27.32 um above the core edge.
     - floorplan generator output, own floorplan check
   * - D6
     - The TX array's lower row faces the south edge across a band of about 27 um, where its
       port 0 write registers and their wires must fit beside the register-port pins.
     - moderate
     - None in the first pass. The block has the same band and routes clean; the derivative is
       judged by its routing.
     - R29: global route without overflow, detailed route and sign-off DRC
   * - D7
     - The text said the chip could take either design with the same neighbours, but the
       larger outline moves every pin.
     - minor
     - The section states that the sides and order are the block's and the coordinates the
       derivative's own, given by its LEF abstract.
     - hand-off LEF of the derivative
   * - D8
     - A literal one-cycle pick (rotate by the head, encode, add, decode) takes about 11.2 ns at
       ss and misses 10.91 ns. The section did not say how the search is built.
     - serious
     - The section now names the block's structure: registered eligible vector, mask from the
       tail, parallel prefix, one-hot clear, no index encoding inside the loop.
     - pick loop slack in the read report (R29); bench runs retransmit and reorder
   * - D9
     - A clock gate in front of the pending bits would put the gate's enable on the pick loop
       and cut its margin by about 1.5 ns.
     - moderate
     - None needed if the pick loop keeps its slack; the gates' setup is timed with the rest.
     - sign-off slack (gating checks); pick loop slack (R29)
   * - D10
     - The read budget listed neither the enable mux nor whether the macro derate adds to the
       cell derate, and was not marked as an estimate.
     - moderate
     - The mux is listed, the macro's 10% derate replaces the 5% cell derate, and the figures
       are marked as estimates on the typical-only view.
     - SRAM read report on every read (R29)
   * - D11
     - A strong driver beside the branch that drives the whole wire to the macro pin gives a
       slow edge on long wires, and a move up the tree has no bound on how early the pin ends.
     - moderate
     - The macro pin keeps its own buffer beside it, and the long wire is driven from a second
       buffer beside the branch (a first trial without it read 0.177 ns at typical). The move
       stops at the first level that leads by 150 ps and at four levels at most. The lead is
       judged at ss only; hold at ff is left to sign-off.
     - own clock report (150 ps at typical); sign-off clocks and hold (R29)
   * - D12
     - The IR estimate took the block's logic power unscaled, about 70 mA per rail.
     - minor
     - Scaled by cell area and clock to about 72 mA per rail, and marked as an estimate.
     - sign-off grid and IR (R29)
   * - D13
     - The 10.91 ns budget leaves out the clock derates on paths whose clock branches part near
       the root, up to about 0.35 ns.
     - minor
     - Stated in the budget; cross-die paths keep a register stage at both ends.
     - sign-off setup at ss (R29)

The reviewer also recomputed these and found them sound: the outline arithmetic (cell and macro
areas, L core, sites and rows, notch share, die area), the keep-outs and strips of both arrays,
pin capacity on every edge, the macro counts, the port budgets, the read budget's arithmetic,
scan chain lengths and the count of window clock gates. From the two documents the reviewer
could not check the macro's abstract and timing model, the run records, the clock tree's real
skew or where the 72,000 instance ceiling comes from.


SRAM clock gating of the derivative
-----------------------------------

The specification's section on the derivative's SRAM clock gating was reviewed against the
requirements alone, by a reviewer who had no part in it, before the gating was committed to the
RTL. Besides the two documents the reviewer read the kit's views of the SRAM macro (Liberty, LEF,
behavioural model and transistor netlist) and of ``sdlclkp``. The reviewer worked accesses
back to back and followed by idle cycles, both ports at once, reset assertion and release,
scan shift and capture, the gate's own checks, setup and hold at the macro pins and the power
arithmetic through by hand (findings G1 to G6). The section and the RTL were then changed as
stated, except for G1.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ref
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Read against the requirements alone, a gated 79 MHz configuration built from RTL under a
       define conflicts with the 79 MHz revision, which is a timing ECO of the frozen 76 MHz
       database: an ECO round with the gates would fail equivalence with the frozen RTL and
       change the frozen clock tree.
     - serious
     - Not adopted. The 79 MHz ECO revision keeps its frozen RTL, tree and free port clocks and
       is not changed. The gating belongs to the derivative alone, which is its own
       configuration built from RTL (finding D1), and the section now says so.
     - block and ECO revision byte-identical to release 1.3 and eco-equiv in the release run R45
   * - G2
     - The macro registers the chip select on the rising edge and drives its word line and
       sense enable from the registered select and the low clock phase. A gate that passes
       only the sampling edge stops the clock low after an access, with the word line of the
       last row and the sense enable on until the next access, a state a free clock never
       makes. After power-up a port that was never accessed keeps an unknown internal select.
       No view that sign-off reads shows either.
     - moderate
     - Each gate also passes the edge after an access (register ``accessed``), so the macro
       samples an inactive select before its clock stops, and the core reset holds every port
       clock running. For isolated accesses this doubles the gated edges.
     - bench and gate-level runs (no read changes); four-state run after both resets; power
       figure of R41
   * - G3
     - The view charges the same 13.8 pJ on selected and unselected edges of both ports,
       although an unselected edge in the macro's netlist only clocks its input registers. The
       34.9 mW, 1.7 mW and 98 mW follow from the view and say little of the silicon saving.
     - moderate
     - The figures are marked as estimates of the sign-off model. The saving per edge is not
       measured on the macro's netlist; this stays open and is listed among the weaknesses.
     - not covered: no circuit simulation of the macro was run
   * - G4
     - The core reset asserted just before a rising edge changes the enable inside the gate's
       setup window, and the gated edge can be a narrow pulse. The section also credited the
       register-port reset with setting the chip selects.
     - minor
     - The section states that a core reset can cut short an access as with a free clock, that
       no macro content is used after a core reset, and that the register-port reset alone
       leaves the port clocks alone. With the ``accessed`` registers set by the reset the
       enable of a port that was just accessed stays on through the assertion.
     - reset_core, reset_reg and reset_both runs
   * - G5
     - The layout paragraph both had the SRAM clock step absorb the gate's delay and counted
       that delay against the read budget and the macro's hold.
     - minor
     - One arrangement is stated: the gate takes the place of each pin's own buffer, the step
       measures at the macro pin, read pins keep their lead, and TX write pins arrive after the
       registers by the gate's delay, with its figures at ss and ff.
     - clock report (gate delay per pin), read report and read clock report at ss and ff
   * - G6
     - The read budget, the read clock report and hold at the macro pins rest on the macro's
       typical-only view at both corners, and the section did not say so.
     - minor
     - Marked as estimates, with the view that sign-off reads at each corner.
     - sign-off configuration of the derivative

The reviewer also recomputed these and found them sound: the clock power per pin and in all,
the gates' own power, the gate's function and its delay, ordinary and back-to-back accesses,
both ports at once, the gate's setup, the pulse width at the macro, scan with the test enable
tied off, the first access after reset, and one gate for each of the sixteen pins. From these
inputs the reviewer could not check the run records, the 400 ps lead and the read report, the
claim of an unchanged block netlist, the macro's behaviour with its clock stopped, and hold of
``dout`` after the macro's rising edge, for which the view has no arc.

86 MHz grade of the derivative
------------------------------

The specification's section on the derivative's 86 MHz grade was reviewed against the
requirements alone, by a reviewer who had no part in it, before any layout change of the grade.
The reviewer had only the two documents and checked every derivation by hand (findings H1 to
H14). The section was then changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 26 18

   * - id
     - finding and failing case
     - severity
     - fix
     - covered by
   * - H1
     - The read clock lead had no upper bound, and a larger lead was offered as the first means
       for the read. A read pin that leads its capture flops by L gets the rising edge that
       ends the read L early, and the kit's behavioural model makes ``dout`` unknown 1 ns after
       that edge. The view has only a falling-edge arc, so sign-off's hold check cannot see it.
       Run R43 had leads of up to 1.38 ns at ss.
     - serious
     - The section states the hazard and bounds every read pin's lead over its latest capture
       flop to under 1.0 ns at ss on the final extraction, with the wire and enable mux as the
       margin. The lead target stays at 0.40 ns, and the read is mended by delaying the capture
       flops of the one pin that cannot lead. The 79 MHz derivative's larger leads stay listed
       as a weakness of release 1.4.
     - read report, clock pins table (earliest and latest capture arrival), R48 and R50
   * - H2
     - The rule for shared files let a change for the grade touch the block's RTL, and equal
       bytes do not keep every sign-off result: the define-guarded gating code of release 1.4
       left the block's netlist the same bytes and still cost it one mutant.
     - serious
     - No RTL change is made for the grade. A script gains a step only behind a setting that the
       grade's settings alone set, and the release run rebuilds the other three configurations
       and compares their files with release 1.4.
     - R50: byte comparison and SIGNOFF PASS of all four configurations
   * - H3
     - The read target has 0.09 ns of margin by the budget, less than the 0.23 ns that the
       extraction took from a pin's estimated lead in run R34, yet steps were to be judged at
       placement.
     - moderate
     - Reads are judged on the routed layout's extraction (read report), which the flow reaches
       in minutes, and read clock pins on sign-off's extraction.
     - R47 and R48 read reports on the final layout; R49 read clock report
   * - H4
     - The read budget counts half a period from the falling edge and states no duty cycle.
       A 49/51 clock costs about 0.12 ns.
     - moderate
     - The section states that the limits give a 50% waveform with 0.4 ns of uncertainty, which
       the read carries, and that a chip with a worse duty cycle must say so. The 1.5 ns target
       is not changed.
     - not covered by a run; the duty cycle is the chip's
   * - H5
     - The requirements name only 76 and 79 MHz, and the section did not say where the 86 MHz
       grade comes from.
     - moderate
     - The section states that the grade is a level of its own whose targets are its locked
       limits. The limits are locked before its first layout.
     - lock check (LOCK PASS), every run
   * - H6
     - The period stands in three places, and a settings file that set it before including the
       derivative's would lay the grade out at 12.66 ns while sign-off checks 11.63 ns.
     - moderate
     - The grade's settings set the period after the include, the synthesis key holds the
       period, and the section names the three places. Sign-off times at the limits' period.
     - R47 synthesis log (11.63 ns); sign-off setup of R49
   * - H7
     - Integration facts were missing: the cell name of the views, the grade's own insertion
       delay, the neighbours' external delays at 11.63 ns, the supply current.
     - moderate
     - An integration subsection, and the integration notes give the grade's clock arrival per
       corner, power and current per rail, and which views a chip uses.
     - integration notes from R49
   * - H8
     - No size or utilization figure for the grade, which is synthesized anew in the
       derivative's outline at 46.88%.
     - minor
     - The first layout records instances, cell area and utilization, and the own floorplan
       check judges them.
     - R47; own floorplan check in R50
   * - H9
     - "Takes 1.03 ns from each" holds only for full-cycle slacks.
     - minor
     - Full-cycle slacks lose 1.03 ns, reads 0.515 ns, and the register port nothing.
     - section text
   * - H10
     - 35.4 mW scaled by 12.66 / 11.63 is 38.5 mW, not 38.6, and the 108 mW target is checked
       nowhere.
     - minor
     - Corrected to 38.5 mW. The power figure of the grade's sign-off is compared with 108 mW
       in the run record and the README.
     - R49 power figure
   * - H11
     - The port register target was stated at ss only.
     - minor
     - At every corner, as the clock report checks it.
     - own clock report in R50
   * - H12
     - "The gate is clocked no later than those registers" does not hold for the TX write gates,
       which stand at about the mean arrival.
     - minor
     - The section states where read and write gates stand and that sign-off's setup and hold
       checks cover every gate's enable.
     - sign-off setup and hold at ss and ff (R49)
   * - H13
     - Rows were missing for the clock-domain maximum delay and for hold.
     - minor
     - Both rows added. Setup and hold at the macro input pins are given by the read clock
       report, not in the table.
     - R49 read clock report
   * - H14
     - ``tps_rx_ready`` is an input, the pick loop's report was not named, and the memory
       section gave the Liberty read as 0.5 ns against 0.40 ns elsewhere.
     - minor
     - "Behind its input pin", the read report named, and the memory section gives the view's
       0.38 to 0.53 ns.
     - section text

The reviewer also recomputed these and found them sound: the period, the logic budget of
9.93 ns, the expected slacks of register to register, the pick loop and ``tps_rx_ready``, the
port budgets, the read budget of 2.115 ns and its expected 1.59 ns, the power of 99.4 and
102.5 mW, 57 mA per rail, the expected IR drop, and the clock rules at 11.63 ns.

Read data hold
--------------

The specification's section on read data hold was reviewed against the requirements alone,
by a reviewer who had no part in it, before the layout changes of release 1.6 were made. The
reviewer had only the two documents, the kit's behavioural SRAM model and its cell libraries,
and worked each read pin of both speed grades at both corners, the widest spreads, the grade's
delayed capture flops and a gated pin by hand (findings J1 to J10). The section was then
changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 26 18

   * - id
     - finding and failing case
     - severity
     - fix
     - covered by
   * - J1
     - The clock step's cap of 0.75 ns on the estimated lead over the latest flop breaks the ff
       bound. A pin at 0.75 ns with the 0.244 ns that the extraction added gives 0.994 ns at ss,
       and with ff leads at 0.356 to 0.420 of the ss ones, 0.354 to 0.417 ns at ff, over 0.35 ns.
       The section did not say at which corner the cap is estimated.
     - serious
     - The cap is derived from the ff bound: 0.35 / 0.42 - 0.244 = 0.58 ns at ss on placement
       estimates, which also keeps the ss lead under 0.83 ns.
     - R55 and R57: the derivative's read clock report on sign-off's extraction
   * - J2
     - The window is too narrow for the grade, and "every pin can fit by its level alone" is
       wrong. The grade's RX buffer 3 ``clk0`` (spread 0.334 ns, ff ratio 0.38) needs an
       earliest lead between 0.425 and 0.587 ns for its reads and the ff bound, narrower than
       the 0.244 ns error of the estimates. The derivative's RX buffer 3 ``clk0`` has levels
       1.438 ns apart.
     - serious
     - The section gives the reads' lower edge for each speed grade and the coarse levels as
       the reason for the delay cells. The grade keeps its clock step and gets a delay cell on
       the routed database, judged on the routed extraction.
     - R53 (the estimate rule on the grade, reads 1.422 ns) and R54
   * - J3
     - The timing simulation may be blind. The model has no timescale, so its 1 and 3 take the
       units of what is compiled before it. At ff it runs 1 ns, about three times H, and cannot
       fail. At ss the claim of passing a pin 0.36 ns over the bound holds only with negative
       hold limits modelled. Release 1.5's derivative pin leads its latest flop by 1.672 ns,
       over 1.357 ns, so the ss simulation should fail on it. Reads of data that are later
       dropped are never checked at a port.
     - serious
     - The simulation sets 1 ns / 1 ps for every file that has none and is run first on
       release 1.5's derivative as the input it must fail on. The section states what each
       corner can and cannot test, and that only a read whose data reach a port are checked.
     - R56
   * - J4
     - Neither the 0.05 ns hold uncertainty nor the 5% derates are in the bound. Taken off B at
       ff, eight of the grade's pins would fail.
     - moderate
     - The section states that the bound is on midway arrivals and that the ff margin of
       0.094 ns is all that covers the uncertainty and the derates, which is thin. Not changed
       further, and listed as a weakness.
     - none: listed
   * - J5
     - The grade's delayed capture flops were not described, so their ff scaling, clock slew
       and hold time could not be checked.
     - moderate
     - The section names the cells (``clkdlybuf4s15_1`` and ``clkbuf_8`` on each of four leaf
       nets), their delays, the pin's leads at both corners and the flops' clock pin slew of
       139 ps.
     - R51, R48
   * - J6
     - The ff hold H = 0.35 ns was weakly founded: the quoted ratio 0.34 to 0.39 did not match
       the table's 0.356 to 0.420, and the ss figure is the model's arbitrary 1 ns.
     - moderate
     - The ratio is stated from the table and H at ff is taken under its lowest value. The
       lack of a characterised hold for the macro is stated.
     - section text
   * - J7
     - "A lead near 0.4 ns is enough" for the derivative's reads was not derived.
     - moderate
     - The section derives the reads' need at 12.66 ns from the read report (about 1.7 ns plus
       the lead), so any lead of 0 or more keeps 1.5 ns.
     - R52 and R55 read reports
   * - J8
     - The grade's planned delay cell is marginal: a lightly loaded ``clkbuf_1`` takes only
       about 14 ps more than needed off the ff lead, and the block's ECO rule freezes the
       clock tree.
     - moderate
     - The ECO takes the delay cell that brings the pin under the bound with margin at both
       corners, judged on the routed extraction. The section states that the freeze is the
       block's ECO revision's rule, not the grade's flow.
     - R54
   * - J9
     - The gated, reset and scan cases were sound but unstated.
     - minor
     - The section states them, and that the capture flop's enable selects ``dout`` only in
       the cycle after a read.
     - section text
   * - J10
     - Wording: the sign of a lead, the block's eleven read pins beside the derivative's
       twelve, and ff spreads missing.
     - minor
     - The sign and the block's pins are stated. The ff spreads are in the read clock reports
       of R51.
     - section text

The reviewer also recomputed these and found them sound: the margins of 0.357 and 0.094 ns,
every spread of the table, every earliest lead at or above 0, the two pins outside the window,
and the capture flops' hold times against the cell library.

Spare cells and the metal revision
----------------------------------

The specification's sections on spare cells and the metal revision were reviewed against the
requirements alone, by a reviewer who had no part in them, before the derivative's layout took
its spares. The reviewer worked the reach of a cluster to the STATUS read mux and to the window
count, a patch that needs a flop, the scan and clock of a used spare flop, a held met4 wire
across a patch route and the frozen check of a reconnected tie cell, with hand figures at ss
from the kit's libraries (findings K1 to K22). The sections and the flow were then changed as
stated. The first layout with spares (R59) took the reviewed draft's mix, and R60 the mix that
the review led to.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 26 18

   * - id
     - finding and failing case
     - severity
     - fix
     - covered by
   * - K1
     - The reach rules bound only what a spare drives. A tapped net keeps its driver, which must
       also drive the wire to the patch's cluster. A count register 370 um from its cluster adds
       86 fF, and an ``sdfrtp_1`` Q with 20 fF on it would reach 1.37 ns of slew.
     - serious
     - Gates go to the cluster nearest their inputs' centre, a net is tapped only at a driver
       of drive 2 or more, and sign-off's electrical check judges every tapped net. After R62,
       where address terms built 300 to 500 um from their registers broke the slew limit on 45
       pins, the units most likely to change got clusters of their own at their registers'
       centroid.
     - R61, R62, R63 and the metal revision's sign-off
   * - K2
     - A hop of 370 um plus two cluster extents is 410 um, the whole ``buf_2`` reach, and a hop
       to a moved cluster can reach 740 um.
     - serious
     - The hop buffer is ``buf_4`` (737 um reach), two a cluster. The ECO measures each hop
       between placed spares, takes the one nearest the load within 450 um, and stops where none
       is left.
     - R60, the metal revision's run
   * - K3
     - A met3 hop that ends at one ``buf_2`` input meets the antenna rule only to about 275 um,
       and a metal-only change can add no diode.
     - serious
     - A ``buf_4`` input allows about 450 um, the hop limit. The ECO route checks antennas and
       mends them by metal bridges alone, or fails.
     - the metal revision's route and sign-off antenna check
   * - K4
     - Delta was built only over register outputs, ports and macro outputs, so the STATUS address
       decode would be rebuilt from 14 address bits over two or three clusters.
     - serious
     - Nets of the released netlist that exist in the layout and hold wherever a part holds are
       taken for it, as an AND cover on the part's truth table, where the tap rules allow. In
       R61 the address part became two gates on two decode nets, but one tap broke the slew limit
       and one lost its met4 wire. With the rules that followed (a driver of drive 2 or more, no
       met4 wire) no decode net qualifies, and the address part is built anew in two groups.
     - R61, R62 patch logs
   * - K5
     - With the nearest spare of each function, a cone with two gates of one function spills to
       a second cluster, which spends its only buffer.
     - moderate
     - A part that needs more than a cluster is split into groups that fit one each, and each
       group goes whole to the nearest cluster that can take it, a spare of another kind with a
       tie level (a NOR2 as ``o21ai_1``) included. The mix gained a second NAND2 and NOR2, so
       ``live_count == 64`` fits one cluster.
     - R60, R62 spare report
   * - K6
     - No path budget was given.
     - moderate
     - The run record gives the worst slack through the patch at ss, which sign-off judges.
     - the metal revision's sign-off run
   * - K7
     - ``xor2_1`` reaches 81 um, but no distance from ``read_hold[2]`` to a cluster was given.
     - moderate
     - The XOR is placed first, on the cluster nearest its register, and a repeater follows
       where it is farther than the gate reach. The spare report gives the distance.
     - the metal revision's spare report
   * - K8
     - Nothing said how the other wires are held or what happens where met1 to met3 are full.
     - moderate
     - Every other net is held as special wiring in a session of its own, the changed nets are
       routed there on met1 to met3 and spliced back, and the route fails on any violation.
     - the metal revision's route
   * - K9
     - The [frozen] layers check compares the database with a DEF, not the GDS that the masks
       come from, and holds no special net or clock wire on met1 to met3.
     - moderate
     - A script compares both DEFs net by net, special nets and fill included, and an XOR of the
       GDS on via3 to met5, their pins and fill must be empty. Both were seen to fail on the
       grade's layout.
     - own checks metal-compare and metal-held-layers
   * - K10
     - A registered bit 2 would stop the ECO, because a new register has no mapping procedure.
     - moderate
     - The section says that a spare flop keeps its name and must be paired by behaviour, which
       has not been tried. This patch needs no flop.
     - open, listed
   * - K11
     - The rules for a used flop leave its reset domain, a reset value of 1, an enable and the
       spares' dont_touch open.
     - moderate
     - The section gives the reset of the flop's own clock domain with recovery and removal
       timed, an inverted register for reset 1 and the mux for an enable. The ECO lifts
       dont_touch on the spares that it reconnects.
     - section text, the metal revision's ECO
   * - K12
     - A used spare flop is a plain flop off the chains, so full scan is lost for it, and the
       floorplan check does not know the spare flops.
     - moderate
     - The floorplan check counts spare flops with a tied clock apart and fails on any other
       plain flop. Scan spares stitched into the chains were not taken, and a used spare flop
       stays untested, which is listed.
     - R60 own checks, open for a used flop
   * - K13
     - The clock targets do not bound what a new sink does to its leaf, and an ``except`` name may
       waive more than the clock tree.
     - moderate
     - The section asks for the same clock gate's leaf within the gate reach, the arrival shift
       of the leaf's sinks, and the ``except`` entry as the failure prints it.
     - section text
   * - K14
     - Undoing every tie of a used spare leaves unused pins open, which the equivalence check
       reads as 0.
     - moderate
     - Every pin of a used spare goes to the patch or to a tie level, LO or the tie's HI.
     - the metal revision's ECO
   * - K15
     - Nothing proves that only the spares, the tapped nets and ``read_hold[2]`` were rewired.
     - minor
     - The ECO writes its changed nets, and the DEF comparison fails on any other net that
       changed.
     - own check metal-compare
   * - K16
     - The tie net's fanout of 27 was not compared with the limit.
     - minor
     - A tie drives 29 pins in the final mix, which sign-off's electrical check accepts.
     - R60 sign-off
   * - K17
     - Software cannot tell whether bit 2 is mapped, because every configuration keeps the ID.
     - moderate
     - Not taken: the ID register is a constant of the interface, and the revision is told
       apart by its views. Listed.
     - open, listed
   * - K18
     - The clock of ``read_hold[2]`` was not stated.
     - minor
     - It is on the core clock, and the new path is timed at 12.66 ns.
     - section text
   * - K19
     - The revision's place beside the 86 MHz grade and its timing model claim were not backed.
     - minor
     - The revision replaces the 79 MHz derivative only, and the grade keeps its layout without
       spares. The views of the revision are written as the derivative's.
     - section text
   * - K20
     - Figures: the distance is 1.28 mm, 1.06% was over the budget, and met3's own resistance
       was not used.
     - minor
     - The section gives the final mix's 1.29% and says why it is over 1%. The resistance used
       is the higher met2 figure, which is on the safe side.
     - section text
   * - K21
     - The count of spares for an AND-OR form was wrong.
     - minor
     - The sentence was taken out with the mix's new text.
     - section text
   * - K22
     - The test cases were not listed against the rules, and no read in the first cycle after
       each reset was named.
     - minor
     - The section lists the five cases with the first read after each reset.
     - section text, the window-full case

Second metal revision
---------------------

The specification's section Second metal revision, with Spare cells and Metal revision as
context and the interface note's Registers, Window full, Window full seen and Revision as the
patch writes them, was reviewed against the requirements alone by a reviewer who had no part in
them. The reviewer worked a clearing write that meets a full window, a core reset, the clock
leaf's driver with one more sink, hold on the new flop at ff, the frozen check's clock-tree item,
equivalence of a spare flop that keeps its name and the reach of the REVISION decode (findings
L1 to L18). The review read the first draft, after the patch and its tests (R69) and a first
trial layout (R70) but before any layout was taken. The sections, the note, the tests and the
flow were then changed as stated, and the layout of R73 is the first made under all of them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 26 18

   * - id
     - finding and failing case
     - severity
     - fix
     - covered by
   * - L1
     - The 150 um clock leaf rule rests on a signal reach. 150 um is 34.8 fF before the CLK
       pin, the leaf is routed again whole, and its present load and transition at tt are not
       given, so nothing shows that 150 ps, the 0.3 ns port register spread or the 4.0 ns mean
       insertion delay still hold.
     - major
     - The rule stays a filter, with its figure corrected, and the leaf must feed no port
       register. The run record reports the leaf's load, transition and each sink's arrival
       before and after, and sign-off's clock checks judge the targets.
     - R73 record, sign-off of R73
   * - L2
     - Hold on the flop's D at ff is not argued, and no cell can be added once sign-off finds a
       miss.
     - major
     - The section lists the new paths and states the hold condition. The run record gives the
       worst hold slack at ff on the flop's D, ``read_hold[1]``, ``read_hold[3]`` and each sink
       of the leaf.
     - R73 record, sign-off hold check
   * - L3
     - Drive-1 nets within 150 um of the inputs' centre may be tapped although such a gate
       reaches 79 to 94 um, and the distance to the spare is not counted. The run cited is R62,
       not R61.
     - major
     - The 150 um rule only admits candidates. A net of drive 1 or less that feeds a spare beyond
       79 um of its driver is taken through a spare buffer where one is left, farthest first,
       and warned of otherwise. Run reference corrected.
     - R72 and R73 (two taps over the slew limit in R70 traced), sign-off slew check
   * - L4
     - The bridge's clusters have too few spares left, both XORs among them, so a rectifier goes
       far and the old D net reaches it with no rule. Rule 6 and the first mapping disagree on
       the rectifier's anchor.
     - major
     - The spares left at the bridge are counted in the section. A proved OR replaces the XOR,
       the rectifier is anchored at its register, and a weak old D driver is rectified at its
       inputs. Rule 6 is withdrawn.
     - R70 (old D at 2.98 ns), R72 (0.838 ns), R73
   * - L5
     - How the spare flop is paired with ``window_full_seen`` is not said, and a wrong pairing,
       an inversion, a gated clock or a register-port reset could pass unseen.
     - major
     - The run record quotes what the equivalence check reports of the pair, and sign-off's
       gate-level bench runs the bench with the window-full-seen case on the final netlist.
     - sign-off equivalence and gatesim of R73
   * - L6
     - Software that waits for STATUS = 3, as the old DTU_SIZE rule said, waits for ever once
       the window has been full.
     - major
     - The note's STATUS and DTU_SIZE rows and the integration notes say that idle is bits 0 and
       1 alone, or that such software first writes 8.
     - the window-full-seen case (a DTU_SIZE write at 0xB, a write of 8 at 0xB)
   * - L7
     - "Full" meant two things, and the patch text did not say that a set wins over a clear.
     - minor
     - The note defines full(c) and gives the next state, with the worked cases of an entry
       freed in cycle F.
     - note text, the model's self-test
   * - L8
     - The Order rule needs the access at least two core cycles after ``reg_req`` and a
       one-cycle strobe, neither stated, and a read meeting a fill had no rule.
     - minor
     - The note states one cycle, at least three core cycles after ``reg_req`` (a register and a
       two-stage synchronizer), and gives the read the same rule.
     - note text, the window-full-seen case
   * - L9
     - The flop's reset net is undefined on the layout's buffered tree, and a nearby register
       of the register-port domain would clear the bit on that reset alone.
     - minor
     - The reset is the layout net of the nearest register that the patched netlist resets from
       the same net, a branch of the core reset tree.
     - the window-full-seen case's resets, sign-off recovery and removal
   * - L10
     - The bench cases were not listed, and a register-port reset during a clearing write had
       no outcome.
     - minor
     - The section lists the cases, and the note allows either value after that reset.
     - the window-full-seen case
   * - L11
     - The ``except`` entry did not say what the failure prints, nor that exactly one entry is
       allowed.
     - minor
     - The table quotes the failure line and allows exactly the one flop, from the ECO's report.
     - sign-off frozen check of R73
   * - L12
     - The floorplan check, read literally, fails on the tied spares, and takes the flop's name
       from the ECO without confirming it.
     - minor
     - The check counts the tied spares apart and confirms that the named flop is a spare on a
       leaf of the tree. The test notes list the flop and its cone.
     - the floorplan own check of R73
   * - L13
     - The Registers table gave STATUS as read only and REVISION with no configuration.
     - minor
     - STATUS is RO with bit 3 W1C, and REVISION reads 2 in the second revision alone.
     - note text
   * - L14
     - The RTL check, a mask check against the derivative and the run record's contents were
       missing.
     - minor
     - Added to the section.
     - sign-off rtl check of R73, R73 record
   * - L15
     - The flop's selection order, the stop rule and the figure of 8 spares were not given.
     - note
     - The section gives the order, the stop and where 8 comes from.
     - section text
   * - L16
     - The new timing paths and the crossing of ``access_wdata[3]`` were not listed, nor why
       taps follow buffers eight deep.
     - note
     - Listed, with the reason (five repeaters of the first revision).
     - sign-off timing and crossings of R73
   * - L17
     - Synthesis might gate the new register, which would break the leaf rule and the pairing.
     - note
     - The patched netlist clocks it from ``clk_core`` directly, and the rule follows the
       register's own clock net.
     - R73 record
   * - L18
     - Every configuration that reads REVISION as 0 was not listed.
     - note
     - The note lists them and says what software cannot tell apart.
     - note text
