# Lyndenor-FHR layout settings

export DESIGN_NAME = fhr_top
export DESIGN_NICKNAME = fhr
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Netlist and constraints come from the project's own synthesis
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Slow corner, three thresholds; RVT first gives flops, taps and ties
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Setup is repaired at the slow corner and hold at the fast one, macros in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Wire estimates, with clock wires at M5
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# Memories
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
