EQCHECK = eqcheck
# Each flow variant has its own folder: build/equiv for the block and
# build/equiv-w64 for the derivative.
EQUIV_DIR = $(PROJECT_DIR)/build/equiv$(if $(filter-out base,$(VARIANT)),-$(VARIANT))
EQUIV_ODB ?= $(RESULTS)/3_3_place_gp.odb
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800

.PHONY: equiv equiv-bad

equiv: $(EQUIV_DIR)/check/passed

# REFERENCE
# The RTL ties scan_out to 0 and the layout stitches the chains to it, so the
# port is taken off the reference and off the netlist copy. The reference is
# elaborated with the variant's defines, as synthesis was: none for the
# block, whose RTL holds the window of 48, and for the derivative the window
# of 64, the define of its design description.
$(EQUIV_DIR)/check/inputs/reference.v: $(KEYS)/synth.key $(SRAM_LIB)
	mkdir -p $(@D)
	gatesyn ref --top $(DESIGN) $(addprefix -D ,$(SYNTH_DEFINES)) $(addprefix --lib ,$(SLOW_LIB_FILES)) \
	  --remove-port scan_out --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/reference.findings \
	  -o $@ $(RTL_FILES) 2>&1 | tee $(EQUIV_DIR)/reference.log

# NETLIST
# The name of the database is kept in a file, so that a check of another
# stage (EQUIV_ODB=.../3_place.odb) writes the netlist again.
# The whole placed netlist is kept beside the check for simulation and debug.
EQUIV_NETLIST_SCRIPT = $(PROJECT_DIR)/tools/equiv_netlist.tcl

$(EQUIV_DIR)/database.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(EQUIV_ODB)' | cmp -s - $@ || echo '$(EQUIV_ODB)' > $@

$(EQUIV_DIR)/check/inputs/netlist.v: $(EQUIV_ODB) $(EQUIV_DIR)/database.txt $(EQUIV_NETLIST_SCRIPT)
	mkdir -p $(@D)
	env EQUIV_ODB=$< EQUIV_FULL_NETLIST=$(EQUIV_DIR)/placed.v EQUIV_NETLIST=$@ \
	  $(LAYPNR) -exit -no_init -threads $(EQUIV_THREADS) $(EQUIV_NETLIST_SCRIPT) 2>&1 | tee $(EQUIV_DIR)/netlist.log

# JOB
# Both clocks are listed, so control_rule must be off, and glitches and
# crossings go unchecked here.
# With TX_WINDOW = 48 the transmit queue has three macros, and the reference
# reads x for the fourth value of its 2-bit macro select. Under golden_x: free
# the check stops there with exit 2, so an x of the reference may take any
# value. At TX_WINDOW = 64 the check also passes with free.
EQUIV_GOLDEN_X ?= free
comma = ,
quoted_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))

define EQUIV_JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(call quoted_list,$(realpath $(SLOW_LIB_FILES)))]
mode: replace
golden_x: $(EQUIV_GOLDEN_X)
coarse_cells: true
clock: ['clk_core', 'clk_reg']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_BUDGET_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# The checker refuses paths through a symbolic link, and build/ is one, so it
# runs in the resolved folder with its inputs one level below.
run_equiv = cd "$$(realpath $(1))"; \
  start=$$(date +%s); status=0; \
  $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
  echo "equivalence check took $$(( $$(date +%s) - start )) s, exit $$status"; \
  grep -h 'Verdict' eqcheck.out || tail -n 5 eqcheck.out

# CHECK
# Only exit 0 passes. Exit 2 (no answer) can hide a real difference.
$(EQUIV_DIR)/check/passed: $(EQUIV_DIR)/check/inputs/reference.v $(EQUIV_DIR)/check/inputs/netlist.v
	$(file >$(@D)/job.yaml,$(EQUIV_JOB))
	@rm -f $@; $(call run_equiv,$(@D)); \
	case $$status in \
	  0) grep -h 'Verdict' eqcheck.out > $@; echo "equiv: passed" ;; \
	  1) echo "equiv: FAILED, the placed netlist differs from the RTL (see $(@D)/report.json)"; exit 1 ;; \
	  2) echo "equiv: FAILED, no answer (exit 2), which never counts as a pass"; exit 1 ;; \
	  *) echo "equiv: FAILED, the job or an input was refused or the checker could not run (exit $$status)"; exit 1 ;; \
	esac

# BAD CASE
# equiv-bad proves that the check can fail. It turns the nearest AND2 behind
# the pms_tx_ready register into an OR2 in a copy of the netlist and expects
# exit 1 (not equivalent) with a difference at that output. A pass, no answer
# or refusal fails the target.
EQUIV_FLIP_REGISTER = u_tx_output.pms_tx_ready*
EQUIV_FLIP_OUTPUT = pms_tx_ready

$(EQUIV_DIR)/bad/inputs/reference.v: $(EQUIV_DIR)/check/inputs/reference.v
	mkdir -p $(@D)
	cp $< $<.boxes $(@D)/

$(EQUIV_DIR)/bad/inputs/netlist.v: $(EQUIV_ODB) $(EQUIV_DIR)/database.txt $(EQUIV_NETLIST_SCRIPT)
	mkdir -p $(@D)
	env EQUIV_ODB=$< EQUIV_NETLIST=$@ EQUIV_FLIP_REGISTER='$(EQUIV_FLIP_REGISTER)' \
	  $(LAYPNR) -exit -no_init -threads $(EQUIV_THREADS) $(EQUIV_NETLIST_SCRIPT) 2>&1 | tee $(EQUIV_DIR)/bad/netlist.log

equiv-bad: $(EQUIV_DIR)/bad/inputs/reference.v $(EQUIV_DIR)/bad/inputs/netlist.v
	$(file >$(EQUIV_DIR)/bad/job.yaml,$(EQUIV_JOB))
	@$(call run_equiv,$(EQUIV_DIR)/bad); \
	case $$status in \
	  1) if grep -q '"$(EQUIV_FLIP_OUTPUT)"' report.json; then \
	       echo "equiv-bad: failed as expected, with a difference at $(EQUIV_FLIP_OUTPUT)"; \
	     else echo "equiv-bad: FAILED, not equivalent but no difference at $(EQUIV_FLIP_OUTPUT)"; exit 1; fi ;; \
	  0) echo "equiv-bad: FAILED, the flipped netlist passed"; exit 1 ;; \
	  *) echo "equiv-bad: FAILED, expected exit 1 and got $$status"; exit 1 ;; \
	esac
