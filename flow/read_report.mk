# SRAM READ REPORT
# Every SRAM read of the final database: distance of the capture flop from
# its pin, setup slack on the macro's read arc and with the derated read
# budget in its place, the read clock pins against their capture flops, and
# the transmit pick loop. Functional mode at the slow corner, on the final
# extraction. The derivative sets its own period in MRTX_CORE_PERIOD.
READ_REPORT_PERIOD ?= $(if $(MRTX_CORE_PERIOD),$(MRTX_CORE_PERIOD),13.16)

.PHONY: read-report

# The report reads the final database as it stands: it names no layout
# file as a prerequisite, so that it never starts a stage of the flow.
read-report:
	mkdir -p $(REPORTS) $(LOGS)
	env READ_REPORT_ODB=$(RESULTS)/6_final.odb READ_REPORT_SPEF=$(RESULTS)/6_final.spef \
	  READ_REPORT_PERIOD=$(READ_REPORT_PERIOD) READ_REPORT_OUT=$(REPORTS)/sram_reads.rpt \
	  $(PNR_SCRIPT) $(PROJECT_DIR)/flow/read_report.tcl 2>&1 | tee $(LOGS)/sram_reads.log
