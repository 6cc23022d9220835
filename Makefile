PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD := $(PROJECT_DIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
export PROJECT_DIR FLOW_BUILD FLOW_HOME

DESIGN = mallow_rtx
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
RESULTS = $(FLOW_BUILD)/results/sky130hd/$(DESIGN)/base
LOGS = $(FLOW_BUILD)/logs/sky130hd/$(DESIGN)/base
REPORTS = $(FLOW_BUILD)/reports/sky130hd/$(DESIGN)/base
KEYS = $(FLOW_BUILD)/keys
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include $(PROJECT_DIR)/flow/config.mk
include $(PROJECT_DIR)/tools/flow.mk
-include $(PROJECT_DIR)/model/model.mk
-include $(PROJECT_DIR)/tools/sim.mk

.PHONY: synth floorplan place place-global ci-flow check-floorplan check-floorplan-bad FORCE
FORCE:

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place-global: $(RESULTS)/3_3_place_gp.def
place: $(RESULTS)/3_place.def $(REPORTS)/3_place_timing.rpt

# CONTENT KEYS
# A key file changes its date only when the content of a stage's inputs
# changes, so a stage is redone on an edit and never on a touch.
update_key = mkdir -p $(@D); \
  { cat $(filter-out FORCE,$^); echo '$(1)'; } | md5sum > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KEYS)/synth.key: $(RTL_FILES) $(SDC_FILE) $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/flow/config.mk FORCE
	@$(call update_key,$(RTL_FILES) $(TX_WINDOW) $(SYNTH_EFFORT) $(SLOW_LIB_FILES))

FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(PROJECT_DIR)/flow/floorplan.py $(PROJECT_DIR)/flow/scan_swap.tcl \
  $(PROJECT_DIR)/flow/taps.tcl $(PROJECT_DIR)/flow/grid.tcl $(PROJECT_DIR)/flow/post_grid.tcl \
  $(PROJECT_DIR)/flow/routing_layers.tcl $(PROJECT_DIR)/flow/checks.tcl $(PROJECT_DIR)/flow/config.mk

$(KEYS)/floorplan.key: $(KEYS)/synth.key $(FLOORPLAN_INPUTS) FORCE
	@$(call update_key,$(FLOORPLAN_CELL_AREA))

$(KEYS)/place.key: $(KEYS)/floorplan.key $(PROJECT_DIR)/flow/macro_registers.tcl $(PROJECT_DIR)/flow/scan_stitch.tcl \
  $(PROJECT_DIR)/flow/cell_padding.tcl $(PROJECT_DIR)/flow/timing_report.tcl FORCE
	@$(call update_key,)

# VIEWS
# The fast corner gets its own library name, or the timer drops the second read.
$(SRAM_LIB) $(SRAM_LIB_FAST): $(SRAM_DIR)/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' \
	  -e '$(if $(findstring fast,$@),s/^library *(\(.*\))/library(\1_fast)/)' $< > $@

# SYNTHESIS
$(RESULTS)/1_2_yosys.v: $(KEYS)/synth.key $(SRAM_LIB) $(SRAM_LIB_FAST)
	mkdir -p $(RESULTS) $(LOGS)
	@start=$$(date +%s); \
	$(SYNTHESIZE) 2>&1 | tee $(LOGS)/1_1_synth.log; \
	echo "synthesis took $$(( $$(date +%s) - start )) s"
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v
	$(ORFS) do-1_synth
	@cat $(RESULTS)/synth_count.txt

# FLOORPLAN
$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan.key $(RESULTS)/1_synth.odb
	python3 $(PROJECT_DIR)/flow/floorplan.py --count $(RESULTS)/synth_count.txt \
	  --macro-lef $(ADDITIONAL_LEFS) --macro-name $(SRAM_MASTER) \
	  --rx-pattern '$(RX_MACRO_PATTERN)' --tx-pattern '$(TX_MACRO_PATTERN)' \
	  --utilization $(CORE_UTILIZATION_TARGET) --tap-distance $(TAP_DISTANCE_UM) \
	  $(if $(FLOORPLAN_CELL_AREA),--cell-area $(FLOORPLAN_CELL_AREA)) --out $(FLOORPLAN_DIR)
	@start=$$(date +%s); \
	$(ORFS) do-floorplan; \
	echo "floorplan took $$(( $$(date +%s) - start )) s"
	env CHECK_ODB=$(RESULTS)/2_floorplan.odb CHECK_GRID=1 $(PNR_SCRIPT) $(PROJECT_DIR)/flow/checks.tcl 2>&1 | tee $(LOGS)/2_5_checks.log

# PLACEMENT
$(RESULTS)/3_3_place_gp.odb: $(KEYS)/place.key $(RESULTS)/2_floorplan.odb
	@start=$$(date +%s); \
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp; \
	echo "global placement took $$(( $$(date +%s) - start )) s"

$(RESULTS)/3_3_place_gp.def: $(RESULTS)/3_3_place_gp.odb
	env CHECK_ODB=$< CHECK_DEF=$@ CHECK_GRID=0 $(PNR_SCRIPT) $(PROJECT_DIR)/flow/checks.tcl 2>&1 | tee $(LOGS)/3_3_checks.log

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb
	env CHECK_ODB=$< CHECK_DEF=$@ CHECK_GRID=1 $(PNR_SCRIPT) $(PROJECT_DIR)/flow/checks.tcl 2>&1 | tee $(LOGS)/3_6_checks.log

$(REPORTS)/3_place_timing.rpt: $(RESULTS)/3_place.odb
	env CHECK_ODB=$< $(PNR_SCRIPT) $(PROJECT_DIR)/flow/timing_report.tcl 2>&1 | tee $@

# CHECKS
CHECK_PLACED ?= $(RESULTS)/3_3_place_gp.def

check-floorplan: $(CHECK_PLACED)
	python3 $(PROJECT_DIR)/tests/check_floorplan.py --def $(CHECK_PLACED) \
	  --config $(PROJECT_DIR)/flow/config.mk --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(ADDITIONAL_LEFS)

# The bad case must fail, and for the reason it was written for.
check-floorplan-bad:
	! python3 $(PROJECT_DIR)/tests/check_floorplan.py --def $(PROJECT_DIR)/tests/cases/floorplan_bad.def \
	  --config $(PROJECT_DIR)/flow/config.mk --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(ADDITIONAL_LEFS) \
	  > $(FLOW_BUILD)/check_floorplan_bad.log 2>&1
	grep -q 'keep-out' $(FLOW_BUILD)/check_floorplan_bad.log
	@echo "check-floorplan-bad: failed as expected"

ci-flow: $(RESULTS)/3_3_place_gp.def check-floorplan check-floorplan-bad
