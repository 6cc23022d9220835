# WORST PATHS
# Triage tables of a sign-off run's timing: one session for each mode and
# corner, on the run's own layout, parasitics and libraries, written to
# build/worst_paths/NAME.txt with the full paths beside it. make -j3 runs
# three sessions side by side.
SIGNOFF_DIR ?= build/final-signoff
WORST_PATHS_SIGNOFF = $(abspath $(SIGNOFF_DIR))
WORST_PATHS_NAME = $(notdir $(WORST_PATHS_SIGNOFF))
WORST_PATHS_DIR = $(PROJECT_DIR)/build/worst_paths
WORST_PATHS_OUT = $(WORST_PATHS_DIR)/$(WORST_PATHS_NAME)
WORST_PATHS_MODES = func shift
WORST_PATHS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
WORST_PATHS_SESSIONS = $(foreach mode,$(WORST_PATHS_MODES),\
  $(foreach corner,$(WORST_PATHS_CORNERS),$(WORST_PATHS_OUT)/$(mode)_$(corner).txt))
WORST_PATHS_TIMER = openroad -no_init -no_splash -threads 1 -exit

worst_paths_session = env WORST_PATHS_SIGNOFF=$(WORST_PATHS_SIGNOFF) WORST_PATHS_MODE=$(1) \
  WORST_PATHS_CORNER=$(2) WORST_PATHS_OUT=$(3) WORST_PATHS_FIGURES=$(4) \
  $(WORST_PATHS_TIMER) $(PROJECT_DIR)/flow/worst_paths.tcl

.PHONY: worst-paths worst-paths-bad

worst-paths: $(WORST_PATHS_DIR)/$(WORST_PATHS_NAME).txt

$(WORST_PATHS_DIR)/$(WORST_PATHS_NAME).txt: $(WORST_PATHS_SESSIONS)
	{ echo "Worst paths of $(SIGNOFF_DIR), made by make worst-paths (flow/worst_paths.tcl); full paths in $(WORST_PATHS_NAME)/"; \
	  for file in $^; do echo; cat $$file; done; } > $@

# The stem is MODE_CORNER.
$(WORST_PATHS_OUT)/%.txt: $(WORST_PATHS_SIGNOFF)/report.json $(PROJECT_DIR)/flow/worst_paths.tcl
	mkdir -p $(@D)
	$(call worst_paths_session,$(firstword $(subst _, ,$*)),$(patsubst $(firstword $(subst _, ,$*))_%,%,$*),$(@D),$<) \
	  > $(@D)/$*.log 2>&1 || { tail -30 $(@D)/$*.log; exit 1; }

# BAD CASE
# The slow corner's session against a copy of the run's figures with the
# worst setup slack raised by 0.5 ns, which is what a session at the wrong
# period would show. The session must fail and name the setup figure.
WORST_PATHS_BAD = $(WORST_PATHS_DIR)/bad
WORST_PATHS_BAD_KEY = setup_slack_func_ss_100C_1v60_ns

worst-paths-bad:
	mkdir -p $(WORST_PATHS_BAD)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"][sys.argv[2]] += 0.5; json.dump(report, open(sys.argv[3], "w"))' \
	  $(WORST_PATHS_SIGNOFF)/report.json $(WORST_PATHS_BAD_KEY) $(WORST_PATHS_BAD)/report.json
	if $(call worst_paths_session,func,ss_100C_1v60,$(WORST_PATHS_BAD),$(WORST_PATHS_BAD)/report.json) \
	  > $(WORST_PATHS_BAD)/session.log 2>&1; then \
	  echo "worst paths: the session passed against figures that it cannot meet"; exit 1; fi
	grep -q 'worst setup slack .* DIFFERS' $(WORST_PATHS_BAD)/session.log
	grep -q 'worst paths FAIL' $(WORST_PATHS_BAD)/session.log
	echo "worst paths: bad case failed as it must"
