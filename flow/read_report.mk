# SRAM READ REPORT
# Every SRAM read of the final database: distance of the capture flop from
# its pin, setup slack on the macro's read arc and with the derated read
# budget in its place, the read clock pins against their capture flops, and
# the transmit pick loop. Functional mode at the slow corner, on the final
# extraction. The derivative sets its own period in MRTX_CORE_PERIOD.
READ_REPORT_PERIOD ?= $(if $(MRTX_CORE_PERIOD),$(MRTX_CORE_PERIOD),13.16)
# The flow's final extraction, unless a step names sign-off's. A floor, where
# a step sets one, fails the report below it.
READ_REPORT_SPEF ?= $(RESULTS)/6_final.spef
READ_REPORT_FLOOR ?=
READ_REPORT_MIN_REACHING ?=

.PHONY: read-report

# The report reads the final database as it stands: it names no layout
# file as a prerequisite, so that it never starts a stage of the flow.
read-report:
	mkdir -p $(REPORTS) $(LOGS)
	env READ_REPORT_ODB=$(RESULTS)/6_final.odb READ_REPORT_SPEF=$(READ_REPORT_SPEF) \
	  READ_REPORT_FLOOR=$(READ_REPORT_FLOOR) READ_REPORT_MIN_REACHING=$(READ_REPORT_MIN_REACHING) \
	  READ_REPORT_PERIOD=$(READ_REPORT_PERIOD) READ_REPORT_OUT=$(REPORTS)/sram_reads.rpt \
	  $(PNR_SCRIPT) $(PROJECT_DIR)/flow/read_report.tcl 2>&1 | tee $(LOGS)/sram_reads.log

# An earlier stage's database, on placement estimates, for triage:
# make read-report-stage READ_REPORT_STAGE=4_cts
READ_REPORT_STAGE ?= 3_place

.PHONY: read-report-stage

read-report-stage:
	mkdir -p $(REPORTS) $(LOGS)
	env READ_REPORT_ODB=$(RESULTS)/$(READ_REPORT_STAGE).odb READ_REPORT_SPEF=placement \
	  READ_REPORT_PERIOD=$(READ_REPORT_PERIOD) READ_REPORT_OUT=$(REPORTS)/sram_reads_$(READ_REPORT_STAGE).rpt \
	  $(PNR_SCRIPT) $(PROJECT_DIR)/flow/read_report.tcl 2>&1 | tee $(LOGS)/sram_reads_$(READ_REPORT_STAGE).log

# READ CLOCK REPORT
# Each read SRAM clock pin of the final database against its capture flops,
# with hold and setup at its port, in one session for each corner. It reads
# the parasitics that the variant's sign-off run extracted for that corner,
# so it follows that run.
READ_CLOCK_PARASITICS_base = $(PROJECT_DIR)/build/signoff/mallow_rtx/parasitics
READ_CLOCK_PARASITICS_w64 = $(PROJECT_DIR)/build/signoff/mallow_rtx_w64/parasitics
READ_CLOCK_PARASITICS_w64_86 = $(PROJECT_DIR)/build/signoff/mallow_rtx_w64_86/parasitics
READ_CLOCK_PARASITICS ?= $(READ_CLOCK_PARASITICS_$(VARIANT))
READ_CLOCK_SPEF_slow = $(READ_CLOCK_PARASITICS)/ss_100C_1v60.spef
READ_CLOCK_SPEF_fast = $(READ_CLOCK_PARASITICS)/ff_n40C_1v95.spef
READ_CLOCK_RULES_slow = max
READ_CLOCK_RULES_fast = min

# Bound on a read pin's lead over its latest capture flop at each corner
# (specification, read data hold). The block's revisions are only reported.
READ_HOLD_BOUND_slow = 1.00
READ_HOLD_BOUND_fast = 0.35
READ_WINDOW_REPORT_ONLY = $(if $(filter base,$(VARIANT)),1,0)

.PHONY: read-clock-report read-clock-report-slow read-clock-report-fast

read-clock-report: read-clock-report-slow read-clock-report-fast

read-clock-report-slow read-clock-report-fast: read-clock-report-%:
	mkdir -p $(REPORTS) $(LOGS)
	env READ_REPORT_ODB=$(RESULTS)/6_final.odb READ_REPORT_SPEF=$(READ_CLOCK_SPEF_$*) \
	  READ_HOLD_BOUND=$(READ_HOLD_BOUND_$*) READ_WINDOW_REPORT_ONLY=$(READ_WINDOW_REPORT_ONLY) \
	  READ_CLOCK_CORNER=$* READ_CLOCK_LIBS="$(if $(filter slow,$*),$(SLOW_LIB_FILES),$(FAST_LIB_FILES))" \
	  READ_CLOCK_EXTRACTION="sign-off extraction, the kit's $(READ_CLOCK_RULES_$*) rules" \
	  READ_REPORT_PERIOD=$(READ_REPORT_PERIOD) READ_REPORT_OUT=$(REPORTS)/sram_read_clocks_$*.rpt \
	  $(PNR_SCRIPT) $(PROJECT_DIR)/flow/read_clock_report.tcl 2>&1 | tee $(LOGS)/sram_read_clocks_$*.log
