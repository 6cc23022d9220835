export DESIGN_NAME = mallow_rtx
export DESIGN_NICKNAME = mallow_rtx
export PLATFORM = sky130hd
export FLOW_VARIANT = base

PDK_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_MASTER = sky130_sram_2kbyte_1rw1r_32x512_8

# LIBRARIES
# The SRAM view is a run-time copy without its 0.04 ns pin slew limit,
# which no driver meets and which stops repair at the slow corner.
export SRAM_LIB = $(FLOW_BUILD)/views/$(SRAM_MASTER)_TT_1p8V_25C.lib
export SRAM_LIB_FAST = $(FLOW_BUILD)/views/$(SRAM_MASTER)_TT_1p8V_25C_fast.lib
# The SRAM LEF states no antenna gate area, so a run-time copy gives each
# input pin one and the router protects the nets into it.
export SRAM_LEF = $(FLOW_BUILD)/views/$(SRAM_MASTER).lef
export SRAM_ANTENNA_GATE_AREA = 0.06
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_MASTER).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(PDK_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB_FAST)
export LIB_FILES = $(SLOW_LIB_FILES)

# PARASITICS
# Estimates and the final extraction take the kit's calibrated rules for the
# slow corner.
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# SYNTHESIS
export SDC_FILE = $(PROJECT_DIR)/constraints/mallow_rtx.sdc
export TX_WINDOW ?= 48

# FLOORPLAN
# The outline was fixed at RTL freeze. The specification derives it from the
# synthesized cell area at 46% utilization over the L core; the generator
# places macros, pins and blockages on these figures (x1 y1 x2 y2 in um, the
# notch up to the die's northeast corner).
export DIE_AREA = 0 0 2583.82 2771.68
export CORE_AREA = 5.52 5.44 2578.3 2766.24
export NOTCH_AREA = 1296.74 1389.92 2583.82 2771.68
export CORE_UTILIZATION_TARGET = 0.46
export FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
# No halo, so that the macro placer lays no soft blockages in the channels.
export MACRO_PLACE_HALO = 0 0
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export RX_MACRO_PATTERN = *rx*
export TX_MACRO_PATTERN = *tx*
export SKIP_REPAIR_TIE_FANOUT = 0
export TIE_SEPARATION = 5

# TAPS
export TAPCELL_TCL = $(PROJECT_DIR)/flow/taps.tcl
export TAP_DISTANCE_UM = 14
export MACRO_ROW_HALO_UM = 2
export ROW_MIN_WIDTH_UM = 14

# GRID
export PDN_TCL = $(PROJECT_DIR)/flow/grid.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/post_grid.tcl
export BAR_VIA_PITCH_UM = 20
export NOTCH_CLEARANCE_UM = 1.0

# ROUTING LAYERS
# Signals stay on met1 to met4, and met5 carries only the grid.
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/routing_layers.tcl

# PLACEMENT
# At 0.5 and above a few gcells at the corners of the receive array ended
# global routing over capacity.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/macro_registers.tcl
# Read captures are followed through their enable muxes, and flop and mux
# are placed beside the dout pin, as the plan asks, so that the clock tree
# builds their leaves there: at the TX queue and at RX buffer macros 0 to 2.
# With macro 3's captures as well, global routing overflowed by 766 tracks
# where the receive array's channels cross; the ECO revision's round 2
# brings that macro's captures to its pins.
export MACRO_REGISTER_ENABLE_MUX = u_tx_queue.* u_rx_buffer.g_macro?[012]?.*
export MACRO_REGISTER_REACH_UM = 6
export MACRO_REGISTER_SPREAD_UM = 120
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/cell_padding.tcl

# SCAN
export SCAN_CORE_CHAINS = 8
export SCAN_STRIP_UM = 40
export SCAN_SYNC_FIRST_STAGE = (^|[./])meta(\[\d+\])?($$|\$$)

# CLOCK TREE
# Skew is bounded because the tree builder otherwise spends it on timing.
# Timing repair waits until the constraints are read again with the tree.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export CLOCK_GATE_CELLS = sky130_fd_sc_hd__sdlclkp_*
export SRAM_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_4
export CTS_MAX_SKEW = 0.15
export CTS_MAX_SLEW = 0.17
# The tree's cells are named in full: left to choose, the builder fell back
# to the clkbuf family alone on some netlists, which took the mean insertion
# at ss from 3.3 ns to 4.2 ns and over the 4.0 ns target.
export CTS_BUFFERS = $(foreach size,2 4 6 8 12 16,sky130_fd_sc_hd__buf_$(size)) $(foreach size,2 4 8 16,sky130_fd_sc_hd__clkbuf_$(size) sky130_fd_sc_hd__clkinv_$(size)) $(foreach size,2 4 6 8 12 16,sky130_fd_sc_hd__inv_$(size))
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW) -buf_list "$(CTS_BUFFERS)"
# A read has only the half period after the falling edge, so each read SRAM
# clock pin hangs on its capture flops' branch and leads the earliest of
# them, within a bound on its lead over the latest, as in the derivative,
# whose settings file gives the reasons for each figure. In the ECO
# revision this took the worst budgeted read from 1.507 to 1.676 ns on the
# flow's extraction, where TX queue macro 2's pin had led its flops by
# 0.11 ns at ss on sign-off's (run R87).
export SRAM_CLOCK_ON_CAPTURE_BRANCH = 1
export SRAM_CLOCK_DRIVER = sky130_fd_sc_hd__clkbuf_8
export SRAM_CLOCK_INVERTER = sky130_fd_sc_hd__clkinv_4
export SRAM_CLOCK_REPEATER = sky130_fd_sc_hd__clkbuf_8
export SRAM_CLOCK_REPEATER_UM = 400
export SRAM_CLOCK_LEVELS = 8
export SRAM_CLOCK_LEAD_NS = 0.40
export SRAM_CLOCK_LEAD_MAX_NS = 0.58
export SRAM_CLOCK_TRIM_CELLS = sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 \
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2
export CLOCK_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_clock_tree.tcl
# The stock flow drops SDC_FILE after synthesis, so the hook after the tree
# finds the constraints under a name of its own.
export MRTX_SDC_FILE = $(SDC_FILE)
# The flow holds slews to 0.6 ns, under the 0.75 ns of sign-off, because
# wires over the SRAMs see the macros' met2 and met3 obstructions as metal
# in the sign-off extraction and not in the flow's.
export DESIGN_MAX_TRANSITION = 0.6

# TIMING REPAIR
# Repairs keep 30% of the slew limit and a fifth of the load limit in hand,
# because the routed extraction reads long nets slower than the estimates.
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.05
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_global_route.tcl
export ANTENNA_RATIO_MARGIN = 30
export MAX_WIRE_LENGTH_UM = 700

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# HOLD ECO
# Port registers are clocked up to 0.5 ns from the mean arrival that the
# port budgets count from, and only a port buffer lies in front of them. A
# delay cell goes in front of each one that holds less than the margin at
# the fast corner, which covers the spread between the flow's extraction and
# sign-off's.
export HOLD_ECO_MARGIN = 0.08
export HOLD_ECO_CORNER = fast
export HOLD_ECO_CELL = sky130_fd_sc_hd__dlygate4sd3_1

# FINISH
export USE_FILL = 1
export POST_DENSITY_FILL_TCL = $(PROJECT_DIR)/flow/post_fill.tcl
