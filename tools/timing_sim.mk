# TIMING SIMULATION
# The bench on the final netlist with SDF from the sign-off extraction, at
# the slow corner with maximum delays and at the fast one with minimum
# delays. The SRAM model is the kit's file, read in place.
TIMING_SIM_DIR ?= $(PROJECT_DIR)/build/timing_sim
TIMING_SIM_NETLIST ?= $(OWN_RESULTS)/6_final.v
TIMING_SIM_ODB ?= $(OWN_RESULTS)/6_final.odb
TIMING_SIM_PARASITICS_eco = $(ECO_SIGNOFF_OUT)/parasitics
TIMING_SIM_PARASITICS_w64_metal = $(PROJECT_DIR)/build/signoff/mallow_rtx_w64-metal/parasitics
TIMING_SIM_BENCH_w64_metal = $(METAL_SOURCES_w64_metal)/tb
TIMING_SIM_PARASITICS_w64_metal2 = $(PROJECT_DIR)/build/signoff/mallow_rtx_w64-metal2/parasitics
TIMING_SIM_BENCH_w64_metal2 = $(METAL_SOURCES_w64_metal2)/tb
TIMING_SIM_BENCH ?= $(or $(TIMING_SIM_BENCH_$(REVISION)),$(PROJECT_DIR)/tb)
TIMING_SIM_PARASITICS ?= $(or $(TIMING_SIM_PARASITICS_$(REVISION)),$(READ_CLOCK_PARASITICS))
TIMING_SIM_PERIOD ?= $(or $(OWN_PERIOD),13.16)
TIMING_SIM_SRAM ?= $(SIM_SRAM)
TIMING_SIM_THREADS ?= 2
TIMING_SIM_TIMEOUT ?= 900
TIMING_SIM_SCRIPT = python3 $(PROJECT_DIR)/tests/timing_sim.py

TIMING_SIM_SPEF_slow = $(TIMING_SIM_PARASITICS)/ss_100C_1v60.spef
TIMING_SIM_SPEF_fast = $(TIMING_SIM_PARASITICS)/ff_n40C_1v95.spef
TIMING_SIM_LIBS_slow ?= $(SLOW_LIB_FILES)
TIMING_SIM_LIBS_fast ?= $(FAST_LIB_FILES)
TIMING_SIM_MTM_slow = max
TIMING_SIM_MTM_fast = min

# WORKLOAD
# The reorder test fills all four receive macros, and the harness turns on
# the bench's correctable errors so that their correction port reads too.
TIMING_SIM_TEST ?= reorder
TIMING_SIM_SEED ?= 1
TIMING_SIM_RX_ERRORS ?= 500
TIMING_SIM_TX_MACROS = $(shell seq 0 $$(( $(TX_WINDOW) / 16 - 1 )))
TIMING_SIM_PORTS = $(foreach macro,$(TIMING_SIM_TX_MACROS),'u_tx_queue.g_macro[$(macro)].u_sram/1') \
  $(foreach macro,0 1 2 3,'u_rx_buffer.g_macro[$(macro)].u_sram/0' 'u_rx_buffer.g_macro[$(macro)].u_sram/1')

# First stages of the synchronizers between clk_reg and clk_core, and of the
# reset synchronizers, whose checks the asynchronous bench clocks violate.
# The asynchronous release of a reset reaches both stages of its
# synchronizer, and the second stage's D is still 0 at that edge, so its
# removal check may fail without effect as well.
TIMING_SIM_SYNCHRONIZERS = '_sync\.meta(\[[0-9]+\])?\$$|_reset_sync\.sync\$$'

# SIMULATOR OPTIONS
# Notifiers rest, so that a violation at a synchronizer does not turn the
# design unknown. Every violation is written and judged by the verdict.
# Negative check limits act, so flops sample where their hold window ends.
# The SRAM is timed at its pins only by the wires in the top cell: its own
# cell rows are dropped from the SDF, so that the model keeps its T_HOLD and
# DELAY as written.
TIMING_SIM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
TIMING_SIM_OPTIONS = --timescale 1ns/1ps --seed $(TIMING_SIM_SEED) \
  --threads $(TIMING_SIM_THREADS) --build-threads $(TIMING_SIM_THREADS) \
  +no_notifier +neg_tchk -sdf_macro $(SRAM_MASTER)

.PHONY: timing-sim timing-sim-slow timing-sim-fast timing-sim-bad timing-sdf-slow timing-sdf-fast

timing-sim: timing-sim-slow timing-sim-fast

# SDF
timing-sdf-slow timing-sdf-fast: timing-sdf-%:
	mkdir -p $(TIMING_SIM_DIR)
	rm -f $(TIMING_SIM_DIR)/$*.sdf $(TIMING_SIM_DIR)/$*_cells.sdf
	env TIMING_SDF_CORNER=$* TIMING_SDF_LIBS="$(TIMING_SIM_LIBS_$*)" \
	  TIMING_SDF_ODB=$(TIMING_SIM_ODB) TIMING_SDF_SPEF=$(TIMING_SIM_SPEF_$*) \
	  TIMING_SDF_PERIOD=$(TIMING_SIM_PERIOD) TIMING_SDF_OUT=$(TIMING_SIM_DIR)/$*.sdf \
	  $(LAYPNR) -exit -no_init -threads $(TIMING_SIM_THREADS) $(PROJECT_DIR)/flow/timing_sdf.tcl \
	  > $(TIMING_SIM_DIR)/sdf_$*.log 2>&1
	$(TIMING_SIM_SCRIPT) strip --sdf $(TIMING_SIM_DIR)/$*.sdf --out $(TIMING_SIM_DIR)/$*_cells.sdf \
	  --netlist $(TIMING_SIM_NETLIST) --celltype $(SRAM_MASTER) | tee -a $(TIMING_SIM_DIR)/sdf_$*.log

# $(1) corner, $(2) run name, $(3) SRAM model
timing_sim_run = \
  test -s $(TIMING_SIM_NETLIST) || { echo "timing sim: no netlist $(TIMING_SIM_NETLIST)"; exit 1; }; \
  test -s $(3) || { echo "timing sim: no SRAM model $(3)"; exit 1; }; \
  mkdir -p $(TIMING_SIM_DIR)/$(2); \
  $(TIMING_SIM_SCRIPT) monitor --netlist $(TIMING_SIM_NETLIST) --out $(TIMING_SIM_DIR)/$(2)/captures.sv; \
  printf '%s\n' +incdir+$(TIMING_SIM_BENCH) -v $(TIMING_SIM_KIT)/primitives.v -v $(TIMING_SIM_KIT)/sky130_fd_sc_hd.v \
    -v $(3) $(TIMING_SIM_NETLIST) $(TIMING_SIM_BENCH)/mallow_rtx_tb.sv $(PROJECT_DIR)/tests/timing_sim_top.sv \
    $(TIMING_SIM_DIR)/$(2)/captures.sv > $(TIMING_SIM_DIR)/$(2)/netlist.f; \
  rm -f $(TIMING_SIM_DIR)/$(2)/sim.log $(TIMING_SIM_DIR)/$(2)/violations.tsv $(TIMING_SIM_DIR)/$(2)/verdict; \
  start=$$(date +%s); status=0; \
  cd $(PROJECT_DIR) && timeout $(TIMING_SIM_TIMEOUT) $(POPPY) sim -f $(TIMING_SIM_DIR)/$(2)/netlist.f --top timing_sim_top \
    $(TIMING_SIM_OPTIONS) -sdf_mtm $(TIMING_SIM_MTM_$(1)) -sdf timing_sim_top.tb.dut=$(TIMING_SIM_DIR)/$(1)_cells.sdf \
    -tchk_report $(TIMING_SIM_DIR)/$(2)/violations.tsv \
    +test=$(TIMING_SIM_TEST) +seed=$(TIMING_SIM_SEED) +period_ns=$(TIMING_SIM_PERIOD) +rx_errors=$(TIMING_SIM_RX_ERRORS) \
    > $(TIMING_SIM_DIR)/$(2)/sim.log 2>&1 || status=$$?; \
  echo "timing sim: $(2) exit $$status after $$(( $$(date +%s) - start )) s" | tee -a $(TIMING_SIM_DIR)/$(2)/sim.log; \
  touch $(TIMING_SIM_DIR)/$(2)/violations.tsv; \
  $(TIMING_SIM_SCRIPT) verdict --log $(TIMING_SIM_DIR)/$(2)/sim.log --violations $(TIMING_SIM_DIR)/$(2)/violations.tsv \
    --counts $(TIMING_SIM_DIR)/$(2)/counts.txt --ports $(TIMING_SIM_PORTS) \
    --synchronizer $(TIMING_SIM_SYNCHRONIZERS) --exit-status $$status > $(TIMING_SIM_DIR)/$(2)/verdict || true; \
  cat $(TIMING_SIM_DIR)/$(2)/verdict; \
  grep -q '^TIMING SIM PASS' $(TIMING_SIM_DIR)/$(2)/verdict

timing-sim-slow timing-sim-fast: timing-sim-%: timing-sdf-%
	@$(call timing_sim_run,$*,$*,$(TIMING_SIM_SRAM))

# SHORT HOLD
# A copy of the kit's model whose read data turn unknown 0.1 ns after the
# rising edge, which a read pin that leads its capture flops by more than
# about 0.3 ns must fail on at the slow corner. The block's read pins do not
# lead, so its copy also keeps the data unknown until 8 ns after the falling
# edge, and the capture edge falls inside that window on any clock tree.
TIMING_SIM_BAD_HOLD ?= 0.1
TIMING_SIM_BAD_DELAY ?= $(if $(filter base,$(VARIANT)),8,3)

timing-sim-bad: timing-sdf-slow
	mkdir -p $(TIMING_SIM_DIR)/bad
	sed 's/parameter T_HOLD = 1 ;/parameter T_HOLD = $(TIMING_SIM_BAD_HOLD) ;/; s/parameter DELAY = 3 ;/parameter DELAY = $(TIMING_SIM_BAD_DELAY) ;/' \
	  $(SIM_SRAM) > $(TIMING_SIM_DIR)/bad/short_hold.v
	grep -q 'parameter T_HOLD = $(TIMING_SIM_BAD_HOLD) ;' $(TIMING_SIM_DIR)/bad/short_hold.v
	grep -q 'parameter DELAY = $(TIMING_SIM_BAD_DELAY) ;' $(TIMING_SIM_DIR)/bad/short_hold.v
	@$(call timing_sim_run,slow,bad,$(TIMING_SIM_DIR)/bad/short_hold.v)
