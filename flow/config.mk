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

# Memories
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
