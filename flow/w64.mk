include $(PROJECT_DIR)/flow/config.mk

# The derivative with the planned window of 64 DTUs and eight SRAMs, built
# from the block's RTL and scripts and closed at 79 MHz. Only what differs
# from the block's settings stands here, by stage.
export FLOW_VARIANT = w64

# SYNTHESIS
export TX_WINDOW = 64
export SYNTH_DEFINES = MRTX_TX_WINDOW=$(TX_WINDOW) MRTX_SRAM_CLOCK_GATE=1
export MRTX_CORE_PERIOD = 12.66

# FLOORPLAN
# The outline is derived as the block's was, from the derivative's own
# synthesized cell area, eight macros and the taps at 46% over the L core
# (flow/outline.py), and written here as numbers.
export DIE_AREA = 0 0 2751.72 2951.20
export CORE_AREA = 5.52 5.44 2746.20 2945.76
export NOTCH_AREA = 1380.92 1479.68 2751.72 2951.20

# PLACEMENT
# Read captures are followed through their enable mux to the flop, and the
# port registers are placed beside their pins, so that global placement
# starts with both where the plan puts them.
export MACRO_REGISTER_ENABLE_MUX = 1
export PORT_REGISTER_REACH_UM = 20
export PORT_REGISTER_PORTS = tps_* pms_* rrc_* reg_*

# CLOCK TREE
# Each read SRAM clock pin is driven from its capture flops' branch, at
# most eight levels above their leaf, and leads the earliest of them by
# 400 ps on placement estimates; short of that, it takes the level where it
# arrived earliest. A clock buffer repeats its wire at least every 400 um.
# The first pass (one buffer on the whole wire, 150 ps, four levels) left
# one pin 128 ps after its earliest capture flop in sign-off's extraction
# (run R32), and six levels on one buffer brought a 1.4 mm wire with a
# 0.74 ns edge whose delay the estimates put 0.5 ns short (run R33).
export SRAM_CLOCK_ON_CAPTURE_BRANCH = 1
export SRAM_CLOCK_DRIVER = sky130_fd_sc_hd__clkbuf_8
export SRAM_CLOCK_INVERTER = sky130_fd_sc_hd__clkinv_4
export SRAM_CLOCK_REPEATER = sky130_fd_sc_hd__clkbuf_8
export SRAM_CLOCK_REPEATER_UM = 400
export SRAM_CLOCK_LEVELS = 8
export SRAM_CLOCK_LEAD_NS = 0.40

# A read pin may lead its latest capture flop by at most 0.58 ns at ss on
# placement estimates. Sign-off's extraction added up to 0.244 ns to such a
# lead, and the ff lead was up to 0.42 of the ss one (run R51), so a pin at
# the limit stays under the read data hold bound of 0.35 ns at ff and
# 1.0 ns at ss. A level that leads by more is tried behind each delay cell in
# front of the pin's own gate. In release 1.5 the receive buffer's macro 3
# port 0 went from 0.002 ns on level 6 to 1.44 ns on level 7, and its latest
# capture flop was 1.67 ns behind it in sign-off's extraction (run R51).
export SRAM_CLOCK_LEAD_MAX_NS = 0.58
# clkdlybuf4s50_2, 0.07 ns slower than the _1, fills the step in which the
# receive buffer's macro 3 port 0 fell back to level 5, estimated 0.345 ns
# ahead of its earliest capture flop and 0.001 ns ahead in sign-off's
# extraction (run R55).
export SRAM_CLOCK_TRIM_CELLS = sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 \
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2

# Spare cells for metal-only fixes, in clusters on a grid over the rows,
# put into free sites after the tree and its repair with their inputs tied
# low. The mix, the pitch and the keep-out are derived in the
# specification (Spare cells).
export SPARE_CELLS = 1
export SPARE_PITCH_UM = 370
export SPARE_CLUSTER_REACH_UM = 20
export SPARE_MACRO_KEEPOUT_UM = 2
export SPARE_CLUSTER_CELLS = nand2_1:2 nor2_1:2 inv_1:1 buf_4:2 and2_1:1 or2_1:1 mux2_1:1 xor2_1:1 \
  a21oi_1:1 o21ai_1:1 dfrtp_1:1
# Clusters of their own among the registers of each unit most likely to
# change, as unit, register groups and clusters at each group's centroid:
# three clusters at the register bridge, one for each of two groups of the
# window tracker's registers, one at its window count registers, and one
# for each other unit. A unit with a wildcard names its registers itself.
# The count registers' Q pins reach no grid or group cluster within their
# tap reach on the layout of the mended RTL (224 um, 0.93 ns at ss), and
# two clusters at the bridge left no buffer for the weak taps of a second
# patch there (runs R78 and R79).
export SPARE_UNIT_CLUSTERS = u_reg_bridge:1:3 u_registers:1:1 u_tx_window:2:1 u_tx_window.live_count*:1:1 u_tx_pick:1:1 u_rx_release:1:1
export SPARE_UNIT_REACH_UM = 40

# GLOBAL ROUTE
# At the south-east corner of receive macro 3, where the wires along the
# macro's east edge turn round it, one gcell edge ended one met2 track over
# its capacity less the 10% reserve once the spare cells were in, with
# tracks still free. Detailed routing may take that track from the reserve.
export GRT_RESERVE_TRACKS_MAX = 1

# HOLD ECO
# On the routed database, a port register clocked over 0.25 ns after the
# mean at ss loses the single-load buffer above its leaf. In run R41 one RX
# address register ended 0.301 ns after the mean, against 0.3 ns.
export PORT_REGISTER_LATE_NS = 0.25
# A read pin that leads its earliest capture flop by less than 0.1 ns at ss
# on the routed extraction has the clkbuf_8 of its line swapped for buf_12,
# about 0.08 ns faster each at ss. In run R80 TX queue macro 1 port 1 hung
# 2.0 mm from its branch through a driver and four repeaters. It led by
# 0.243 ns on estimates but arrived 0.027 ns after its earliest flop on the
# routed extraction and 0.001 ns after it in sign-off's.
export SRAM_READ_LEAD_MIN_SLOW_NS = 0.10
export SRAM_READ_FAST_REPEATER = sky130_fd_sc_hd__buf_12
