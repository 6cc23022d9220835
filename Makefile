PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow

# FLOW VARIANTS
# The block is the variant base, and its ECO revision starts from it. The
# derivative with the planned window (w64) is built from the same scripts
# with its own settings, in a build folder of its own: make VARIANT=w64 ...
# Its 86 MHz grade (w64_86) takes the derivative's settings and changes only
# the period; its settings file includes the derivative's.
VARIANT ?= base
FLOW_PARENT_w64_86 := $(PROJECT_DIR)/flow/w64.mk
ifeq ($(VARIANT),base)
FLOW_BUILD := $(PROJECT_DIR)/build/flow
FLOW_CONFIG := $(PROJECT_DIR)/flow/config.mk
FLOW_CONFIG_FILES := $(FLOW_CONFIG)
else
FLOW_BUILD := $(PROJECT_DIR)/build/$(VARIANT)
FLOW_CONFIG := $(PROJECT_DIR)/flow/$(VARIANT).mk
FLOW_CONFIG_FILES := $(PROJECT_DIR)/flow/config.mk $(FLOW_PARENT_$(VARIANT)) $(FLOW_CONFIG)
endif
export PROJECT_DIR FLOW_BUILD FLOW_HOME FLOW_CONFIG

DESIGN = mallow_rtx
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
RESULTS = $(FLOW_BUILD)/results/sky130hd/$(DESIGN)/$(FLOW_VARIANT)
LOGS = $(FLOW_BUILD)/logs/sky130hd/$(DESIGN)/$(FLOW_VARIANT)
REPORTS = $(FLOW_BUILD)/reports/sky130hd/$(DESIGN)/$(FLOW_VARIANT)
KEYS = $(FLOW_BUILD)/keys
PICTURE_base = $(PROJECT_DIR)/doc/layout.png
PICTURE = $(or $(PICTURE_$(VARIANT)),$(PROJECT_DIR)/doc/layout_$(VARIANT).png)
KLAYOUT_TECH = $(FLOW_BUILD)/views/sky130hd.lyt
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include $(FLOW_CONFIG)
include $(PROJECT_DIR)/tools/flow.mk
-include $(PROJECT_DIR)/tools/equiv.mk
-include $(PROJECT_DIR)/model/model.mk
-include $(PROJECT_DIR)/tools/sim.mk
-include $(PROJECT_DIR)/tools/timing_sim.mk
-include $(PROJECT_DIR)/tests/scan.mk
-include $(PROJECT_DIR)/tests/own_checks.mk
-include $(PROJECT_DIR)/flow/views.mk
-include $(PROJECT_DIR)/flow/worst_paths.mk
-include $(PROJECT_DIR)/flow/read_report.mk
include $(PROJECT_DIR)/eco/eco.mk
include $(PROJECT_DIR)/eco/metal.mk

.PHONY: synth floorplan place place-global cts global-route route hold-eco gds final picture power-sources signoff \
  own-checks-base own-checks-eco \
  ci-flow check-floorplan check-floorplan-bad FORCE
FORCE:

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place-global: $(RESULTS)/3_3_place_gp.def
place: $(RESULTS)/3_place.def $(REPORTS)/3_place_timing.rpt
cts: $(RESULTS)/4_cts.odb $(REPORTS)/4_clock.rpt
global-route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
hold-eco: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.def $(REPORTS)/6_clock.rpt
gds: $(RESULTS)/6_final.gds
picture: $(PICTURE)

# CONTENT KEYS
# A key file changes its date only when the content of a stage's inputs
# changes, so a stage is redone on an edit and never on a touch. Each key
# holds the stage's scripts and its own section of flow/config.mk, which is
# laid out by stage, and the key of the stage before it.
# The synthesis key also holds the window, defines and period that a
# variant sets in its own settings file.
update_key = mkdir -p $(@D); \
  { cat $(filter-out FORCE,$^); echo '$(1)'; } | md5sum > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

config_section = $(shell for file in $(FLOW_CONFIG_FILES); do \
  awk '/^\# $(1)$$/ { on = 1 } /^\# $(2)$$/ { on = 0 } on' $$file; done | md5sum)

$(KEYS)/synth.key: $(RTL_FILES) $(SDC_FILE) $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/tools/flow.mk FORCE
	@$(call update_key,$(RTL_FILES) $(TX_WINDOW) $(SYNTH_DEFINES) $(MRTX_CORE_PERIOD) $(call config_section,LIBRARIES,FLOORPLAN))

FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(PROJECT_DIR)/flow/floorplan.py $(PROJECT_DIR)/flow/scan_swap.tcl \
  $(PROJECT_DIR)/flow/taps.tcl $(PROJECT_DIR)/flow/grid.tcl $(PROJECT_DIR)/flow/post_grid.tcl \
  $(PROJECT_DIR)/flow/routing_layers.tcl $(PROJECT_DIR)/flow/checks.tcl $(PROJECT_DIR)/tools/parasitics.tcl

$(KEYS)/floorplan.key: $(KEYS)/synth.key $(FLOORPLAN_INPUTS) FORCE
	@$(call update_key,$(call config_section,FLOORPLAN,PLACEMENT))

$(KEYS)/place.key: $(KEYS)/floorplan.key $(PROJECT_DIR)/flow/macro_registers.tcl $(PROJECT_DIR)/flow/scan_stitch.tcl \
  $(PROJECT_DIR)/flow/cell_padding.tcl $(PROJECT_DIR)/flow/timing_report.tcl FORCE
	@$(call update_key,$(call config_section,PLACEMENT,CLOCK TREE))

$(KEYS)/cts.key: $(KEYS)/place.key $(PROJECT_DIR)/flow/clock_tree.tcl $(PROJECT_DIR)/flow/post_clock_tree.tcl \
  $(PROJECT_DIR)/flow/slew_limit.tcl $(PROJECT_DIR)/flow/spare_cells.tcl FORCE
	@$(call update_key,$(call config_section,CLOCK TREE,GLOBAL ROUTE))

$(KEYS)/grt.key: $(KEYS)/cts.key $(PROJECT_DIR)/flow/global_route.tcl $(PROJECT_DIR)/flow/post_global_route.tcl FORCE
	@$(call update_key,$(call config_section,GLOBAL ROUTE,DETAILED ROUTE))

$(KEYS)/route.key: $(KEYS)/grt.key FORCE
	@$(call update_key,$(call config_section,DETAILED ROUTE,HOLD ECO))

$(KEYS)/hold_eco.key: $(KEYS)/route.key $(PROJECT_DIR)/flow/hold_eco.tcl $(PROJECT_DIR)/flow/read_captures.tcl \
  $(PROJECT_DIR)/flow/routing_layers.tcl FORCE
	@$(call update_key,$(call config_section,HOLD ECO,FINISH))

$(KEYS)/final.key: $(KEYS)/hold_eco.key $(PROJECT_DIR)/flow/post_fill.tcl FORCE
	@$(call update_key,$(call config_section,FINISH,END))

# VIEWS
# The fast corner gets its own library name, or the timer drops the second read.
$(SRAM_LIB) $(SRAM_LIB_FAST): $(SRAM_DIR)/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' \
	  -e '$(if $(findstring fast,$@),s/^library *(\(.*\))/library(\1_fast)/)' $< > $@

$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA $(SRAM_ANTENNA_GATE_AREA) ;' $< > $@

# The stock layer table names no fill layers, so the metal fill would not
# land on the kit's fill layers, and it streams placement blockages to a
# stray layer. The copy maps each metal's fill to the kit's fill layer and
# leaves the blockages out.
$(KLAYOUT_TECH): $(PLATFORM_DIR)/sky130hd.lyt
	mkdir -p $(@D)
	sed -e "s|'met1.blockage : 68/10';|'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';&|" \
	  -e 's|<produce-placement-blockages>true<|<produce-placement-blockages>false<|' $< > $@
	grep -q "met5.FILL : 59/28" $@
	grep -q "<produce-placement-blockages>false<" $@

# SYNTHESIS
$(RESULTS)/1_2_yosys.v: $(KEYS)/synth.key $(SRAM_LIB) $(SRAM_LIB_FAST) $(SRAM_LEF)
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
	  --die $(DIE_AREA) --core $(CORE_AREA) --notch $(NOTCH_AREA) \
	  --utilization $(CORE_UTILIZATION_TARGET) --tap-distance $(TAP_DISTANCE_UM) --out $(FLOORPLAN_DIR)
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

# CLOCK TREE
$(RESULTS)/4_cts.odb: $(KEYS)/cts.key $(RESULTS)/3_place.odb
	@start=$$(date +%s); \
	$(ORFS) do-4_1_cts do-4_cts; \
	echo "clock tree took $$(( $$(date +%s) - start )) s"

$(REPORTS)/4_clock.rpt: $(RESULTS)/4_cts.odb $(PROJECT_DIR)/flow/clock_report.tcl
	env CHECK_ODB=$< CLOCK_REPORT=$@ $(PNR_SCRIPT) $(PROJECT_DIR)/flow/clock_report.tcl > $(LOGS)/4_2_clock_report.log 2>&1

# ROUTING
# Detailed routing starts only from a global route without overflow.
# The final route writes any overflow as markers, and none may be left.
# A variant may let a few tracks run into the layers' reserves, where the
# router reports that every such gcell edge still has free tracks.
GRT_RESERVE_TRACKS_MAX ?= 0

$(RESULTS)/5_1_grt.odb: $(KEYS)/grt.key $(RESULTS)/4_cts.odb
	rm -f $(REPORTS)/congestion*.rpt
	@start=$$(date +%s); \
	$(ORFS) do-5_1_grt; \
	echo "global route took $$(( $$(date +%s) - start )) s"
	@if grep -q 'violation type' $(REPORTS)/congestion_final.rpt 2>/dev/null; then \
	  over=$$(grep 'GRT-9010' $(LOGS)/5_1_grt.log | tail -n 1 | \
	    sed -n 's/.* exceed the adjusted capacity by \([0-9]*\) tracks; all have free tracks\./\1/p'); \
	  if [ -n "$$over" ] && [ "$$over" -le $(GRT_RESERVE_TRACKS_MAX) ]; then \
	    echo "global route: $$over tracks in the reserves, every such edge with free tracks (at most $(GRT_RESERVE_TRACKS_MAX))"; \
	  else \
	    echo "global route left overflow: $(REPORTS)/congestion_final.rpt"; \
	    mv $@ $(RESULTS)/5_1_grt-overflow.odb; exit 1; \
	  fi; \
	fi

$(RESULTS)/5_2_route.odb: $(KEYS)/route.key $(RESULTS)/5_1_grt.odb
	@start=$$(date +%s); \
	$(ORFS) do-5_2_route; \
	echo "detailed route took $$(( $$(date +%s) - start )) s"

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route.sdc

# HOLD ECO
# The routed database gets delay cells in front of port registers that miss
# hold at the fast corner, and is copied unchanged when none does. The final
# stage reads its result as the routed database.
$(RESULTS)/5_route.odb: $(KEYS)/hold_eco.key $(RESULTS)/5_3_fillcell.odb
	env HOLD_ECO_INPUT=$(RESULTS)/5_3_fillcell.odb HOLD_ECO_OUTPUT=$@ \
	  HOLD_ECO_SPEF=$(RESULTS)/5_4_hold_eco.spef HOLD_ECO_DRC=$(REPORTS)/5_4_hold_eco_drc.rpt \
	  $(PNR_SCRIPT) $(PROJECT_DIR)/flow/hold_eco.tcl 2>&1 | tee $(LOGS)/5_4_hold_eco.log
	rm -f $(RESULTS)/5_4_hold_eco.spef
	@# An unchanged database is copied with its time cut to the second, which
	@# left it older than its input, so every later make redid this stage.
	touch $@

# FINISH
$(RESULTS)/6_final.def: $(KEYS)/final.key $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(REPORTS)/6_clock.rpt: $(RESULTS)/6_final.def $(PROJECT_DIR)/flow/clock_report.tcl
	env CHECK_ODB=$(RESULTS)/6_final.odb CHECK_SPEF=$(RESULTS)/6_final.spef CLOCK_REPORT=$@ \
	  $(PNR_SCRIPT) $(PROJECT_DIR)/flow/clock_report.tcl > $(LOGS)/6_clock_report.log 2>&1

# The layout is streamed by KLayout from the final DEF, and the pin shapes
# are copied to the drawing datatype, or the kit's checks see no metal there.
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def $(KLAYOUT_TECH) $(PROJECT_DIR)/flow/gds_pins.py
	$(ORFS) KLAYOUT_TECH_FILE=$(KLAYOUT_TECH) do-klayout_tech do-klayout do-gds-merged
	klayout -zz -rd in_gds=$(RESULTS)/6_1_merged.gds -rd out_gds=$@ \
	  -r $(PROJECT_DIR)/flow/gds_pins.py 2>&1 | tee $(LOGS)/6_2_gds_pins.log

# The sign-off feed points, where the straps meet the outer edges of the L,
# are written for the [power] table of the sign-off configuration.
power-sources: $(RESULTS)/6_final.def $(PROJECT_DIR)/flow/power_sources.tcl
	env CHECK_ODB=$(RESULTS)/6_final.odb POWER_SOURCES=$(REPORTS)/power_sources.toml \
	  $(PNR_SCRIPT) $(PROJECT_DIR)/flow/power_sources.tcl
	@echo "feed points in $(REPORTS)/power_sources.toml"

# PICTURE
$(PICTURE): $(RESULTS)/6_final.def $(PROJECT_DIR)/flow/picture.tcl
	env PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=640 PICTURE_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $(PROJECT_DIR)/flow/picture.tcl \
	  > $(LOGS)/6_picture.log 2>&1

# SIGN-OFF
SIGNOFF_OUT ?= $(PROJECT_DIR)/build/signoff/mallow_rtx
SIGNOFF_ARGS ?=

SIGNOFF_LOGS = $(PROJECT_DIR)/build/signoff/logs

.PHONY: signoff-base

signoff-base: $(RESULTS)/6_final.gds $(REPORTS)/6_clock.rpt
	signoff run signoff/mallow_rtx.toml -D flow=$(patsubst $(PROJECT_DIR)/%,%,$(FLOW_BUILD)) \
	  --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# All four configurations are built to GDS with their views, each is signed
# off in a run of its own, and the project's own checks run on each: the
# block's base and ECO revisions, then the derivative and its 86 MHz grade,
# whose steps are makes of their own variants. Every step runs even when an
# earlier one fails; each prints one line, and the target fails if any step
# failed.
# The derivative's metal revision follows, since it starts from the
# derivative's routed layout and its bad cases read the grade's.
# The second metal revision starts from the first one's final layout.
DERIVATIVES = w64 w64_86
METAL_STEPS = metal-layout views-w64_metal metal-signoff-w64 own-checks-w64_metal metal-checks \
  read-report-w64_metal read-clock-report-w64_metal
METAL2_STEPS = metal2-layout views-w64_metal2 metal2-signoff-w64 own-checks-w64_metal2 metal2-checks \
  metal2-leaf-report read-report-w64_metal2 read-clock-report-w64_metal2
SIGNOFF_STEPS = views signoff-base eco-signoff own-checks-base own-checks-eco eco-count eco-equiv \
  read-report-eco read-clock-report-base read-clock-report-eco \
  $(foreach variant,$(DERIVATIVES),$(variant)-layout views-$(variant) signoff-$(variant) own-checks-$(variant) \
    read-report-$(variant) read-clock-report-$(variant)) \
  $(METAL_STEPS) $(METAL2_STEPS)

own-checks-base own-checks-eco: own-checks-%:
	$(MAKE) --no-print-directory own-checks REVISION=$*

# The ECO revision's reads on sign-off's slow extraction, held to its read
# floors (eco/eco.mk).
.PHONY: read-report-eco

read-report-eco:
	$(MAKE) --no-print-directory FLOW_VARIANT=eco read-report READ_REPORT_PERIOD=$(ECO_PERIOD) \
	  READ_REPORT_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	  READ_REPORT_FLOOR=$(ECO_READ_FLOOR_NS) READ_REPORT_MIN_REACHING=$(ECO_READ_FLOOR_REACHING)

# The block's read clock pins, against the read data hold bound, reported
# without failing on it.
.PHONY: read-clock-report-base read-clock-report-eco

read-clock-report-base:
	$(MAKE) --no-print-directory -k read-clock-report

read-clock-report-eco:
	$(MAKE) --no-print-directory -k FLOW_VARIANT=eco read-clock-report \
	  READ_CLOCK_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics READ_REPORT_PERIOD=$(ECO_PERIOD)

# A derivative is built to GDS and judged in a run of its own, and its read
# clock report reads the parasitics of that run.
.PHONY: $(foreach variant,$(DERIVATIVES),signoff-$(variant) $(variant)-layout own-checks-$(variant) \
  read-report-$(variant) read-clock-report-$(variant))

$(addsuffix -layout,$(DERIVATIVES)): %-layout:
	$(MAKE) --no-print-directory VARIANT=$* place-global final gds

$(addprefix own-checks-,$(DERIVATIVES)): own-checks-%:
	$(MAKE) --no-print-directory VARIANT=$* own-checks

$(addprefix read-report-,$(DERIVATIVES)): read-report-%:
	$(MAKE) --no-print-directory VARIANT=$* read-report

$(addprefix read-clock-report-,$(DERIVATIVES)): read-clock-report-%:
	$(MAKE) --no-print-directory -k VARIANT=$* read-clock-report

ifneq ($(filter $(VARIANT),$(DERIVATIVES)),)
signoff-$(VARIANT): $(RESULTS)/6_final.gds $(REPORTS)/6_clock.rpt
	signoff run signoff/mallow_rtx_$(VARIANT).toml --out $(PROJECT_DIR)/build/signoff/mallow_rtx_$(VARIANT) $(SIGNOFF_ARGS)
endif
$(addprefix signoff-,$(filter-out $(VARIANT),$(DERIVATIVES))): signoff-%:
	$(MAKE) --no-print-directory VARIANT=$* signoff-$*

# METAL REVISION STEPS
METAL_SIGNOFF_OUT = $(PROJECT_DIR)/build/signoff/mallow_rtx_w64-metal

.PHONY: $(METAL_STEPS)

metal-layout:
	$(MAKE) --no-print-directory VARIANT=w64 metal

metal-signoff-w64:
	$(MAKE) --no-print-directory VARIANT=w64 metal-signoff

own-checks-w64_metal:
	$(MAKE) --no-print-directory VARIANT=w64 own-checks REVISION=w64_metal

metal-checks:
	$(MAKE) --no-print-directory VARIANT=w64 metal-compare metal-compare-bad metal-held-layers metal-held-layers-bad \
	  metal-implementations metal-implementations-bad

read-report-w64_metal:
	$(MAKE) --no-print-directory VARIANT=w64 FLOW_VARIANT=w64_metal read-report

read-clock-report-w64_metal:
	$(MAKE) --no-print-directory -k VARIANT=w64 FLOW_VARIANT=w64_metal read-clock-report \
	  READ_CLOCK_PARASITICS=$(METAL_SIGNOFF_OUT)/parasitics

# SECOND METAL REVISION STEPS
METAL2_SIGNOFF_OUT = $(PROJECT_DIR)/build/signoff/mallow_rtx_w64-metal2
METAL2 = $(MAKE) --no-print-directory VARIANT=w64 METAL_REVISION=w64_metal2

.PHONY: $(METAL2_STEPS)

metal2-layout:
	$(METAL2) metal

metal2-signoff-w64:
	$(METAL2) metal-signoff

own-checks-w64_metal2:
	$(METAL2) own-checks REVISION=w64_metal2

metal2-checks:
	$(METAL2) metal-compare metal-compare-bad metal-held-layers metal-held-layers-bad metal-rises-bad

metal2-leaf-report:
	$(METAL2) metal-leaf-report

read-report-w64_metal2:
	$(METAL2) FLOW_VARIANT=w64_metal2 read-report

read-clock-report-w64_metal2:
	$(METAL2) -k FLOW_VARIANT=w64_metal2 read-clock-report READ_CLOCK_PARASITICS=$(METAL2_SIGNOFF_OUT)/parasitics

signoff: $(RESULTS)/3_3_place_gp.def $(RESULTS)/6_final.gds $(REPORTS)/6_clock.rpt $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(SIGNOFF_LOGS); failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then verdict=PASS; \
	  else verdict=FAIL; failed="$$failed $$step"; fi; \
	  echo "make signoff: $$step $$verdict ($$(( $$(date +%s) - start )) s, log build/signoff/logs/$$step.log)"; \
	  grep -h '^SIGNOFF \|^own-check \|^eco instances \|^equiv: \|^reads with budgeted \|^worst budgeted \|^read floor \|^read clock pins no later\|^read clock report\|^compare \|^held layers\|^metal-\|^metal patch: .* gates\|^leaf \|^sink spare' \
	    $(SIGNOFF_LOGS)/$$step.log || true; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAILED:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# CHECKS
CHECK_PLACED ?= $(RESULTS)/3_3_place_gp.def

check-floorplan: $(CHECK_PLACED) $(SRAM_LEF)
	python3 $(PROJECT_DIR)/tests/check_floorplan.py --def $(CHECK_PLACED) \
	  $(foreach file,$(FLOW_CONFIG_FILES),--config $(file)) --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(ADDITIONAL_LEFS)

# The bad case must fail, and for the reason it was written for.
check-floorplan-bad: $(SRAM_LEF)
	! python3 $(PROJECT_DIR)/tests/check_floorplan.py --def $(PROJECT_DIR)/tests/cases/floorplan_bad.def \
	  $(foreach file,$(FLOW_CONFIG_FILES),--config $(file)) --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(ADDITIONAL_LEFS) \
	  > $(FLOW_BUILD)/check_floorplan_bad.log 2>&1
	grep -q 'keep-out' $(FLOW_BUILD)/check_floorplan_bad.log
	@echo "check-floorplan-bad: failed as expected"

ci-flow: $(RESULTS)/3_3_place_gp.def check-floorplan check-floorplan-bad
