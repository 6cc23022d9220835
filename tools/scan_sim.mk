POPPY ?= poppy
SCAN_THREADS ?= 3

# NETLIST
# $(1) database, $(2) Verilog netlist
scan_write_netlist = env SCAN_ODB=$(1) SCAN_NETLIST=$(2) \
  $(LAYPNR) -exit -no_init -threads $(SCAN_THREADS) $(PROJECT_DIR)/tests/scan_netlist.tcl

# SIMULATION
# $(1) file list of models and netlist, $(2) chain lengths as plusargs
scan_simulate = $(POPPY) sim -f $(1) -f $(2) $(PROJECT_DIR)/tests/scan_shift_tb.sv --top scan_shift_tb \
  --timescale 1ns/1ps --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)
