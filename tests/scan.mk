include $(PROJECT_DIR)/tools/scan_sim.mk

SCAN_DIR ?= $(PROJECT_DIR)/build/scan
SCAN_ODB ?= $(RESULTS)/6_final.odb
SCAN_NETLIST ?= $(SCAN_DIR)/$(notdir $(SCAN_ODB:.odb=.v))
SCAN_CHAINS = 9
SCAN_BAD_CHAIN ?= 3
SCAN_FLOW_LOG ?= $(wildcard $(LOGS)/3_3_place_gp.log)
SCAN_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_SRAM = $(SRAM_DIR)/verilog/$(SRAM_MASTER).v
SCAN_LENGTHS = $(SCAN_DIR)/$(notdir $(basename $(SCAN_NETLIST))).lengths.f
SCAN_TRACE = python3 $(PROJECT_DIR)/tests/scan_chains.py --chains $(SCAN_CHAINS)

.PHONY: scan-sim scan-sim-bad

# NETLIST AND CHAIN LENGTHS
$(SCAN_NETLIST): $(SCAN_ODB) $(PROJECT_DIR)/tests/scan_netlist.tcl
	mkdir -p $(@D)
	$(call scan_write_netlist,$<,$@) > $(basename $@).netlist.log 2>&1

$(SCAN_LENGTHS): $(SCAN_NETLIST) $(PROJECT_DIR)/tests/scan_chains.py
	mkdir -p $(@D)
	$(SCAN_TRACE) --netlist $< --plusargs $@ $(if $(SCAN_FLOW_LOG),--flow-log $(SCAN_FLOW_LOG))

# The macro model prints every access unless VERBOSE is 0.
$(SCAN_DIR)/sram_quiet.v: $(SCAN_SRAM)
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@

# The flop models get a delay of 1 ns, so that a clock that passes more
# buffers or a clock gate than the data never sees the new data at its edge.
scan_file_list = printf '%s\n' +define+FUNCTIONAL '+define+UNIT_DELAY=\#1' \
  -v $(SCAN_KIT)/primitives.v -v $(SCAN_KIT)/sky130_fd_sc_hd.v -v $(SCAN_DIR)/sram_quiet.v $(1) > $(2)

# Runs the shift test, prints its verdict lines and the time, and leaves the
# exit status in $$status.
run_scan_sim = start=$$(date +%s); status=0; \
  $(call scan_simulate,$(1),$(SCAN_LENGTHS)) > $(2) 2>&1 || status=$$?; \
  grep '^SCAN ' $(2) || true; \
  echo "scan shift simulation took $$(( $$(date +%s) - start )) s, exit $$status"

# SHIFT TEST
scan-sim: $(SCAN_LENGTHS) $(SCAN_DIR)/sram_quiet.v
	$(call scan_file_list,$(SCAN_NETLIST),$(SCAN_DIR)/design.f)
	@$(call run_scan_sim,$(SCAN_DIR)/design.f,$(SCAN_DIR)/scan_sim.log); \
	if [ $$status -eq 0 ] && [ "$$(grep '^SCAN ' $(SCAN_DIR)/scan_sim.log | tail -n 1)" = "SCAN PASS: $(SCAN_CHAINS) chains" ]; then \
	  echo "scan-sim: passed"; \
	else echo "scan-sim: FAILED (see $(SCAN_DIR)/scan_sim.log)"; exit 1; fi

# BAD CASE
# One flop in the middle of chain SCAN_BAD_CHAIN has its scan input tied to
# 0 in a copy of the netlist. The copy is checked against the lengths of the
# intact netlist. Both the trace and the simulation must fail and name
# that chain alone.
scan-sim-bad: $(SCAN_LENGTHS) $(SCAN_DIR)/sram_quiet.v
	$(SCAN_TRACE) --netlist $(SCAN_NETLIST) --break-chain $(SCAN_BAD_CHAIN) --broken-netlist $(SCAN_DIR)/broken.v
	! $(SCAN_TRACE) --netlist $(SCAN_DIR)/broken.v > $(SCAN_DIR)/broken_trace.log 2>&1
	grep 'ERROR chain $(SCAN_BAD_CHAIN): broken' $(SCAN_DIR)/broken_trace.log
	$(call scan_file_list,$(SCAN_DIR)/broken.v,$(SCAN_DIR)/broken.f)
	@$(call run_scan_sim,$(SCAN_DIR)/broken.f,$(SCAN_DIR)/scan_sim_bad.log); \
	if [ $$status -eq 0 ]; then echo "scan-sim-bad: FAILED, the broken netlist passed"; exit 1; fi; \
	if [ "$$(grep '^SCAN ' $(SCAN_DIR)/scan_sim_bad.log | tail -n 1)" != "SCAN FAIL: chains $(SCAN_BAD_CHAIN)" ]; then \
	  echo "scan-sim-bad: FAILED, expected a failure of chain $(SCAN_BAD_CHAIN) alone"; exit 1; fi; \
	echo "scan-sim-bad: failed as expected, on chain $(SCAN_BAD_CHAIN)"
