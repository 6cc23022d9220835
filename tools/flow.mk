GATESYN = gatesyn
LAYPNR = /usr/local/bin/laypnr
FLOW_THREADS ?= 8

# SYNTHESIS
SYNTH_EFFORT = medium
SYNTHESIZE = env DESIGN_NAME=$(DESIGN) SYNTH_OUT_DIR=$(RESULTS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_LIBS="$(SLOW_LIB_FILES)" SYNTH_RTL="$(RTL_FILES)" SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_THREADS=$(FLOW_THREADS) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
  $(GATESYN) $(PROJECT_DIR)/tools/synth.tcl

# PLACE AND ROUTE
# The stock flow's stages run on laypnr, one make call a stage.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS)
PNR_SCRIPT = $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS)

# ECO REPAIR
# Options of the router's timing repair that keep an ECO round's repair
# where it is called: no cell is moved or placed again, no logic cone is
# rebuilt and no register is copied.
export ECO_REPAIR_OPTIONS = -skip_remap -skip_cell_moves -skip_placing_again -copy_registers off

# PARASITICS
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/tools/parasitics.tcl
