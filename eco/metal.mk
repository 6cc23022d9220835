# METAL REVISION
# mallow_rtx_w64-metal is the derivative's routed layout changed in met1 to
# met3 alone: the patched RTL is synthesized again, the registers whose next
# state changed are found against the derivative's netlist and rebuilt on
# its spare cells, and only the changed nets are routed. It runs in the
# derivative's build folder as flow variant w64_metal: make VARIANT=w64 metal
METAL_RESULTS = $(FLOW_BUILD)/results/sky130hd/$(DESIGN)/w64_metal
METAL_LOGS = $(FLOW_BUILD)/logs/sky130hd/$(DESIGN)/w64_metal
METAL_REPORTS = $(FLOW_BUILD)/reports/sky130hd/$(DESIGN)/w64_metal
METAL_SOURCES = $(FLOW_BUILD)/metal_sources
METAL_PATCH = $(ECO_DIR)/w64_metal.patch
METAL_RTL = $(patsubst $(PROJECT_DIR)/rtl/%,$(METAL_SOURCES)/rtl/%,$(RTL_FILES))

# MAPPING SETTINGS
# Reaches follow the specification (Spare cells, Pitch): 79 um for a gate of
# drive 1 and one hop of at most 450 um between buffer_4 spares, where one
# buffer input still meets the antenna rule on met3. Inputs within a pitch
# of each other are one place. A spare of another kind costs as much as
# 100 um of distance, and a gate leaves the clusters of its place only when
# they are full.
export ECO_GATE_REACH_UM = 79
export ECO_BUFFER_REACH_UM = 450
export ECO_PLACE_REACH_UM = 370
export ECO_OTHER_CELL_PENALTY_UM = 100
export ECO_CLUSTER_STICK_UM = 1000
METAL_SPARES = nand2_1 nor2_1 and2_1 or2_1 inv_1 buf_4 mux2_1 xor2_1 a21oi_1 o21ai_1
METAL_LIBERTY = $(PDK_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: metal metal-sources metal-compare metal-compare-bad metal-held-layers metal-held-layers-bad metal-signoff \
  metal-implementations metal-implementations-bad

metal: $(METAL_RESULTS)/6_final.gds metal-compare

metal_settings = $(shell awk '/^\# MAPPING SETTINGS$$/ { on = 1 } /^\.PHONY/ { on = 0 } on' $(ECO_DIR)/metal.mk | md5sum)

# PATCHED SOURCES
# A copy of the RTL, the model, the testbench and the interface note with
# the revision's patch applied. The repository's files stay as released.
$(KEYS)/metal_sources.key: $(METAL_PATCH) $(RTL_FILES) $(wildcard $(PROJECT_DIR)/tb/*) \
  $(wildcard $(PROJECT_DIR)/model/*.py) $(PROJECT_DIR)/doc/interface.rst FORCE
	@$(call update_key,metal sources)

$(METAL_SOURCES)/patched: $(KEYS)/metal_sources.key
	rm -rf $(METAL_SOURCES)
	mkdir -p $(METAL_SOURCES)/doc
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/model $(PROJECT_DIR)/tb $(METAL_SOURCES)/
	cp $(PROJECT_DIR)/doc/interface.rst $(METAL_SOURCES)/doc/
	cd $(METAL_SOURCES) && patch -p1 --no-backup-if-mismatch < $(METAL_PATCH)
	touch $@

metal-sources: $(METAL_SOURCES)/patched

# SYNTHESIS
# The release's script on the patched RTL, with the derivative's window,
# defines and period.
$(KEYS)/metal_synth.key: $(KEYS)/synth.key $(KEYS)/metal_sources.key FORCE
	@$(call update_key,metal synthesis)

$(METAL_RESULTS)/1_2_yosys.v: private RTL_FILES := $(METAL_RTL)
$(METAL_RESULTS)/1_2_yosys.v: private RESULTS := $(METAL_RESULTS)
$(METAL_RESULTS)/1_2_yosys.v: $(KEYS)/metal_synth.key $(METAL_SOURCES)/patched
	mkdir -p $(METAL_RESULTS) $(METAL_LOGS) $(METAL_REPORTS)
	$(SYNTHESIZE) > $(METAL_LOGS)/1_1_synth.log 2>&1
	@tail -n 3 $(METAL_LOGS)/1_1_synth.log

# CHANGED REGISTERS
# The register-by-register comparison of the two netlists. Its report lists
# every point that differs.
include $(PROJECT_DIR)/tools/metal_diff.mk

# PATCH
# The difference cones on the spare mix, as a list of gates for the ECO.
$(KEYS)/metal_patch.key: $(KEYS)/metal_synth.key $(KEYS)/final.key $(ECO_DIR)/metal_patch.py FORCE
	@$(call update_key,$(metal_settings) $(METAL_SPARES))

$(METAL_RESULTS)/patch.tcl: $(KEYS)/metal_patch.key $(METAL_DIFF_REPORT)
	python3 $(ECO_DIR)/metal_patch.py --original $(RESULTS)/1_2_yosys.v --patched $(METAL_RESULTS)/1_2_yosys.v \
	  --liberty $(METAL_LIBERTY) --report $(METAL_DIFF_REPORT) --spares "$(METAL_SPARES)" \
	  --def $(RESULTS)/6_final.def --place-reach $(ECO_PLACE_REACH_UM) --work $(METAL_RESULTS)/patch \
	  --out $@ 2>&1 | tee $(METAL_LOGS)/patch.log

# SPARES
# The gates go onto spare cells of the routed database by reconnection, and
# the changed nets lose their wiring.
$(KEYS)/metal_eco.key: $(KEYS)/metal_patch.key $(ECO_DIR)/metal_eco.tcl FORCE
	@$(call update_key,$(metal_settings))

$(METAL_RESULTS)/patched.def: $(KEYS)/metal_eco.key $(METAL_RESULTS)/patch.tcl
	$(MAKE) --no-print-directory metal-implementations
	env ECO_INPUT=$(RESULTS)/6_final.odb ECO_PATCH=$(METAL_RESULTS)/patch.tcl ECO_DEF=$@ \
	  ECO_NETS=$(METAL_RESULTS)/changed_nets.txt ECO_REPORT=$(METAL_REPORTS)/spares.rpt \
	  $(PNR_SCRIPT) $(ECO_DIR)/metal_eco.tcl 2>&1 | tee $(METAL_LOGS)/spares.log
	test -s $@

# ROUTING
# Every other net is held as special wiring in a session of its own, the
# changed nets are routed on met1 to met3 and spliced back, and metal fill
# on met1 to met3 is laid again.
$(KEYS)/metal_route.key: $(KEYS)/metal_eco.key $(ECO_DIR)/metal_route.py $(ECO_DIR)/metal_route.tcl \
  $(ECO_DIR)/metal_fill.tcl FORCE
	@$(call update_key,metal route)

$(METAL_RESULTS)/6_1_fill.odb: $(KEYS)/metal_route.key $(METAL_RESULTS)/patched.def
	python3 $(ECO_DIR)/metal_route.py hold --def $(METAL_RESULTS)/patched.def \
	  --nets $(METAL_RESULTS)/changed_nets.txt --out $(METAL_RESULTS)/scratch.def --lef $(TECH_LEF)
	env ECO_INPUT=$(METAL_RESULTS)/scratch.def ECO_OUTPUT=$(METAL_RESULTS)/routed.def \
	  ECO_DRC=$(METAL_REPORTS)/route_drc.rpt ECO_ANTENNA=$(METAL_REPORTS)/route_antenna.rpt \
	  TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	  $(PNR_SCRIPT) $(ECO_DIR)/metal_route.tcl 2>&1 | tee $(METAL_LOGS)/route.log
	python3 $(ECO_DIR)/metal_route.py splice --def $(METAL_RESULTS)/patched.def --routed $(METAL_RESULTS)/routed.def \
	  --nets $(METAL_RESULTS)/changed_nets.txt --out $(METAL_RESULTS)/spliced.def
	env ECO_INPUT=$(METAL_RESULTS)/spliced.def ECO_OUTPUT=$(METAL_RESULTS)/6_1_fill.def ECO_ODB=$@ \
	  ECO_FILL_CONFIG=$(PLATFORM_DIR)/fill.json NOTCH_AREA="$(NOTCH_AREA)" NOTCH_CLEARANCE_UM=$(NOTCH_CLEARANCE_UM) \
	  TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	  $(PNR_SCRIPT) $(ECO_DIR)/metal_fill.tcl 2>&1 | tee $(METAL_LOGS)/fill.log
	test -s $@

# FINAL
# The flow's own final stage writes the DEF, netlist and parasitics, as for
# the derivative, and the GDS is merged with the same pin layers.
$(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(METAL_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=w64_metal do-6_report

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def $(KLAYOUT_TECH) $(PROJECT_DIR)/flow/gds_pins.py
	$(ORFS) FLOW_VARIANT=w64_metal KLAYOUT_TECH_FILE=$(KLAYOUT_TECH) do-klayout_tech do-klayout do-gds-merged
	klayout -zz -rd in_gds=$(METAL_RESULTS)/6_1_merged.gds -rd out_gds=$@ \
	  -r $(PROJECT_DIR)/flow/gds_pins.py 2>&1 | tee $(METAL_LOGS)/6_2_gds_pins.log

# HELD WIRING
# Every net that the ECO did not change, the special nets and the fill on
# via3 to met5 are the derivative's, shape for shape, in the final DEF.
metal-compare: $(METAL_RESULTS)/6_final.def
	python3 $(ECO_DIR)/metal_route.py compare --before $(RESULTS)/6_final.def --after $< \
	  --nets $(METAL_RESULTS)/changed_nets.txt --layers via3,met4,via4,met5 --lef $(TECH_LEF) \
	  | tee $(METAL_REPORTS)/compare.rpt

# The bad case compares the derivative with its 86 MHz grade, whose wiring
# differs everywhere, and must fail.
metal-compare-bad:
	mkdir -p $(METAL_REPORTS)
	! python3 $(ECO_DIR)/metal_route.py compare --before $(RESULTS)/6_final.def \
	  --after $(PROJECT_DIR)/build/w64_86/results/sky130hd/$(DESIGN)/w64_86/6_final.def \
	  --nets $(METAL_RESULTS)/changed_nets.txt --layers via3,met4,via4,met5 --lef $(TECH_LEF) \
	  > $(METAL_REPORTS)/compare_bad.rpt 2>&1
	@echo "metal-compare-bad: failed as expected: $$(tail -n 1 $(METAL_REPORTS)/compare_bad.rpt | cut -c 1-160)"

# HELD LAYERS IN THE GDS
# via3, met4, via4 and met5, their pins and fill, by an XOR of each layer
# against the derivative's GDS. The bad case is the grade's GDS.
metal-held-layers: $(METAL_RESULTS)/6_final.gds
	klayout -b -r $(ECO_DIR)/held_layers.drc -rd before=$(RESULTS)/6_final.gds -rd after=$< \
	  -rd report=$(METAL_REPORTS)/held_layers.rpt > $(METAL_LOGS)/held_layers.log 2>&1 \
	  || { tail -n 12 $(METAL_LOGS)/held_layers.log; exit 1; }
	@cat $(METAL_REPORTS)/held_layers.rpt

metal-held-layers-bad:
	mkdir -p $(METAL_REPORTS) $(METAL_LOGS)
	! klayout -b -r $(ECO_DIR)/held_layers.drc -rd before=$(RESULTS)/6_final.gds \
	  -rd after=$(PROJECT_DIR)/build/w64_86/results/sky130hd/$(DESIGN)/w64_86/6_final.gds \
	  -rd report=$(METAL_REPORTS)/held_layers_bad.rpt > $(METAL_LOGS)/held_layers_bad.log 2>&1
	@echo "metal-held-layers-bad: failed as expected: $$(tail -n 1 $(METAL_REPORTS)/held_layers_bad.rpt)"

# SPARE IMPLEMENTATIONS
# Each spare that the ECO may put in for a function, with its tie levels,
# computes that function by the kit's Liberty. The bad case is the table of
# run R61, whose NAND2 on o21ai_1 and NOR2 on a21oi_1 had a tie at the
# wrong level, and must fail on both.
metal-implementations:
	python3 $(PROJECT_DIR)/tests/check_implementations.py --table $(ECO_DIR)/metal_eco.tcl --liberty $(METAL_LIBERTY)

metal-implementations-bad:
	mkdir -p $(METAL_REPORTS)
	sed -e 's/{o21ai_1 {A1 A A2 0 B1 B}}/{o21ai_1 {A1 A A2 1 B1 B}}/' -e 's/{a21oi_1 {A1 A A2 1 B1 B}}/{a21oi_1 {A1 A A2 0 B1 B}}/' \
	  $(ECO_DIR)/metal_eco.tcl > $(METAL_REPORTS)/metal_eco_r61_table.tcl
	! python3 $(PROJECT_DIR)/tests/check_implementations.py --table $(METAL_REPORTS)/metal_eco_r61_table.tcl \
	  --liberty $(METAL_LIBERTY) > $(METAL_REPORTS)/implementations_bad.log 2>&1
	test $$(grep -c '^implementations FAIL: n[ao][nr]d*2 as ' $(METAL_REPORTS)/implementations_bad.log) -eq 2
	@echo "metal-implementations-bad: failed as expected: $$(tail -n 1 $(METAL_REPORTS)/implementations_bad.log)"

# SIGN-OFF
metal-signoff: $(METAL_RESULTS)/6_final.gds
	signoff run eco/mallow_rtx_w64-metal.toml --out $(PROJECT_DIR)/build/signoff/mallow_rtx_w64-metal $(SIGNOFF_ARGS)
