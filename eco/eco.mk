ECO_RESULTS ?= $(FLOW_BUILD)/results/sky130hd/$(DESIGN)/eco
ECO_LOGS = $(FLOW_BUILD)/logs/sky130hd/$(DESIGN)/eco
ECO_REPORTS = $(FLOW_BUILD)/reports/sky130hd/$(DESIGN)/eco
ECO_DIR = $(PROJECT_DIR)/eco

# ROUND SETTINGS
# 79 MHz in the functional mode. A setup endpoint is changed when it holds
# less than 0.1 ns at the slow corner, which covers the spread between the
# flow's extraction and sign-off's. Hold does not depend on the period, so
# only a real hold miss calls for a change.
export ECO_PERIOD = 12.66
export ECO_SETUP_MARGIN = 0.1
export ECO_HOLD_MARGIN = 0.0
export ECO_RCX_MAX = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ECO_RCX_MIN = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export ECO_FILL_CONFIG = $(PLATFORM_DIR)/fill.json
ECO_LIMIT_PERCENT = 4

# Round 2 restores the SRAM read margin. A capture flop belongs within
# 50 um of its dout pin, and every read keeps 1.5 ns against the
# specification's 3 ns read budget, 3.3 ns with the macro derate. Moves
# must keep the clock tree's targets: 150 ps clock pin slew at typical,
# 4.0 ns mean insertion delay at slow and port registers within 0.3 ns of
# the mean.
export ECO_CAPTURE_REACH_UM = 50
export ECO_READ_BUDGET_NS = 3.3
export ECO_READ_TARGET_NS = 1.5
export ECO_CLOCK_SLEW_LIMIT = 0.150
export ECO_CLOCK_LATENCY_LIMIT = 4.0
export ECO_CLOCK_OFFSET_LIMIT = 0.3

.PHONY: eco eco-count eco-count-bad eco-round-2-bad eco-equiv eco-signoff

eco: $(ECO_RESULTS)/6_final.gds eco-count

# Section of this file that a round's key holds.
eco_settings = $(shell awk '/^\# ROUND SETTINGS$$/ { on = 1 } /^\.PHONY/ { on = 0 } on' $(ECO_DIR)/eco.mk | md5sum)

$(KEYS)/eco_round_1.key: $(KEYS)/final.key $(ECO_DIR)/round_1.tcl $(PROJECT_DIR)/flow/routing_layers.tcl \
  $(PROJECT_DIR)/flow/global_route.tcl FORCE
	@$(call update_key,$(eco_settings))

# ROUND 1
# The frozen routed base database at 79 MHz: the round changes only what
# its reports call for, and writes its own database.
$(ECO_RESULTS)/round_1.odb: $(KEYS)/eco_round_1.key $(RESULTS)/6_final.def
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	env ECO_INPUT=$(RESULTS)/6_final.odb ECO_OUTPUT=$@ ECO_SPEF_DIR=$(ECO_RESULTS)/round_1_spef \
	  ECO_DRC=$(ECO_REPORTS)/round_1_drc.rpt \
	  $(PNR_SCRIPT) $(ECO_DIR)/round_1.tcl 2>&1 | tee $(ECO_LOGS)/round_1.log
	rm -rf $(ECO_RESULTS)/round_1_spef

$(KEYS)/eco_round_2.key: $(KEYS)/eco_round_1.key $(ECO_DIR)/round_2.tcl FORCE
	@$(call update_key,$(eco_settings))

# ROUND 2
# Round 1's database with the SRAM read captures moved to their pins.
$(ECO_RESULTS)/round_2.odb: $(KEYS)/eco_round_2.key $(ECO_RESULTS)/round_1.odb
	env ECO_INPUT=$(ECO_RESULTS)/round_1.odb ECO_OUTPUT=$@ ECO_SPEF_DIR=$(ECO_RESULTS)/round_2_spef \
	  ECO_DRC=$(ECO_REPORTS)/round_2_drc.rpt ECO_READ_REPORT=$(ECO_REPORTS)/round_2_reads.rpt \
	  $(PNR_SCRIPT) $(ECO_DIR)/round_2.tcl 2>&1 | tee $(ECO_LOGS)/round_2.log
	rm -rf $(ECO_RESULTS)/round_2_spef

# The bad case asks for captures within 10 um of their pins, which the
# legalized places do not reach, so the round must fail on its own reach
# check and write no database.
ECO_BAD_DIR = $(FLOW_BUILD)/eco_round_2_bad

eco-round-2-bad: $(ECO_RESULTS)/round_1.odb
	rm -rf $(ECO_BAD_DIR)
	mkdir -p $(ECO_BAD_DIR)
	! env ECO_CAPTURE_REACH_UM=10 ECO_INPUT=$(ECO_RESULTS)/round_1.odb ECO_OUTPUT=$(ECO_BAD_DIR)/round_2.odb \
	  ECO_SPEF_DIR=$(ECO_BAD_DIR)/spef ECO_DRC=$(ECO_BAD_DIR)/drc.rpt ECO_READ_REPORT=$(ECO_BAD_DIR)/reads.rpt \
	  $(PNR_SCRIPT) $(ECO_DIR)/round_2.tcl > $(ECO_BAD_DIR)/round_2.log 2>&1
	test ! -e $(ECO_BAD_DIR)/round_2.odb
	grep -q '^Error: .*eco round 2: .* um from its pin' $(ECO_BAD_DIR)/round_2.log
	@echo "eco-round-2-bad: failed as expected: $$(grep -m 1 '^Error: ' $(ECO_BAD_DIR)/round_2.log | cut -c 1-200)"

# FINAL
# The last round's database goes through the flow's own final stage, as the
# base's routed database does, so that both revisions' DEF, netlist and
# parasitics are written alike.
eco_final_section = $(shell awk '/^\# FINAL$$/ { on = 1 } /^\# INSTANCE COUNT$$/ { on = 0 } on' $(ECO_DIR)/eco.mk | md5sum)

$(KEYS)/eco_final.key: $(KEYS)/eco_round_2.key FORCE
	@$(call update_key,$(eco_final_section))

$(ECO_RESULTS)/6_final.def: $(KEYS)/eco_final.key $(ECO_RESULTS)/round_2.odb
	cp $(ECO_RESULTS)/round_2.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def $(KLAYOUT_TECH) $(PROJECT_DIR)/flow/gds_pins.py
	$(ORFS) FLOW_VARIANT=eco KLAYOUT_TECH_FILE=$(KLAYOUT_TECH) do-klayout_tech do-klayout do-gds-merged
	klayout -zz -rd in_gds=$(ECO_RESULTS)/6_1_merged.gds -rd out_gds=$@ \
	  -r $(PROJECT_DIR)/flow/gds_pins.py 2>&1 | tee $(ECO_LOGS)/6_2_gds_pins.log

# INSTANCE COUNT
# Added, removed, resized and moved instances over all rounds, against the
# frozen routed database's cells and macros without taps, fill and decaps.
eco-count: $(ECO_RESULTS)/6_final.def
	python3 $(ECO_DIR)/count_changes.py --base $(RESULTS)/6_final.def --eco $< \
	  --limit-percent $(ECO_LIMIT_PERCENT) | tee $(ECO_REPORTS)/instance_count.rpt

# READ FLOORS
# The step read-report-eco fails below the read figures of release 1.8: a
# worst budgeted read of 1.02 ns on sign-off's slow extraction, or fewer than
# 273 of its 352 reads at 1.5 ns.
ECO_READ_FLOOR_NS = 1.02
ECO_READ_FLOOR_REACHING = 273

# The bad case changes 2 of 25 cells (8%) and must fail.
eco-count-bad:
	mkdir -p $(FLOW_BUILD)
	! python3 $(ECO_DIR)/count_changes.py --base $(PROJECT_DIR)/tests/cases/eco_count_base.def \
	  --eco $(PROJECT_DIR)/tests/cases/eco_count_bad.def --limit-percent $(ECO_LIMIT_PERCENT) \
	  > $(FLOW_BUILD)/eco_count_bad.log 2>&1
	grep -q 'eco instances FAIL: 2 of 25 changed' $(FLOW_BUILD)/eco_count_bad.log
	@echo "eco-count-bad: failed as expected"

# EQUIVALENCE
# The final ECO netlist against the frozen RTL, with scan held off.
eco-equiv: $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory equiv EQUIV_ODB=$(ECO_RESULTS)/6_final.odb EQUIV_DIR=$(PROJECT_DIR)/build/equiv-eco

# SIGN-OFF
ECO_SIGNOFF_OUT ?= $(PROJECT_DIR)/build/signoff/mallow_rtx-eco
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

eco-signoff: $(ECO_RESULTS)/6_final.gds
	signoff run eco/mallow_rtx-eco.toml -D flow=$(patsubst $(PROJECT_DIR)/%,%,$(FLOW_BUILD)) \
	  --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_ARGS)
