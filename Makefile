# Lyndenor-FHR

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
LANES ?= 8
TOP = fhr_top

BUILD = build/flow
SYNTH_DIR = $(BUILD)/synth
RESULTS = $(BUILD)/results
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
STAMPS = $(BUILD)/stamps

# Sources in the order that design.json gives, else the package first
RTL ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null), \
  rtl/fhr_pkg.sv $(filter-out rtl/fhr_pkg.sv,$(sort $(wildcard rtl/*.sv))))
FUNC_SDC = constraints/func.sdc

# ASAP7 slow corner in three thresholds, memories last
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_32x46
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SYNTH_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SYNTH_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# DFFHQx4 and DFFLQx4 have no scan twin; the rest follows the platform
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*DC* ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL

include tools/tools.mk

.PHONY: all flow synth floorplan place cts route gds model clean FORCE
all: flow
flow: place

# Record a stage's inputs by content; the stamp changes only when they do
define stamp
	@mkdir -p $(@D)
	@{ cat $(1); printf '%s\n' '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $(notdir $@)"; $(3) fi
endef

# Synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL) tools/synth.tcl $(FUNC_SDC),$(LANES) $(SYNTH_LIBS) $(DONT_USE))

$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth
	@echo "synthesis: $(words $(RTL)) sources, LANES=$(LANES), $(NUM_CORES) threads"
	@mkdir -p $(SYNTH_DIR)
	@rm -rf $(SYNTH_DIR)/stages
	@$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@awk '/ cells$$/ { total = $$1 } /_ASAP7_75t_SL$$/ { slvt += $$1 } \
	  END { printf "synthesis: %d cells, %.1f%% SLVT\n", total, 100 * slvt / total }' $(SYNTH_DIR)/cells.rpt \
	  | tee $(SYNTH_DIR)/count.txt

synth: $(SYNTH_DIR)/$(TOP).v

# Hand the netlist and constraints to the flow; a change of content restarts it
$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/$(TOP).v
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; rm -f $(RESULTS)/1_synth.odb; echo "new netlist for the flow"; }

$(RESULTS)/1_2_yosys.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; rm -f $(RESULTS)/1_synth.odb; echo "new constraints for the flow"; }

# Each stage restarts when its own settings or scripts change
$(STAMPS)/floorplan: FORCE
	$(call stamp,flow/config.mk flow/floorplan.mk flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl,$(DONT_USE),rm -f $(RESULTS)/2_1_floorplan.odb;)
$(STAMPS)/place: FORCE
	$(call stamp,flow/place.mk flow/pins.tcl,,rm -f $(RESULTS)/3_1_place_gp_skip_io.odb;)
$(STAMPS)/cts: FORCE
	$(call stamp,flow/cts.mk,,rm -f $(RESULTS)/4_1_cts.odb;)
$(STAMPS)/route: FORCE
	$(call stamp,flow/route.mk,,rm -f $(RESULTS)/5_1_grt.odb;)

FLOW_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(STAMPS)/floorplan

floorplan: $(FLOW_INPUTS)
	@$(ORFS_CMD) floorplan
	@grep -h "^outline:\|^floorplan:\|^scan:" $(LOGS)/2_1_floorplan.log $(LOGS)/2_2_floorplan_macro.log

place: $(FLOW_INPUTS) $(STAMPS)/place
	@$(ORFS_CMD) place
	$(MAKE) --no-print-directory $(BUILD)/placed.def $(REPORTS)/placed_timing.rpt

$(BUILD)/placed.def: $(RESULTS)/3_place.odb
	@echo "writing $@"
	@ODB=$(abspath $<) DEF=$(abspath $@) $(LAYPNR_RUN) flow/export_def.tcl > $(LOGS)/export_def.log 2>&1

$(REPORTS)/placed_timing.rpt: $(RESULTS)/3_place.odb
	@echo "timing and trial global route of the placed design"
	@$(LAYPNR_RUN) flow/report_place.tcl > $(LOGS)/report_place.log 2>&1 || { tail -20 $(LOGS)/report_place.log; exit 1; }
	@grep "GRT-9038" $(LOGS)/report_place.log | tail -1 | sed 's/.*Overflow/overflow after trial global route/' >> $@
	@grep -E "^(wns|tns|worst|cells|utilization|overflow)" $@

# The flow runs on as far as it goes
cts: place $(STAMPS)/cts
	@$(ORFS_CMD) cts

route: cts $(STAMPS)/route
	@$(ORFS_CMD) route

gds: route
	@$(ORFS_CMD) finish
	$(MAKE) --no-print-directory $(BUILD)/final.def

$(BUILD)/final.def: $(RESULTS)/6_final.odb
	@echo "writing $@"
	@ODB=$(abspath $<) DEF=$(abspath $@) $(LAYPNR_RUN) flow/export_def.tcl > $(LOGS)/export_final_def.log 2>&1

model:
	model/murphi/run.sh

clean:
	rm -rf $(BUILD)
