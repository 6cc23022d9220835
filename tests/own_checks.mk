REVISION ?= $(VARIANT)
OWN_RESULTS ?= $(FLOW_BUILD)/results/sky130hd/$(DESIGN)/$(REVISION)
OWN_DIR ?= $(PROJECT_DIR)/build/own-checks
OWN_OUT = $(OWN_DIR)/$(REVISION)
OWN_THREADS ?= 4
OWN_TIMEOUT ?= 3600

OWN_CHECKS = scan-shift reset-x floorplan clock-tree timing-sim
OWN_ODB = $(OWN_RESULTS)/6_final.odb
OWN_NETLIST = $(OWN_OUT)/scan/6_final.v
OWN_SCAN = SCAN_DIR=$(OWN_OUT)/scan SCAN_ODB=$(OWN_ODB)
OWN_LEFS = --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_LEF)
OWN_CONFIGS = $(foreach file,$(FLOW_CONFIG_FILES),--config $(file))
CHECK_FLOORPLAN = python3 $(PROJECT_DIR)/tests/check_floorplan.py $(OWN_CONFIGS) $(OWN_LEFS)
CASES = $(PROJECT_DIR)/tests/cases
comma := ,

# REVISIONS
# The base is judged at first placement and on its final layout. The ECO
# revision has no placement stage and must keep the base's macros and pins.
# The derivative and its 86 MHz grade are judged as the base is, each at
# its own period, and the derivative's metal revision as the ECO revision
# is, against the derivative's final layout. Layouts are
# only read here and are no prerequisites, because a make call on them
# could rebuild the shared flow.
OWN_REVISIONS_base = base eco
OWN_REVISIONS_w64 = w64 w64_metal w64_metal2
OWN_REVISIONS_w64_86 = w64_86
OWN_PLACED_base = $(OWN_RESULTS)/3_3_place_gp.def
OWN_REFERENCE_eco = $(RESULTS)/6_final.def
OWN_REFERENCE_NAME_eco = the base
OWN_REFERENCE_NAME_w64_metal = the derivative
OWN_REFERENCE_NAME_w64_metal2 = the first metal revision
OWN_PERIOD_eco = $(ECO_PERIOD)
OWN_PLACED_w64 = $(OWN_RESULTS)/3_3_place_gp.def
OWN_PERIOD_w64 = $(MRTX_CORE_PERIOD)
OWN_PLACED_w64_86 = $(OWN_RESULTS)/3_3_place_gp.def
OWN_PERIOD_w64_86 = $(MRTX_CORE_PERIOD)
OWN_REFERENCE_w64_metal = $(RESULTS)/6_final.def
OWN_PERIOD_w64_metal = $(MRTX_CORE_PERIOD)
OWN_REFERENCE_w64_metal2 = $(FLOW_BUILD)/results/sky130hd/$(DESIGN)/w64_metal/6_final.def
OWN_PERIOD_w64_metal2 = $(MRTX_CORE_PERIOD)
# The spare flop that the second metal revision took, from its ECO's report.
OWN_FLOORPLAN_OPTIONS_w64_metal2 = $(addprefix --patch-flop ,$(shell awk '$$3 ~ /__dfrtp_/ { print $$2 }' \
  $(FLOW_BUILD)/reports/sky130hd/$(DESIGN)/w64_metal2/spares.rpt 2>/dev/null))
OWN_PLACED = $(OWN_PLACED_$(REVISION))
OWN_REFERENCE = $(OWN_REFERENCE_$(REVISION))
OWN_PERIOD = $(OWN_PERIOD_$(REVISION))

.PHONY: own-checks own-checks-bad $(addprefix own-check-,$(OWN_CHECKS)) $(addprefix own-check-bad-,$(OWN_CHECKS))

# $(1) file that must exist
own_require = test -s $(1) || { echo "own checks: $(1) is missing"; exit 1; }

# $(1) check, $(2) PASS or FAIL and what was seen
own_summary = echo "$(2)" > $(OWN_OUT)/$(1).summary

# Runs each check of $(1) (own-check or own-check-bad) with a time limit and
# prints its summary line. A check that stops without one has failed.
own_run = $(if $(filter $(REVISION),$(OWN_REVISIONS_$(VARIANT))),,\
    echo "own checks: the $(VARIANT) variant has no revision $(REVISION)"; exit 1;) \
  mkdir -p $(OWN_OUT); failed=0; \
  for check in $(OWN_CHECKS); do \
    rm -f $(OWN_OUT)/$$check.summary; \
    start=$$(date +%s); status=0; \
    timeout $(OWN_TIMEOUT) $(MAKE) --no-print-directory $(1)-$$check REVISION=$(REVISION) \
      OWN_DIR=$(OWN_DIR) OWN_RESULTS=$(OWN_RESULTS) > $(OWN_OUT)/$(1)-$$check.log 2>&1 || status=$$?; \
    seen=$$(cat $(OWN_OUT)/$$check.summary 2>/dev/null || true); \
    if [ $$status -ne 0 ] && [ "$${seen%% *}" != FAIL ]; then \
      seen="FAIL exit $$status, $${seen:-no summary} (see $(OWN_OUT)/$(1)-$$check.log)"; fi; \
    if [ $$status -eq 0 ] && [ "$${seen%% *}" != PASS ]; then seen="FAIL no summary"; fi; \
    [ "$${seen%% *}" = PASS ] || failed=$$((failed + 1)); \
    echo "$(1) $$check $(REVISION): $$seen ($$(( $$(date +%s) - start )) s)"; \
  done; \
  [ $$failed -eq 0 ]

own-checks:
	@$(call own_run,own-check)

own-checks-bad:
	@$(call own_run,own-check-bad)

# SCAN SHIFT
own-check-scan-shift:
	@$(call own_require,$(OWN_ODB))
	@status=0; $(MAKE) --no-print-directory scan-sim $(OWN_SCAN) || status=$$?; \
	if [ $$status -eq 0 ]; then \
	  flops=$$(awk -F= '/^\+scan_length_/ { total += $$2 } END { print total }' $(OWN_OUT)/scan/6_final.lengths.f || true); \
	  $(call own_summary,scan-shift,PASS $(SCAN_CHAINS) chains$(comma) $$flops flops); \
	else \
	  $(call own_summary,scan-shift,FAIL $$(grep -h '^SCAN FAIL\|ERROR' $(OWN_OUT)/scan/scan_sim.log 2>/dev/null | head -n 1)); \
	  exit 1; \
	fi

own-check-bad-scan-shift:
	@$(call own_require,$(OWN_ODB))
	@status=0; $(MAKE) --no-print-directory scan-sim-bad $(OWN_SCAN) || status=$$?; \
	if [ $$status -eq 0 ]; then \
	  $(call own_summary,scan-shift,PASS the netlist with chain $(SCAN_BAD_CHAIN) broken failed on that chain alone); \
	else \
	  $(call own_summary,scan-shift,FAIL the broken netlist did not fail as expected); exit 1; \
	fi

# FOUR-STATE RESET
own-check-reset-x:
	@$(call own_require,$(OWN_ODB))
	@$(MAKE) --no-print-directory $(OWN_NETLIST) $(OWN_SCAN)
	@mkdir -p $(OWN_OUT)/sim
	@status=0; $(MAKE) --no-print-directory xcheck-netlist SIM_DIR=$(OWN_OUT)/sim SIM_NETLIST=$(OWN_NETLIST) \
	  $(if $(OWN_PERIOD),SIM_PERIOD=$(OWN_PERIOD)) || status=$$?; \
	if [ $$status -eq 0 ]; then \
	  $(call own_summary,reset-x,PASS no control output unknown after both resets on the final netlist); \
	else \
	  $(call own_summary,reset-x,FAIL $$(grep -h '^BENCH FAIL' $(OWN_OUT)/sim/xcheck_netlist.log 2>/dev/null | head -n 1)); \
	  exit 1; \
	fi

# The reset pin of the CONTROL register's TX_ENABLE flop is tied off in a
# copy of the netlist, so the flop keeps its unknown start value until
# software writes it, and pms_tx_ready follows it.
own-check-bad-reset-x:
	@$(call own_require,$(OWN_ODB))
	@$(MAKE) --no-print-directory $(OWN_NETLIST) $(OWN_SCAN)
	@mkdir -p $(OWN_OUT)/sim_bad
	python3 $(PROJECT_DIR)/tests/netlist_tie.py --netlist $(OWN_NETLIST) \
	  --instance '^u_registers\.cfg_tx_enable\$$' --pin RESET_B --value 1 --out $(OWN_OUT)/sim_bad/untied.v
	@status=0; $(MAKE) --no-print-directory xcheck-netlist SIM_DIR=$(OWN_OUT)/sim_bad SIM_NETLIST=$(OWN_OUT)/sim_bad/untied.v \
	  $(if $(OWN_PERIOD),SIM_PERIOD=$(OWN_PERIOD)) || status=$$?; \
	first=$$(grep -h '^BENCH FAIL: cycle .* is unknown' $(OWN_OUT)/sim_bad/xcheck_netlist.log | head -n 1 || true); \
	if [ $$status -ne 0 ] && [ -n "$$first" ]; then \
	  $(call own_summary,reset-x,PASS the netlist with the reset of cfg_tx_enable tied off failed$(comma) $${first#BENCH FAIL: }); \
	else \
	  $(call own_summary,reset-x,FAIL the netlist with an untied reset did not fail on an unknown output); exit 1; \
	fi

# FLOORPLAN
# $(1) name, $(2) DEF, $(3) stage, $(4) reference DEF or nothing
own_floorplan = { test -s $(2) && $(CHECK_FLOORPLAN) --def $(2) --stage $(3) $(if $(4),--reference $(4)) $(OWN_FLOORPLAN_OPTIONS_$(REVISION)) \
  > $(OWN_OUT)/floorplan/$(1).log 2>&1 || { test -s $(2) || echo "FAIL: $(2) is missing" > $(OWN_OUT)/floorplan/$(1).log; false; }; }

own-check-floorplan:
	@mkdir -p $(OWN_OUT)/floorplan
	@passed=""; failed=""; \
	for stage in $(if $(OWN_PLACED),placed) final; do \
	  def=$$([ $$stage = placed ] && echo $(OWN_PLACED) || echo $(OWN_RESULTS)/6_final.def); \
	  if [ $${def%.def}.odb -nt $$def ]; then \
	    failed="$$failed $$stage: $$(basename $$def) is older than its database$(comma) not judged;"; continue; fi; \
	  if $(call own_floorplan,$$stage,$$def,$$stage,$(OWN_REFERENCE)); then passed="$$passed $$stage"; \
	  else failed="$$failed $$stage: $$(grep -c '^FAIL: ' $(OWN_OUT)/floorplan/$$stage.log || true) failed$(comma) first $$(grep -m 1 '^FAIL: ' $(OWN_OUT)/floorplan/$$stage.log | cut -c 7- || true);"; fi; \
	done; \
	utilization=$$(grep -h -o '^utilization [0-9.]*%' $(OWN_OUT)/floorplan/placed.log 2>/dev/null | cut -d ' ' -f 2 || true); \
	if [ -z "$$failed" ]; then \
	  $(call own_summary,floorplan,PASS$$(echo $$passed | sed 's/ / and /; s/^/ /')$(if $(OWN_PLACED),$(comma) utilization $$utilization at first placement)$(if $(OWN_REFERENCE),$(comma) macros and pins as in $(OWN_REFERENCE_NAME_$(REVISION)))); \
	else \
	  $(call own_summary,floorplan,FAIL$$failed passed:$${passed:- none}); exit 1; \
	fi

# $(1) case, $(2) stage, $(3) reference case or nothing, $(4) what some failure
# must name, $(5) what every failure may name (default $(4))
own_floorplan_bad = log=$(OWN_OUT)/floorplan/$(1).log; \
  if $(call own_floorplan,$(1),$(CASES)/$(1).def,$(2),$(if $(3),$(CASES)/$(3).def)); then \
    echo "$(1): passed, expected a failure naming '$(4)'"; bad=$$((bad + 1)); \
  elif ! grep '^FAIL: ' $$log | cut -c 7- | grep -q -E '$(4)' \
    || grep '^FAIL: ' $$log | cut -c 7- | grep -v -q -E '$(or $(5),$(4))'; then \
    echo "$(1): did not fail for its own reason alone, see $$log"; bad=$$((bad + 1)); \
  else echo "$(1): failed as expected: $$(grep '^FAIL: ' $$log | cut -c 7- | grep -m 1 -E '$(4)')"; fi; \
  cases=$$((cases + 1))

# Each case fails for its own fault alone. The clean case fails on utilization
# at first placement only, and passes as a final layout. The cases are drawn
# on the block's outline and are judged on its settings for every variant.
own-check-bad-floorplan: OWN_CONFIGS = --config $(PROJECT_DIR)/flow/config.mk

own-check-bad-floorplan:
	@mkdir -p $(OWN_OUT)/floorplan
	@bad=0; cases=0; \
	$(call own_floorplan_bad,floorplan_bad_utilization,placed,,^utilization ); \
	if ! $(call own_floorplan,clean,$(CASES)/floorplan_bad_utilization.def,final,); then \
	  echo "floorplan_bad_utilization: failed as a final layout"; bad=$$((bad + 1)); fi; \
	$(call own_floorplan_bad,floorplan_bad,final,,keep-out); \
	$(call own_floorplan_bad,floorplan_bad_die,final,,^die is); \
	$(call own_floorplan_bad,floorplan_bad_core,final,,^core is); \
	$(call own_floorplan_bad,floorplan_bad_notch,final,,^notch is); \
	$(call own_floorplan_bad,floorplan_bad_notch_wire,final,,^notch holds); \
	$(call own_floorplan_bad,floorplan_bad_met5_wire,final,,on met5|reach met5); \
	$(call own_floorplan_bad,floorplan_bad_macro_moved,final,floorplan_bad_utilization,macro .* moved from); \
	$(call own_floorplan_bad,floorplan_bad_macro_turned,final,floorplan_bad_utilization,turned from,turned from|the rx array is); \
	$(call own_floorplan_bad,floorplan_bad_pin_layer,final,floorplan_bad_utilization,pin .* moved from met2 to met3); \
	$(call own_floorplan_bad,floorplan_bad_pin_shape,final,floorplan_bad_utilization,changed its shape); \
	if [ $$bad -eq 0 ]; then \
	  $(call own_summary,floorplan,PASS $$cases cases failed for their own fault and the clean one passed as a final layout); \
	else \
	  $(call own_summary,floorplan,FAIL $$bad of $$cases cases); exit 1; \
	fi

# CLOCK TREE
# A layout without extracted parasitics is extracted by the report.
own_clock_report = $(call own_require,$(OWN_ODB)); mkdir -p $(OWN_OUT)/clock; \
  env CHECK_ODB=$(OWN_ODB) CLOCK_REPORT=$(OWN_OUT)/clock/$(1).rpt \
  $(if $(wildcard $(OWN_RESULTS)/6_final.spef),CHECK_SPEF=$(OWN_RESULTS)/6_final.spef,CHECK_EXTRACT=$(OWN_OUT)/clock/6_final.spef) \
  $(if $(OWN_PERIOD),MRTX_CORE_PERIOD=$(OWN_PERIOD)) $(2) \
  $(PNR_SCRIPT) $(PROJECT_DIR)/flow/clock_report.tcl > $(OWN_OUT)/clock/$(1).log 2>&1

own-check-clock-tree own-check-bad-clock-tree: FLOW_THREADS = $(OWN_THREADS)

own-check-clock-tree:
	@status=0; $(call own_clock_report,6_clock,) || status=$$?; \
	verdict=$$(grep -h '^clock tree ' $(OWN_OUT)/clock/6_clock.rpt 2>/dev/null || true); \
	latency=$$(awk '$$1 == "clk_core" && $$2 == "slow" { print $$5 }' $(OWN_OUT)/clock/6_clock.rpt 2>/dev/null || true); \
	if [ $$status -eq 0 ] && [ "$${verdict#clock tree PASS}" != "$$verdict" ]; then \
	  $(call own_summary,clock-tree,PASS $${verdict#clock tree PASS: }$(comma) clk_core mean $$latency ns at the slow corner); \
	else \
	  $(call own_summary,clock-tree,FAIL $${verdict:-no verdict$(comma) see $(OWN_OUT)/clock/6_clock.log}); exit 1; \
	fi

# Limits tighter than the specification's must each fail on the same layout.
# Layouts of the derivative have put its port registers as close as 0.17 ns
# to the mean at the slow corner, inside the block's tightened limit, so its
# own offset limit is tightened further.
OWN_TIGHT_OFFSET_w64 = 0.1
OWN_TIGHT_OFFSET_w64_86 = 0.1
OWN_TIGHT_CLOCK = CLOCK_LATENCY_LIMIT=3.0 CLOCK_SLEW_LIMIT=0.100 \
  CLOCK_OFFSET_LIMIT=$(or $(OWN_TIGHT_OFFSET_$(REVISION)),0.2) CLOCK_OFFSET_SHARE=0.01

own-check-bad-clock-tree:
	@status=0; $(call own_clock_report,6_clock_tight,$(OWN_TIGHT_CLOCK)) || status=$$?; \
	report=$(OWN_OUT)/clock/6_clock_tight.rpt; \
	if [ $$status -ne 0 ] && grep -q '^clock tree FAIL' $$report \
	  && grep -q '^  FAIL clk_core slow, mean insertion delay' $$report \
	  && grep -q '^  FAIL clk_core typical, clock pin slew' $$report \
	  && grep -q '^  FAIL clk_core slow, port registers from the mean' $$report; then \
	  $(call own_summary,clock-tree,PASS tighter limits ($(OWN_TIGHT_CLOCK)) failed: $$(grep -h '^clock tree FAIL' $$report | cut -c 18-)); \
	else \
	  $(call own_summary,clock-tree,FAIL the report did not fail each tightened target); exit 1; \
	fi

# TIMING SIMULATION
# Both corners side by side, two threads each.
OWN_TIMING = $(OWN_OUT)/timing_sim
own_timing_verdict = $$(sed 's/^TIMING SIM [A-Z]*: //' $(OWN_TIMING)/$(1)/verdict 2>/dev/null || echo "no verdict")

own-check-timing-sim:
	@$(call own_require,$(OWN_RESULTS)/6_final.v)
	@status=0; $(MAKE) --no-print-directory -k -j 2 timing-sim TIMING_SIM_DIR=$(OWN_TIMING) TIMING_SIM_THREADS=2 || status=$$?; \
	slow="slow $(call own_timing_verdict,slow)"; fast="fast $(call own_timing_verdict,fast)"; \
	if [ $$status -eq 0 ]; then \
	  $(call own_summary,timing-sim,PASS at $(TIMING_SIM_PERIOD) ns$(comma) $$slow; $$fast); \
	else \
	  $(call own_summary,timing-sim,FAIL at $(TIMING_SIM_PERIOD) ns$(comma) $$slow; $$fast); exit 1; \
	fi

# The kit's model with a short T_HOLD, and for the block a long DELAY, must
# fail at the slow corner on unknown read data, at a capture flop or an
# output port, with the layout annotated. A run that goes wrong may stop
# reading some ports, which is allowed here.
own-check-bad-timing-sim:
	@$(call own_require,$(OWN_RESULTS)/6_final.v)
	@status=0; $(MAKE) --no-print-directory timing-sim-bad TIMING_SIM_DIR=$(OWN_TIMING) TIMING_SIM_THREADS=2 || status=$$?; \
	first=$$(grep -m 1 '^TIMING FAIL: ' $(OWN_TIMING)/bad/sim.log 2>/dev/null || true); \
	other=$$(grep '^fault ' $(OWN_TIMING)/bad/counts.txt 2>/dev/null \
	  | grep -v '^fault \(BENCH FAIL\|TIMING FAIL\|[0-9]* timing check violations\|.* was never read\)' | head -n 1 || true); \
	if [ $$status -ne 0 ] && [ -n "$$first" ] && [ -z "$$other" ] && test -s $(OWN_TIMING)/bad/counts.txt; then \
	  $(call own_summary,timing-sim,PASS the model with T_HOLD $(TIMING_SIM_BAD_HOLD) ns and DELAY $(TIMING_SIM_BAD_DELAY) ns failed at the slow corner$(comma) first at $${first#TIMING FAIL: }); \
	else \
	  $(call own_summary,timing-sim,FAIL the model with T_HOLD $(TIMING_SIM_BAD_HOLD) ns and DELAY $(TIMING_SIM_BAD_DELAY) ns did not fail on unknown read data alone$(comma) $${other:-no unknown read data}); exit 1; \
	fi
