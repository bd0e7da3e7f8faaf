# Synthesis, place-and-route and equivalence tools

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# Synthesis: the project's script, run with the build's settings in the environment
SYNTH_CMD = SYNTH_OUT=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES) SYNTH_TOP=$(TOP) SYNTH_LANES=$(LANES) \
  SYNTH_RTL="$(abspath $(RTL))" SYNTH_SDC=$(abspath $(FUNC_SDC)) SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" TECH_LEF=$(TECH_LEF) \
  SYNTH_DONT_USE="$(DONT_USE)" \
  $(GATESYN) tools/synth.tcl

# Layout: the stock flow on the router's executable. Stage inputs that the project tracks by
# content are passed with -o, so that a new timestamp alone redoes nothing.
ORFS_CMD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
  WORK_HOME=$(abspath $(BUILD)) RESULTS_DIR=$(abspath $(RESULTS)) LOG_DIR=$(abspath $(LOGS)) \
  REPORTS_DIR=$(abspath $(REPORTS)) OBJECTS_DIR=$(abspath $(BUILD)/objects) \
  DONT_USE_CELLS="$(DONT_USE)" GRT_ESTIMATE_TCL=$(abspath tools/grt_estimate.tcl) \
  $(foreach file,$(ORFS_HELD),-o $(file))
ORFS_HELD = $(abspath $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc) \
  $(abspath flow/floorplan.tcl flow/tapcell.tcl flow/pdn.tcl)

# A script on a saved database
LAYPNR_RUN = LIBS="$(SYNTH_LIBS)" RESULTS_DIR=$(abspath $(RESULTS)) REPORTS_DIR=$(abspath $(REPORTS)) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NUM_CORES=$(NUM_CORES) \
  $(LAYPNR) -no_init -exit

# Equivalence of the routed netlist with the RTL, in a folder of CI's own
EQCHECK_WALL ?= 900
EQCHECK_CMD = GATESYN=$(GATESYN) LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) \
  EQ_WORK=$(CI_DIR)/eqcheck EQ_TOP=$(TOP) EQ_LANES=$(LANES) EQ_RTL="$(abspath $(RTL))" \
  EQ_LIBS="$(SYNTH_LIBS)" EQ_CLOCKS="$(CLOCKS)" EQ_ODB=$(EQCHECK_DB) EQ_PLACED_ODB=$(EQCHECK_PLACED_DB) EQ_STAGES=$(SYNTH_DIR)/stages \
  EQ_SCRIPT=$(abspath tools/eqcheck.tcl) EQ_THREADS=$(NUM_CORES) EQ_WALL=$(EQCHECK_WALL) \
  tools/eqcheck.sh

# Opens in the routed design's wires, and what the router's last pass of each run left
ROUTED_CHECK_ODB ?= $(RESULTS)/6_final.odb
ROUTED_DRC_REPORTS ?= $(REPORTS)/5_route_drc.rpt $(wildcard $(REPORTS)/eco_*_drc.rpt)
ROUTED_CHECK_CMD = ODB=$(abspath $(ROUTED_CHECK_ODB)) DRC_REPORTS="$(abspath $(ROUTED_DRC_REPORTS))" \
  $(LAYPNR) -no_init -exit -threads 1 $(abspath tools/routed_check.tcl)
