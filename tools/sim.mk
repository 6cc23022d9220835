POPPY       ?= poppy
SIM_DIR     ?= build/sim
SIM_RTL     ?= $(sort $(wildcard rtl/*.sv))
SIM_TESTS   ?= workload rs_errors golay retransmit reorder packets registers reset_core reset_reg reset_both restart resize
SIM_SEED    ?= 1
SIM_PERIOD  ?= 13.16
SIM_KIT     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_SRAM    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_THREADS ?= 2
SIM_OPTIONS := --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Passes when the log holds no BENCH FAIL and its last verdict line is BENCH PASS.
sim_verdict = ! grep -q 'BENCH FAIL' $(1) && test "$$(grep '^BENCH ' $(1) | tail -n 1)" = "BENCH PASS"

.PHONY: sim xcheck sim-random $(addprefix sim-,$(SIM_TESTS))

sim: $(addprefix sim-,$(SIM_TESTS)) sim-random xcheck

# The macro model prints every access unless VERBOSE is 0.
$(SIM_DIR)/sram_quiet.v: $(SIM_SRAM)
	mkdir -p $(SIM_DIR)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@

$(SIM_DIR)/design.f: $(SIM_RTL) $(SIM_DIR)/sram_quiet.v
	printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= +incdir+tb \
	  -v $(SIM_KIT)/primitives.v -v $(SIM_KIT)/sky130_fd_sc_hd.v -v $(SIM_DIR)/sram_quiet.v \
	  $(SIM_RTL) > $@

$(addprefix sim-,$(SIM_TESTS)): sim-%: $(SIM_DIR)/design.f
	$(POPPY) sim -f $(SIM_DIR)/design.f tb/mallow_rtx_tb.sv --top mallow_rtx_tb $(SIM_OPTIONS) \
	  +test=$* +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$*.log 2>&1 || true
	@grep '^BENCH \|^FIGURE ' $(SIM_DIR)/$*.log | tail -n 3
	@$(call sim_verdict,$(SIM_DIR)/$*.log)

# Both resets from a random two-state start instead of unknowns.
sim-random: $(SIM_DIR)/design.f
	$(POPPY) sim -f $(SIM_DIR)/design.f tb/mallow_rtx_tb.sv --top mallow_rtx_tb $(SIM_OPTIONS) \
	  --two-state=random:$(SIM_SEED) --two-state-module mallow_rtx \
	  +test=reset_both +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/random.log 2>&1 || true
	@grep '^BENCH ' $(SIM_DIR)/random.log | tail -n 1
	@$(call sim_verdict,$(SIM_DIR)/random.log)

xcheck: $(SIM_DIR)/design.f
	$(POPPY) sim -f $(SIM_DIR)/design.f tb/xcheck_tb.sv --top xcheck_tb $(SIM_OPTIONS) \
	  +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/xcheck.log 2>&1 || true
	@grep '^BENCH ' $(SIM_DIR)/xcheck.log | tail -n 1
	@$(call sim_verdict,$(SIM_DIR)/xcheck.log)

# FOUR-STATE RESET CHECK ON A NETLIST
# The same bench on a netlist, from unknowns, with the kit's cell models
# and no specify blocks. The flop models get a delay of 1 ns, as in the scan
# shift test, so that a register whose clock passes more tree buffers than
# its data never races it.
SIM_NETLIST ?=
XCHECK_NETLIST_LOG ?= $(SIM_DIR)/xcheck_netlist.log

.PHONY: xcheck-netlist

xcheck-netlist: $(SIM_DIR)/sram_quiet.v
	test -s "$(SIM_NETLIST)" || { echo "xcheck-netlist: no netlist at SIM_NETLIST=$(SIM_NETLIST)"; exit 1; }
	printf '%s\n' +define+FUNCTIONAL '+define+UNIT_DELAY=\#1' \
	  -v $(SIM_KIT)/primitives.v -v $(SIM_KIT)/sky130_fd_sc_hd.v -v $(SIM_DIR)/sram_quiet.v \
	  $(SIM_NETLIST) > $(SIM_DIR)/netlist.f
	$(POPPY) sim -f $(SIM_DIR)/netlist.f tb/xcheck_tb.sv --top xcheck_tb -nospecify $(SIM_OPTIONS) \
	  +period_ns=$(SIM_PERIOD) > $(XCHECK_NETLIST_LOG) 2>&1 || true
	@grep '^BENCH ' $(XCHECK_NETLIST_LOG) | tail -n 3
	@$(call sim_verdict,$(XCHECK_NETLIST_LOG))
