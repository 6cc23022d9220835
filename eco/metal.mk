# METAL REVISIONS
# mallow_rtx_w64-metal is the derivative's routed layout changed in met1 to
# met3 alone: the patched RTL is synthesized again, the registers whose next
# state changed are found against the derivative's netlist and rebuilt on
# its spare cells, and only the changed nets are routed. It runs in the
# derivative's build folder as flow variant w64_metal: make VARIANT=w64 metal
# The second metal revision (w64_metal2) starts from the first one's final
# layout in the same way, with both patches, and takes a spare flop for its
# new register: make VARIANT=w64 METAL_REVISION=w64_metal2 metal
METAL_REVISION ?= w64_metal
METAL_RESULTS = $(FLOW_BUILD)/results/sky130hd/$(DESIGN)/$(METAL_REVISION)
METAL_LOGS = $(FLOW_BUILD)/logs/sky130hd/$(DESIGN)/$(METAL_REVISION)
METAL_REPORTS = $(FLOW_BUILD)/reports/sky130hd/$(DESIGN)/$(METAL_REVISION)
METAL_RTL = $(patsubst $(PROJECT_DIR)/rtl/%,$(METAL_SOURCES)/rtl/%,$(RTL_FILES))

# The start of each revision, the netlist that its layout was made from, and
# the patches in the order they apply.
METAL_KEY_w64_metal = metal
METAL_SOURCES_w64_metal = $(FLOW_BUILD)/metal_sources
METAL_PATCHES_w64_metal = $(ECO_DIR)/w64_metal.patch
METAL_START_w64_metal = $(RESULTS)
METAL_START_SYNTH_w64_metal = $(RESULTS)/1_2_yosys.v
METAL_CONFIG_w64_metal = eco/mallow_rtx_w64-metal.toml
METAL_SIGNOFF_NAME_w64_metal = mallow_rtx_w64-metal

METAL_KEY_w64_metal2 = metal2
METAL_SOURCES_w64_metal2 = $(FLOW_BUILD)/metal2_sources
METAL_PATCHES_w64_metal2 = $(ECO_DIR)/w64_metal.patch $(ECO_DIR)/w64_metal2.patch
METAL_START_w64_metal2 = $(FLOW_BUILD)/results/sky130hd/$(DESIGN)/w64_metal
METAL_START_SYNTH_w64_metal2 = $(METAL_START_w64_metal2)/1_2_yosys.v
METAL_START_KEY_w64_metal2 = $(KEYS)/metal_route.key
METAL_LAYOUT_NETLIST_w64_metal2 = --layout-netlist $(METAL_START_w64_metal2)/6_final.v \
  --near-tap-reach $(ECO_NEAR_TAP_REACH_UM) --or-rectify --rectify-upstream
# A tap beyond its driver's reach goes through a spare buffer within that
# reach: 79 um for a gate of drive 1, 160 um for a register of drive 1 with
# its own loads (finding K1), and 200 um for a driver of drive 2, about half
# the 390 um that an and2_2 drives alone at ss, the rest being left to the
# loads that it has.
METAL_ECO_SETTINGS_w64_metal2 = ECO_TAP_DEPTH=8 ECO_TAP_BUFFER=1 ECO_FIT_CONSTRAINED_FIRST=1 ECO_STAGED_REACH_UM=120 \
  ECO_REGISTER_REACH_UM=160 ECO_DRIVE2_REACH_UM=200
METAL_CONFIG_w64_metal2 = eco/mallow_rtx_w64-metal2.toml
METAL_SIGNOFF_NAME_w64_metal2 = mallow_rtx_w64-metal2

METAL_KEY = $(METAL_KEY_$(METAL_REVISION))
METAL_SOURCES = $(METAL_SOURCES_$(METAL_REVISION))
METAL_PATCHES = $(METAL_PATCHES_$(METAL_REVISION))
METAL_START = $(METAL_START_$(METAL_REVISION))
METAL_START_SYNTH = $(METAL_START_SYNTH_$(METAL_REVISION))
METAL_LAYOUT_NETLIST = $(METAL_LAYOUT_NETLIST_$(METAL_REVISION))
METAL_START_KEY = $(METAL_START_KEY_$(METAL_REVISION))

# MAPPING SETTINGS
# Reaches follow the specification (Spare cells, Pitch): 79 um for a gate of
# drive 1 and one hop of at most 450 um between buffer_4 spares, where one
# buffer input still meets the antenna rule on met3. Inputs within a pitch
# of each other are one place. A spare of another kind costs as much as
# 100 um of distance, and a gate leaves the clusters of its place only when
# they are full. A spare flop stands within 150 um of the driver of the
# clock leaf that it joins (Second metal revision, Clock). From the second
# revision on, a net of drive 1 may be tapped within 150 um of the centre
# of the part's inputs, so that the first revision's decode nets serve again
# (Second metal revision, Mapping); the first revision keeps its rule.
export ECO_GATE_REACH_UM = 79
export ECO_BUFFER_REACH_UM = 450
export ECO_PLACE_REACH_UM = 370
export ECO_OTHER_CELL_PENALTY_UM = 100
export ECO_CLUSTER_STICK_UM = 1000
export ECO_CLOCK_REACH_UM = 150
export ECO_NEAR_TAP_REACH_UM = 150
METAL_SPARES = nand2_1 nor2_1 and2_1 or2_1 inv_1 buf_4 mux2_1 xor2_1 a21oi_1 o21ai_1
METAL_LIBERTY = $(PDK_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: metal metal-sources metal-compare metal-compare-bad metal-held-layers metal-held-layers-bad metal-signoff \
  metal-implementations metal-implementations-bad metal-rises-bad metal-leaf-report

metal: $(METAL_RESULTS)/6_final.gds metal-compare

metal_settings = $(shell awk '/^\# MAPPING SETTINGS$$/ { on = 1 } /^\.PHONY/ { on = 0 } on' $(ECO_DIR)/metal.mk | md5sum)

# PATCHED SOURCES
# A copy of the RTL, the model, the testbench and the interface note with
# the revision's patch applied. The repository's files stay as released.
$(KEYS)/$(METAL_KEY)_sources.key: $(METAL_PATCHES) $(RTL_FILES) $(wildcard $(PROJECT_DIR)/tb/*) \
  $(wildcard $(PROJECT_DIR)/model/*.py) $(PROJECT_DIR)/doc/interface.rst FORCE
	@$(call update_key,metal sources)

$(METAL_SOURCES)/patched: $(KEYS)/$(METAL_KEY)_sources.key
	rm -rf $(METAL_SOURCES)
	mkdir -p $(METAL_SOURCES)/doc
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/model $(PROJECT_DIR)/tb $(METAL_SOURCES)/
	cp $(PROJECT_DIR)/doc/interface.rst $(METAL_SOURCES)/doc/
	cd $(METAL_SOURCES) && for patch in $(METAL_PATCHES); do patch -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

metal-sources: $(METAL_SOURCES)/patched

# SYNTHESIS
# The release's script on the patched RTL, with the derivative's window,
# defines and period.
$(KEYS)/$(METAL_KEY)_synth.key: $(KEYS)/synth.key $(KEYS)/$(METAL_KEY)_sources.key FORCE
	@$(call update_key,metal synthesis)

$(METAL_RESULTS)/1_2_yosys.v: private RTL_FILES := $(METAL_RTL)
$(METAL_RESULTS)/1_2_yosys.v: private RESULTS := $(METAL_RESULTS)
$(METAL_RESULTS)/1_2_yosys.v: $(KEYS)/$(METAL_KEY)_synth.key $(METAL_SOURCES)/patched
	mkdir -p $(METAL_RESULTS) $(METAL_LOGS) $(METAL_REPORTS)
	$(SYNTHESIZE) > $(METAL_LOGS)/1_1_synth.log 2>&1
	@tail -n 3 $(METAL_LOGS)/1_1_synth.log

# CHANGED REGISTERS
# The register-by-register comparison of the two netlists. Its report lists
# every point that differs.
include $(PROJECT_DIR)/tools/metal_diff.mk

# PATCH
# The difference cones on the spare mix, as a list of gates for the ECO.
$(KEYS)/$(METAL_KEY)_patch.key: $(KEYS)/$(METAL_KEY)_synth.key $(KEYS)/final.key $(METAL_START_KEY) \
  $(ECO_DIR)/metal_patch.py FORCE
	@$(call update_key,$(metal_settings) $(METAL_SPARES) $(METAL_LAYOUT_NETLIST))

$(METAL_RESULTS)/patch.tcl: $(KEYS)/$(METAL_KEY)_patch.key $(METAL_DIFF_REPORT)
	python3 $(ECO_DIR)/metal_patch.py --original $(METAL_START_SYNTH) --patched $(METAL_RESULTS)/1_2_yosys.v \
	  --liberty $(METAL_LIBERTY) --report $(METAL_DIFF_REPORT) --spares "$(METAL_SPARES)" \
	  --def $(METAL_START)/6_final.def --place-reach $(ECO_PLACE_REACH_UM) --work $(METAL_RESULTS)/patch \
	  --cut $(METAL_DIFF_DIR)/cut.json --clock-reach $(ECO_CLOCK_REACH_UM) $(METAL_LAYOUT_NETLIST) \
	  --out $@ 2>&1 | tee $(METAL_LOGS)/patch.log

# SPARES
# The gates go onto spare cells of the routed database by reconnection, and
# the changed nets lose their wiring.
$(KEYS)/$(METAL_KEY)_eco.key: $(KEYS)/$(METAL_KEY)_patch.key $(ECO_DIR)/metal_eco.tcl FORCE
	@$(call update_key,$(metal_settings) $(METAL_ECO_SETTINGS_$(METAL_REVISION)))

$(METAL_RESULTS)/patched.def: $(KEYS)/$(METAL_KEY)_eco.key $(METAL_RESULTS)/patch.tcl
	$(MAKE) --no-print-directory metal-implementations
	env ECO_INPUT=$(METAL_START)/6_final.odb ECO_PATCH=$(METAL_RESULTS)/patch.tcl ECO_DEF=$@ \
	  ECO_NET_PREFIX=$(METAL_KEY_$(METAL_REVISION):metal%=eco%) \
	  $(METAL_ECO_SETTINGS_$(METAL_REVISION)) \
	  ECO_NETS=$(METAL_RESULTS)/changed_nets.txt ECO_REPORT=$(METAL_REPORTS)/spares.rpt \
	  $(PNR_SCRIPT) $(ECO_DIR)/metal_eco.tcl 2>&1 | tee $(METAL_LOGS)/spares.log
	test -s $@

# ROUTING
# Every other net is held as special wiring in a session of its own, the
# changed nets are routed on met1 to met3 and spliced back, and metal fill
# on met1 to met3 is laid again.
$(KEYS)/$(METAL_KEY)_route.key: $(KEYS)/$(METAL_KEY)_eco.key $(ECO_DIR)/metal_route.py $(ECO_DIR)/metal_route.tcl \
  $(ECO_DIR)/metal_fill.tcl FORCE
	@$(call update_key,metal route)

$(METAL_RESULTS)/6_1_fill.odb: $(KEYS)/$(METAL_KEY)_route.key $(METAL_RESULTS)/patched.def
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
	cp $(METAL_START)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(METAL_START)/6_final.sdc $(METAL_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(METAL_REVISION) do-6_report

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def $(KLAYOUT_TECH) $(PROJECT_DIR)/flow/gds_pins.py
	$(ORFS) FLOW_VARIANT=$(METAL_REVISION) KLAYOUT_TECH_FILE=$(KLAYOUT_TECH) do-klayout_tech do-klayout do-gds-merged
	klayout -zz -rd in_gds=$(METAL_RESULTS)/6_1_merged.gds -rd out_gds=$@ \
	  -r $(PROJECT_DIR)/flow/gds_pins.py 2>&1 | tee $(METAL_LOGS)/6_2_gds_pins.log

# HELD WIRING
# Every net that the ECO did not change, the special nets and the fill on
# via3 to met5 are the derivative's, shape for shape, in the final DEF.
metal-compare: $(METAL_RESULTS)/6_final.def
	python3 $(ECO_DIR)/metal_route.py compare --before $(METAL_START)/6_final.def --after $< \
	  --nets $(METAL_RESULTS)/changed_nets.txt --layers via3,met4,via4,met5 --lef $(TECH_LEF) \
	  | tee $(METAL_REPORTS)/compare.rpt

# The bad case compares the derivative with its 86 MHz grade, whose wiring
# differs everywhere, and must fail.
metal-compare-bad:
	mkdir -p $(METAL_REPORTS)
	! python3 $(ECO_DIR)/metal_route.py compare --before $(METAL_START)/6_final.def \
	  --after $(PROJECT_DIR)/build/w64_86/results/sky130hd/$(DESIGN)/w64_86/6_final.def \
	  --nets $(METAL_RESULTS)/changed_nets.txt --layers via3,met4,via4,met5 --lef $(TECH_LEF) \
	  > $(METAL_REPORTS)/compare_bad.rpt 2>&1
	@echo "metal-compare-bad: failed as expected: $$(tail -n 1 $(METAL_REPORTS)/compare_bad.rpt | cut -c 1-160)"

# HELD LAYERS IN THE GDS
# via3, met4, via4 and met5, their pins and fill, by an XOR of each layer
# against the derivative's GDS. The bad case is the grade's GDS.
metal-held-layers: $(METAL_RESULTS)/6_final.gds
	klayout -b -r $(ECO_DIR)/held_layers.drc -rd before=$(METAL_START)/6_final.gds -rd after=$< \
	  -rd report=$(METAL_REPORTS)/held_layers.rpt > $(METAL_LOGS)/held_layers.log 2>&1 \
	  || { tail -n 12 $(METAL_LOGS)/held_layers.log; exit 1; }
	@cat $(METAL_REPORTS)/held_layers.rpt

metal-held-layers-bad:
	mkdir -p $(METAL_REPORTS) $(METAL_LOGS)
	! klayout -b -r $(ECO_DIR)/held_layers.drc -rd before=$(METAL_START)/6_final.gds \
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

# OR RECTIFICATION
# The proof that the old next state implies the new one must fail with the
# two swapped on the REVISION bit's miter, since the new value adds ones.
metal-rises-bad:
	sed -E 's/assign delta = (\S+) \^ (\S+);/assign delta = \2 ^ \1;/' $(METAL_RESULTS)/patch/delta_0.v \
	  > $(METAL_REPORTS)/rises_bad.v
	! python3 -c 'import sys; sys.path.insert(0, "$(ECO_DIR)"); import metal_patch; \
	  sys.exit(0 if metal_patch.only_rises(sys.argv[1], sys.argv[2], sys.argv[3], "yosys") else 1)' \
	  $(METAL_REPORTS)/rises_bad.v $(METAL_LIBERTY) $(METAL_REPORTS)
	grep -q 'proof did fail' $(METAL_REPORTS)/rises_bad_rises.log
	@echo "metal-rises-bad: failed as expected: the swapped miter of $$(grep -m 1 -o 'read_hold[^ ]*' $(METAL_LOGS)/patch.log || echo the first point) is not proved"

# CLOCK LEAF OF THE SPARE FLOP
# The leaf's load, transitions and arrivals, and the slack at the flop and
# the rectified registers, at each corner of a revision's sign-off run and of
# the start's, before and after the flop joined.
LEAF_NET_w64_metal2 = clknet_leaf_51_clk_core
LEAF_ENDPOINTS_w64_metal2 = u_reg_bridge.read_hold[1]$$_DFFE_PP_/D u_reg_bridge.read_hold[3]$$_DFFE_PP_/D
LEAF_REPORTS = $(PROJECT_DIR)/build/leaf_report/$(METAL_REVISION)

metal-leaf-report:
	mkdir -p $(LEAF_REPORTS)
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  for run in before after; do \
	    signoff=$$([ $$run = after ] && echo $(PROJECT_DIR)/build/signoff/$(METAL_SIGNOFF_NAME_$(METAL_REVISION)) \
	      || echo $(PROJECT_DIR)/build/signoff/$(METAL_SIGNOFF_NAME_w64_metal)); \
	    env LEAF_SIGNOFF=$$signoff LEAF_CORNER=$$corner LEAF_NET=$(LEAF_NET_$(METAL_REVISION)) \
	      LEAF_ENDPOINTS='$(LEAF_ENDPOINTS_$(METAL_REVISION))' \
	      openroad -no_init -no_splash -threads 2 -exit $(PROJECT_DIR)/flow/leaf_report.tcl \
	      > $(LEAF_REPORTS)/$${run}_$$corner.txt 2>&1 || { tail -5 $(LEAF_REPORTS)/$${run}_$$corner.txt; exit 1; }; \
	  done; \
	done
	grep -h '^leaf\|^driver\|^sink spare\|^endpoint spare' $(LEAF_REPORTS)/after_*.txt

# SIGN-OFF
metal-signoff: $(METAL_RESULTS)/6_final.gds
	signoff run $(METAL_CONFIG_$(METAL_REVISION)) --out $(PROJECT_DIR)/build/signoff/$(METAL_SIGNOFF_NAME_$(METAL_REVISION)) \
	  $(SIGNOFF_ARGS)
