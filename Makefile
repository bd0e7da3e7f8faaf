# Lyndenor-FHR

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
LANES ?= 7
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

# Input clocks, as design.json lists them
CLOCKS ?= $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')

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
flow: gds

# Record a stage's inputs by content; the stamp changes only when they do
define stamp
	@mkdir -p $(@D)
	@{ cat $(1); printf '%s\n' '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $(notdir $@)"; $(3) fi
endef

# Synthesis
SYNTH_INPUTS = $(RTL) tools/synth.tcl $(FUNC_SDC)
SYNTH_SETTINGS = $(LANES) $(SYNTH_LIBS) $(DONT_USE)

$(STAMPS)/synth: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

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

# The layout's constraints are the functional ones with the scan enable left free
FLOW_SDC = $(FUNC_SDC) flow/scan_free.sdc

$(RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	@cat $^ > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || { mv -f $@.new $@; rm -f $(RESULTS)/1_synth.odb; echo "new constraints for the flow"; }

# Each stage restarts when its own settings or scripts change
$(STAMPS)/floorplan: FORCE
	$(call stamp,flow/config.mk flow/rc.tcl flow/fastroute.tcl flow/route.mk flow/floorplan.mk flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl,$(DONT_USE),rm -f $(RESULTS)/2_1_floorplan.odb;)
$(STAMPS)/place: FORCE
	$(call stamp,flow/place.mk flow/pins.tcl flow/post_global_place.tcl flow/clock_cells.tcl flow/scan_stitch.tcl flow/post_detail_place.tcl,,rm -f $(RESULTS)/3_1_place_gp_skip_io.odb;)
$(STAMPS)/cts: FORCE
	$(call stamp,flow/cts.mk flow/pre_cts.tcl flow/gate_clones.tcl flow/clock_tree.tcl flow/post_cts.tcl flow/scan_reorder.tcl tools/grt_estimate.tcl,,rm -f $(RESULTS)/4_1_cts.odb;)
$(STAMPS)/route: FORCE
	$(call stamp,flow/route.mk flow/pre_global_route.tcl tools/grt_estimate.tcl,,rm -f $(RESULTS)/5_1_grt.odb;)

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
	@FHR_FUNC_SDC=$(abspath $(FUNC_SDC)) $(LAYPNR_RUN) flow/report_place.tcl > $(LOGS)/report_place.log 2>&1 || { tail -20 $(LOGS)/report_place.log; exit 1; }
	@grep "GRT-9038" $(LOGS)/report_place.log | tail -1 | sed 's/.*Overflow/overflow after trial global route/' >> $@
	@grep -E "^(wns|tns|worst|cells|utilization|overflow)" $@

# The flow runs on as far as it goes
cts: place $(STAMPS)/cts
	@$(ORFS_CMD) cts

route: cts $(STAMPS)/route
	@$(ORFS_CMD) route
	$(MAKE) --no-print-directory $(RESULTS)/5_8_eco_func.odb

# Repair each mode on the routed layout, with its own constraints and the extracted wires:
# functional mode first, where routing leaves some crossbar paths a few picoseconds short, then
# capture and shift, which the flow's constraints never time, capture again, because shift's hold
# cells can slow the reset ports' paths that only capture bounds, and functional mode last, since
# the test modes' hold cells can slow its ports. Then every mode is checked. The result stands in
# for the routed database that the GDS is made from.
ECO_INPUTS = flow/eco_repair.tcl flow/rc.tcl flow/fastroute.tcl \
  constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
ECO_RUN = FAST_LIBS="$(subst _SS_nldm_,_FF_nldm_,$(SYNTH_LIBS))" DONT_USE_CELLS="$(DONT_USE)" $(LAYPNR_RUN) \
  flow/eco_repair.tcl

$(STAMPS)/eco: FORCE
	$(call stamp,$(ECO_INPUTS),$(DONT_USE))

# Run one repair: $(1) mode, $(2) input database
define eco_repair
	@echo "routed repair: $(1)"
	@MODE=$(1) ODB_IN=$(abspath $(2)) ODB_OUT=$(abspath $@) $(ECO_RUN) > $(LOGS)/$(basename $(notdir $@)).log 2>&1 \
	  || { tail -20 $(LOGS)/$(basename $(notdir $@)).log; exit 1; }
	@grep "^eco: " $(LOGS)/$(basename $(notdir $@)).log
endef

$(RESULTS)/5_4_eco_func.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco
	$(call eco_repair,func,$<)

$(RESULTS)/5_5_eco_capture.odb: $(RESULTS)/5_4_eco_func.odb
	$(call eco_repair,capture,$<)

$(RESULTS)/5_6_eco_shift.odb: $(RESULTS)/5_5_eco_capture.odb
	$(call eco_repair,shift,$<)

$(RESULTS)/5_7_eco_capture.odb: $(RESULTS)/5_6_eco_shift.odb
	$(call eco_repair,capture,$<)

# The final check times the three modes side by side, with the threads shared out
CHECK_CORES = $(shell echo $$(( ($(NUM_CORES) + 2) / 3 )))

$(RESULTS)/5_8_eco_func.odb: $(RESULTS)/5_7_eco_capture.odb
	$(call eco_repair,func,$<)
	@pids=""; \
	for mode in func capture shift; do \
	  MODE=$$mode ODB_IN=$(abspath $@) ECO_THREADS=$(CHECK_CORES) $(ECO_RUN) > $(LOGS)/5_9_eco_check_$$mode.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in func capture shift; do grep "^eco: " $(LOGS)/5_9_eco_check_$$mode.log; done; \
	if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi
	@cp $@ $(RESULTS)/5_route.odb

gds: route
	@$(ORFS_CMD) finish
	$(MAKE) --no-print-directory $(BUILD)/final.def
	@grep -h "GRT-9038" $(LOGS)/5_1_grt.log | tail -1 | sed 's/.*Overflow: /routed: global-route overflow /'
	@grep -h "DRT-0199" $(LOGS)/5_2_route.log | tail -1 | sed 's/.*= /routed: router violations /'
	@grep -h "cells added" $(LOGS)/5_[4-8]_eco_*.log | sed 's/^eco: /routed: repair, /'
	@grep -h "router violations" $(LOGS)/5_[4-8]_eco_*.log | tail -1 | sed 's/^eco: .*: /routed: after the repairs, /'
	@$(ROUTED_CHECK_CMD) > $(LOGS)/routed_check.log 2>&1 || { grep "^routed_check: " $(LOGS)/routed_check.log; exit 1; }
	@grep "^routed_check: " $(LOGS)/routed_check.log | sed 's/^routed_check: /routed: /'

$(BUILD)/final.def: $(RESULTS)/6_final.odb
	@echo "writing $@"
	@ODB=$(abspath $<) DEF=$(abspath $@) $(LAYPNR_RUN) flow/export_def.tcl > $(LOGS)/export_final_def.log 2>&1

model:
	model/murphi/run.sh

# Hand-off views of the routed layout: GDS, abstract, netlists, SPEF, each mode's constraints with
# every value resolved, and a functional timing model for each corner, each written in a session of
# its own. The integration notes' pin and clock tables follow the layout, and the views are read
# back before they are handed off.
VIEWS = $(dir $(BUILD))views
MODES = func shift capture
CORNERS = SS TT FF
VIEWS_RUN = ODB=$(abspath $(RESULTS)/6_final.odb) SPEF=$(abspath $(RESULTS)/6_final.spef) OUT=$(abspath $(VIEWS)) \
  $(LAYPNR_RUN) flow/views.tcl

.PHONY: views pin-tables clock-pins views-check
views: $(RESULTS)/6_final.odb
	@mkdir -p $(VIEWS) $(LOGS)
	@cp $(RESULTS)/6_final.gds $(VIEWS)/$(TOP).gds
	@cp $(RESULTS)/6_final.spef $(VIEWS)/$(TOP).spef
	@for view in layout $(MODES) $(CORNERS); do \
	  echo "views: writing $$view"; \
	  VIEW=$$view $(VIEWS_RUN) > $(LOGS)/views_$$view.log 2>&1 || { tail -20 $(LOGS)/views_$$view.log; exit 1; }; \
	done
	@$(MAKE) --no-print-directory pin-tables clock-pins
	@$(MAKE) --no-print-directory views-check
	@ls $(VIEWS)

# Pins of the west and east edges, and the groups of the north and south edges
pin-tables:
	@python3 scripts/pin_tables.py $(BUILD)/final.def --out doc/integration_pins.rst

# Insertion and skew at each clock pin, per mode and corner, on the routed layout
CLOCK_LOGS = $(VIEWS)/clocks
CLOCK_RUNS = $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(CLOCK_LOGS)/$(mode)_$(corner).log))

clock-pins:
	@mkdir -p $(CLOCK_LOGS)
	@$(MAKE) --no-print-directory -j 3 $(CLOCK_RUNS)
	@python3 scripts/clock_pins.py $(CLOCK_RUNS) --out doc/integration_clocks.rst

# One mode at one corner, with that corner's cells. The measurement fails a mode whose insertion is
# over the project's limit, which is judged elsewhere, so only a log without its table fails here.
$(CLOCK_LOGS)/%.log: FORCE
	@echo "clock-pins: $(subst _, at ,$*)"
	@MODE=$(word 1,$(subst _, ,$*)) ODB=$(abspath $(RESULTS)/6_final.odb) PARASITICS=$(abspath $(RESULTS)/6_final.spef) \
	  $(subst _SS_nldm_,_$(word 2,$(subst _, ,$*))_nldm_,$(LAYPNR_RUN)) flow/measure_clocks.tcl > $@ 2>&1 || true

# Read the views back: each mode's constraints on the netlist and SPEF, and each corner's model
# against the flat block at its ports
VIEWS_CHECK = $(VIEWS)/check
CHECK_RUN = VIEWS=$(abspath $(VIEWS)) TOP=$(TOP) TECH_LEF=$(TECH_LEF) LEFS="$(SYNTH_LEFS)" $(LAYPNR_RUN) flow/views_check.tcl
VIEWS_TOLERANCE = 5
comma = ,

views-check:
	@mkdir -p $(VIEWS_CHECK)
	@status=0; \
	for mode in $(MODES); do \
	  CHECK=mode MODE=$$mode $(CHECK_RUN) > $(VIEWS_CHECK)/$$mode.log 2>&1; \
	  grep "^views_check: " $(VIEWS_CHECK)/$$mode.log || tail -5 $(VIEWS_CHECK)/$$mode.log; \
	  grep -q "^views_check: $$mode: PASS" $(VIEWS_CHECK)/$$mode.log || status=1; \
	done; \
	for corner in $(CORNERS); do \
	  CHECK=flat CORNER=$$corner OUT=$(abspath $(VIEWS_CHECK))/flat_$$corner.tsv $(CHECK_RUN) \
	    > $(VIEWS_CHECK)/flat_$$corner.log 2>&1 || { tail -5 $(VIEWS_CHECK)/flat_$$corner.log; status=1; continue; }; \
	  CHECK=model CORNER=$$corner FLAT=$(abspath $(VIEWS_CHECK))/flat_$$corner.tsv OUT=$(abspath $(VIEWS_CHECK))/model_$$corner.tsv \
	    $(CHECK_RUN) > $(VIEWS_CHECK)/model_$$corner.log 2>&1 || { tail -5 $(VIEWS_CHECK)/model_$$corner.log; status=1; continue; }; \
	  grep -h "^views_check: " $(VIEWS_CHECK)/flat_$$corner.log $(VIEWS_CHECK)/model_$$corner.log; \
	done; \
	$(if $(CORNERS),python3 scripts/compare_views.py --tolerance $(VIEWS_TOLERANCE) \
	  $(foreach corner,$(CORNERS),$(corner)=$(VIEWS_CHECK)/flat_$(corner).tsv$(comma)$(VIEWS_CHECK)/model_$(corner).tsv) \
	  || status=1;) \
	exit $$status

# The README's picture of the routed layout: logic cells, registers, macros, pins and clock pins
PYTHON_EXE ?= python3

.PHONY: picture
picture: $(BUILD)/layout.png

$(BUILD)/layout.png: $(BUILD)/final.def flow/picture.py
	@$(PYTHON_EXE) flow/picture.py $< $@

# The read-back check on a small block, for make test: its views as make views writes them, a copy
# whose fast model is written from typical cells, and a copy whose constraints leave an output free
SMALL_CASE = tests/cases/views_small
SMALL_VIEWS = $(CI_DIR)/views_small
SMALL_RUN = ODB=$(abspath $(SMALL_VIEWS))/views_small.odb SPEF=$(abspath $(SMALL_CASE))/views_small.spef \
  SDC=$(abspath $(SMALL_CASE))/func.sdc

.PHONY: views-small
views-small:
	@rm -rf $(SMALL_VIEWS)
	@mkdir -p $(SMALL_VIEWS)/wrong_corner $(SMALL_VIEWS)/unconstrained
	@cp $(SMALL_CASE)/views_small.v $(SMALL_CASE)/views_small.lef $(SMALL_CASE)/views_small.spef $(SMALL_VIEWS)/
	@NETLIST=$(SMALL_CASE)/views_small.v TOP=views_small ODB=$(SMALL_VIEWS)/views_small.odb TECH_LEF=$(TECH_LEF) \
	  LEFS="$(SYNTH_LEFS)" $(LAYPNR_RUN) scripts/views_small.tcl > $(SMALL_VIEWS)/block.log 2>&1 \
	  || { tail -5 $(SMALL_VIEWS)/block.log; exit 1; }
	@for view in func $(CORNERS); do \
	  VIEW=$$view OUT=$(abspath $(SMALL_VIEWS)) $(SMALL_RUN) $(LAYPNR_RUN) flow/views.tcl > $(SMALL_VIEWS)/views_$$view.log 2>&1 \
	    || { tail -5 $(SMALL_VIEWS)/views_$$view.log; exit 1; }; \
	done
	@cp $(SMALL_VIEWS)/views_small.* $(SMALL_VIEWS)/func.sdc $(SMALL_VIEWS)/wrong_corner/
	@VIEW=FF OUT=$(abspath $(SMALL_VIEWS))/wrong_corner $(SMALL_RUN) $(subst _SS_nldm_,_TT_nldm_,$(LAYPNR_RUN)) flow/views.tcl \
	  > $(SMALL_VIEWS)/views_wrong_corner.log 2>&1 || { tail -5 $(SMALL_VIEWS)/views_wrong_corner.log; exit 1; }
	@cp $(SMALL_VIEWS)/views_small.* $(SMALL_VIEWS)/unconstrained/
	@cp tests/cases/views_unconstrained.sdc $(SMALL_VIEWS)/unconstrained/func.sdc
	@echo "views_small: views of the small block in $(SMALL_VIEWS)"
	@$(MAKE) --no-print-directory views-check VIEWS=$(SMALL_VIEWS) TOP=views_small MODES=func

# The project's own measurements of the layout
.PHONY: measure utilization slvt clocks scan-shift
measure: utilization slvt clocks scan-shift

utilization:
	python3 scripts/measure_utilization.py $(BUILD)/final.def

slvt:
	python3 scripts/measure_slvt.py $(BUILD)/final.def

# Skew and insertion per domain in each mode. The limits hold on the routed layout. The tree
# database is measured too, but its figures are estimates that are printed and never judged. A
# measurement exits 3 when it missed limits alone. The misses are repeated as "clocks: missed"
# lines only once every measurement has run, so that a pending row can cover them and nothing else.
CLOCKS_DIR = $(BUILD)/clocks

clocks:
	@mkdir -p $(CLOCKS_DIR)
	@status=0; missed=""; \
	for mode in func shift capture; do \
	  MODE=$$mode ESTIMATE=1 GRT_ESTIMATE_TCL=$(abspath tools/grt_estimate.tcl) ODB=$(abspath $(RESULTS)/4_cts.odb) \
	    $(LAYPNR_RUN) flow/measure_clocks.tcl \
	    > $(CLOCKS_DIR)/$${mode}_tree.log 2>&1 || status=1; \
	  cat $(CLOCKS_DIR)/$${mode}_tree.log; \
	  MODE=$$mode ODB=$(abspath $(RESULTS)/6_final.odb) PARASITICS=$(abspath $(RESULTS)/6_final.spef) \
	    $(LAYPNR_RUN) flow/measure_clocks.tcl > $(CLOCKS_DIR)/$${mode}_routed.log 2>&1; \
	  case $$? in 0) ;; 3) missed="$$missed $$mode" ;; *) status=1 ;; esac; \
	  cat $(CLOCKS_DIR)/$${mode}_routed.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "clocks: FAIL, a measurement did not run, see $(CLOCKS_DIR)"; exit 1; fi; \
	for mode in $$missed; do \
	  grep -E "^measure_clocks: $$mode: .* ps over [0-9]+ ps$$" $(CLOCKS_DIR)/$${mode}_routed.log \
	    | sed 's/^measure_clocks: /clocks: missed, /'; \
	done; \
	[ -z "$$missed" ] || exit 1; \
	echo "clocks: PASS"

# Shift through every chain of the routed netlist
scan-shift:
	@mkdir -p $(BUILD)/scan_shift
	@ODB=$(abspath $(RESULTS)/6_final.odb) NETLIST=$(abspath $(BUILD)/scan_shift/netlist.v) \
	  $(LAYPNR_RUN) scripts/scan_shift/write_netlist.tcl > $(BUILD)/scan_shift/netlist.log 2>&1 \
	  || { tail -5 $(BUILD)/scan_shift/netlist.log; exit 1; }
	python3 scripts/scan_shift/run.py --netlist $(BUILD)/scan_shift/netlist.v --chains $(REPORTS)/scan_chains.csv \
	  --build $(BUILD)/scan_shift/run

# Functional mode with scan_en toggling on the placed netlist: the registers loaded through the
# configuration port must keep their values. SCAN_EN_FLAGS=--release-wiring simulates a copy with
# scan_en on every SE pin, which must lose them.
SCAN_EN_RUN = $(BUILD)/scan_en_func

.PHONY: scan-en-func
scan-en-func:
	@mkdir -p $(SCAN_EN_RUN)
	@ODB=$(abspath $(RESULTS)/3_place.odb) NETLIST=$(abspath $(SCAN_EN_RUN)/netlist.v) \
	  $(LAYPNR_RUN) scripts/scan_shift/write_netlist.tcl > $(SCAN_EN_RUN)/netlist.log 2>&1 \
	  || { tail -5 $(SCAN_EN_RUN)/netlist.log; exit 1; }
	python3 scripts/scan_shift/functional.py --netlist $(SCAN_EN_RUN)/netlist.v \
	  --build $(SCAN_EN_RUN)/$(if $(SCAN_EN_FLAGS),release,run) $(SCAN_EN_FLAGS)

# Cells and area that each stage adds, by cause, from the databases that the flow saved
GROWTH = $(BUILD)/growth

.PHONY: growth
growth:
	@mkdir -p $(GROWTH)
	@for odb in $(RESULTS)/[1-6]_*.odb; do \
	  ODB=$(abspath $$odb) CELLS_TSV=$(abspath $(GROWTH))/$$(basename $$odb .odb).tsv $(LAYPNR_RUN) flow/count_cells.tcl \
	    > $(GROWTH)/$$(basename $$odb .odb).log 2>&1 || { tail -5 $(GROWTH)/$$(basename $$odb .odb).log; exit 1; }; \
	done
	python3 scripts/cell_growth.py $(BUILD) $(GROWTH) --out $(GROWTH)/cell_growth.rst

# Checks of CI, each with a verdict in a tally under build/ci
CI_DIR = build/ci
STEP = python3 scripts/run_step.py

# The clock measurement's pending row covers core insertion in shift up to 457.9 ps on the routed
# layout, and no other miss or failure of the step
CLOCKS_PENDING = --pending clock_insertion --misses "^clocks: missed, " \
  --covers "^clocks: missed, shift: core insertion (3[89][0-9]|4[0-4][0-9]|45[0-7])\.[0-9] ps over 380 ps$$"
CLOCKS_LINES = ^(measure_clocks: .*(ps|FAIL|PASS)|clocks: )

# The utilization measurement's pending row covers the routed layout up to 70.05% of the core
UTILIZATION_PENDING = --pending utilization --misses "^measure_utilization: utilization .* (over|under) " \
  --covers "^measure_utilization: utilization 70\.0[0-5]% over 70%, [0-9.]+ um2 over$$"
SIGNOFF_LINES = ^(PASS|FAIL|OPEN|N/A|SIGNOFF)|^ +fail 

.PHONY: test eqcheck early layout-check slack-check routed-placement routed-wiring ci

# Own tests, built under build/ci where a script lets its build folder be set
test: export GRID_BUILD = $(abspath $(CI_DIR))/unit/grid
test: export MATCHER_BUILD = $(CI_DIR)/unit/matcher
test:
	@mkdir -p $(CI_DIR)
	@rm -rf $(CI_DIR)/test.txt $(CI_DIR)/test.logs
	@for script in tests/unit/*/run.sh; do \
	  $(STEP) $(CI_DIR)/test.txt unit/$$(basename $$(dirname $$script)) $$script; \
	done
	@$(STEP) $(CI_DIR)/test.txt occ env BUILD=$(abspath $(CI_DIR))/occ tests/occ/run
	@$(STEP) $(CI_DIR)/test.txt xcheck env BUILD=$(abspath $(CI_DIR))/xcheck tests/xcheck/run top
	@$(STEP) $(CI_DIR)/test.txt latency tests/latency/run
	@$(STEP) $(CI_DIR)/test.txt model python3 model/fhr_model.py
	@$(STEP) --show "^run_bench: " $(CI_DIR)/test.txt bench env BENCH_BUILD=$(CI_DIR)/bench tb/run_bench.sh
	@$(STEP) --fails-with "FAIL  no memory rotated" $(CI_DIR)/test.txt floorplan_rotated \
	  python3 scripts/check_floorplan.py tests/cases/floorplan_rotated.def
	@$(STEP) --fails-with "FAIL  each chain ends at its own scan_out (1 do not)" $(CI_DIR)/test.txt chain_broken \
	  python3 scripts/check_floorplan.py tests/cases/chain_broken.def
	@$(STEP) --fails-with "unparsed report" $(CI_DIR)/test.txt slack_unparsed \
	  python3 scripts/check_slack.py tests/cases/placed_timing_unparsed.rpt
	@$(STEP) --fails-with "utilization 80.00% over 70%" $(CI_DIR)/test.txt utilization_full \
	  python3 scripts/measure_utilization.py tests/cases/utilization_full.def
	@$(STEP) --fails-with "not covered by utilization in signoff/pending: measure_utilization: utilization 80.00% over 70%" \
	  $(CI_DIR)/test.txt utilization_over $(MAKE) --no-print-directory utilization-case
	@$(STEP) --fails-with "SLVT 75.0% of 16 cells" $(CI_DIR)/test.txt slvt_heavy \
	  python3 scripts/measure_slvt.py tests/cases/slvt_heavy.def
	@$(STEP) $(CI_DIR)/test.txt scan_small python3 scripts/scan_shift/small_netlist.py $(CI_DIR)/scan_small
	@$(STEP) --after scan_small $(CI_DIR)/test.txt scan_shift_small python3 scripts/scan_shift/run.py \
	  --netlist $(CI_DIR)/scan_small/netlist.v --chains $(CI_DIR)/scan_small/scan_chains.csv --build $(CI_DIR)/scan_small/run
	@$(STEP) --after scan_small --fails-with "FAIL, scan_out stays 0" $(CI_DIR)/test.txt scan_shift_broken \
	  python3 scripts/scan_shift/run.py --netlist $(CI_DIR)/scan_small/netlist.v \
	  --chains $(CI_DIR)/scan_small/scan_chains.csv --build $(CI_DIR)/scan_small/broken --break-chain 5
	@$(STEP) --after scan_small --fails-with "gives no length for chain 7" $(CI_DIR)/test.txt scan_chains_missing \
	  python3 scripts/scan_shift/run.py --netlist $(CI_DIR)/scan_small/netlist.v \
	  --chains tests/cases/scan_chains_missing.csv --build $(CI_DIR)/scan_small/missing
	@$(STEP) $(CI_DIR)/test.txt views_small $(MAKE) --no-print-directory views-small
	@$(STEP) --after views_small --fails-with "FF: clock to output, max of data_out differs" $(CI_DIR)/test.txt \
	  views_wrong_corner $(MAKE) --no-print-directory views-check VIEWS=$(SMALL_VIEWS)/wrong_corner TOP=views_small MODES= CORNERS=FF
	@$(STEP) --after views_small --fails-with "func: 1 unconstrained endpoints" $(CI_DIR)/test.txt views_unconstrained \
	  $(MAKE) --no-print-directory views-check VIEWS=$(SMALL_VIEWS)/unconstrained TOP=views_small MODES=func CORNERS=
	@$(STEP) $(CI_DIR)/test.txt exception_tables python3 scripts/exception_tables.py --check doc/integration_exceptions.rst
	@$(STEP) --fails-with "differs from the constraints" $(CI_DIR)/test.txt exception_tables_stale \
	  python3 scripts/exception_tables.py --check tests/cases/exceptions_stale.rst
	@rm -rf $(CI_DIR)/tools_path && mkdir -p $(CI_DIR)/tools_path
	@for tool in bash $$(tools/check_tools.sh --list | sed '$$d'); do \
	  command -v $$tool > /dev/null && ln -s "$$(command -v $$tool)" $(CI_DIR)/tools_path/$$tool; \
	done; true
	@$(STEP) --fails-with "tools: missing $$(tools/check_tools.sh --list | tail -1)" $(CI_DIR)/test.txt tools_missing \
	  env PATH=$(abspath $(CI_DIR))/tools_path tools/check_tools.sh
	@$(STEP) --fails-with "so the path does not close" $(CI_DIR)/test.txt hold_open \
	  python3 scripts/count_hold_cells.py tests/cases/hold_open.def
	@$(STEP) --fails-with "router_drc.rpt: 2 router violations" $(CI_DIR)/test.txt router_violations \
	  $(MAKE) --no-print-directory routed-wiring ROUTED_DRC_REPORTS=tests/cases/router_drc.rpt ROUTED_CHECK_ODB=tests/cases/none.odb
	@$(STEP) --fails-with "FAIL  no SE pin on scan_en without test_mode (2 are)" $(CI_DIR)/test.txt scan_en_direct \
	  python3 scripts/check_floorplan.py tests/cases/scan_en_direct.def
	@$(STEP) --fails-with "not covered by clock_insertion in signoff/pending: it names no missed limit" \
	  $(CI_DIR)/test.txt clocks_unreadable $(MAKE) --no-print-directory clocks-case CLOCKS_CASE=clocks_unreadable \
	  CLOCKS_CMD="$(MAKE) --no-print-directory clocks BUILD=$(abspath $(CI_DIR))/clocks_unreadable"
	@$(STEP) --fails-with "not covered by clock_insertion in signoff/pending: clocks: missed, func: cfg insertion" \
	  $(CI_DIR)/test.txt clocks_other_miss $(MAKE) --no-print-directory clocks-case CLOCKS_CASE=clocks_other_miss \
	  CLOCKS_CMD="sh -c 'cat tests/cases/clocks_other_miss.log; exit 1'"
	@$(STEP) --fails-with "not covered by clock_insertion in signoff/pending: clocks: missed, func: core insertion" \
	  $(CI_DIR)/test.txt clocks_core_miss $(MAKE) --no-print-directory clocks-case CLOCKS_CASE=clocks_core_miss \
	  CLOCKS_CMD="sh -c 'cat tests/cases/clocks_core_miss.log; exit 1'"
	@$(STEP) --fails-with "not covered by clock_insertion in signoff/pending: clocks: missed, shift: core insertion 463.5" \
	  $(CI_DIR)/test.txt clocks_shift_over $(MAKE) --no-print-directory clocks-case CLOCKS_CASE=clocks_shift_over \
	  CLOCKS_CMD="sh -c 'cat tests/cases/clocks_shift_over.log; exit 1'"
	@$(STEP) $(CI_DIR)/test.txt clocks_pending $(MAKE) --no-print-directory clocks-case CLOCKS_CASE=clocks_pending \
	  CLOCKS_CMD="sh -c 'cat tests/cases/clocks_pending.log; exit 1'"
	@$(STEP) --summary test $(CI_DIR)/test.txt

# The clock step as CI runs it, with its pending row, in a tally of its own: CLOCKS_CMD measures or
# replays a measurement, and the target fails unless the step passed or stands open
.PHONY: clocks-case
clocks-case:
	@rm -rf $(CI_DIR)/$(CLOCKS_CASE).txt $(CI_DIR)/$(CLOCKS_CASE).logs
	@$(STEP) $(CLOCKS_PENDING) --show "^clocks: " $(CI_DIR)/$(CLOCKS_CASE).txt clocks $(CLOCKS_CMD)
	@$(STEP) --summary $(CLOCKS_CASE) $(CI_DIR)/$(CLOCKS_CASE).txt

# The utilization step as CI runs it, with its pending row, on a design far over the band
.PHONY: utilization-case
utilization-case:
	@rm -rf $(CI_DIR)/utilization_over.txt $(CI_DIR)/utilization_over.logs
	@$(STEP) $(UTILIZATION_PENDING) --show "^measure_" $(CI_DIR)/utilization_over.txt utilization \
	  python3 scripts/measure_utilization.py tests/cases/utilization_full.def
	@$(STEP) --summary utilization_over $(CI_DIR)/utilization_over.txt

# Equivalence of the routed netlist with the RTL, by way of the netlist before the tree. A routed
# design from other sources would fail as not equivalent, so it is refused first.
EQCHECK_DB = $(RESULTS)/6_final.odb
EQCHECK_PLACED_DB = $(RESULTS)/3_place.odb

eqcheck:
	@{ cat $(SYNTH_INPUTS); printf '%s\n' '$(SYNTH_SETTINGS)'; } | sha256sum | cmp -s - $(STAMPS)/synth \
	  || { echo "eqcheck: FAIL, the sources changed after synthesis; run make gds"; exit 1; }
	@cmp -s $(SYNTH_DIR)/$(TOP).v $(RESULTS)/1_2_yosys.v && [ $(EQCHECK_DB) -nt $(RESULTS)/1_2_yosys.v ] \
	  || { echo "eqcheck: FAIL, the routed design is older than the synthesized netlist; run make gds"; exit 1; }
	@$(EQCHECK_CMD)

# Constraints and taps of the placed design, on four cores beside the rest of the flow in CI
early:
	@mkdir -p build/signoff
	signoff run signoff/fhr.toml --early $(BUILD)/placed.def -j 4 --out build/signoff/early 2>&1 | tee build/signoff/early.log
	@grep -q "^SIGNOFF PARTIAL" build/signoff/early.log && ! grep -q "^FAIL" build/signoff/early.log

# Macros and supplies of the placed design
layout-check:
	@mkdir -p build/signoff
	signoff run signoff/fhr.toml --only macros,grid -D layout=placed -D build=$(BUILD) -j 2 --out build/signoff/layout 2>&1 \
	  | tee build/signoff/layout.log
	@grep -q "^SIGNOFF PARTIAL" build/signoff/layout.log && ! grep -q "^FAIL" build/signoff/layout.log

# Legal placement of the routed design, by the sign-off command. Routing and slack are judged in
# the flow: the router's own checks after the routed repairs (tools/routed_check.tcl) and the
# check of every mode at both corners that ends the repairs.
routed-placement:
	@mkdir -p build/signoff
	signoff run signoff/fhr.toml --only placement -D build=$(BUILD) --out build/signoff/$@ 2>&1 \
	  | tee build/signoff/$@.log
	@grep -q "^SIGNOFF PARTIAL" build/signoff/$@.log && ! grep -q "^FAIL" build/signoff/$@.log

# Opens and router violations of the routed design, as the flow's last step checks them
routed-wiring:
	@$(ROUTED_CHECK_CMD)

# Placed slack, unless signoff/pending lists the miss
slack-check:
	python3 scripts/check_slack.py $(REPORTS)/placed_timing.rpt

# The checks of every landing, in two lanes side by side: the logic checks, and the flow with the
# checks of its layout. The checks of the placed design start as soon as placement ends and run
# beside the rest of the flow, and those of the routed design start once the flow has passed.
.PHONY: ci-logic ci-layout ci-placed ci-routed ci-measure
ci: NUM_CORES = 8
ci:
	@mkdir -p $(CI_DIR)
	@rm -rf $(CI_DIR)/ci.txt $(CI_DIR)/ci.logs
	@echo "ci: $(NUM_CORES) threads for the flow, logs in $(CI_DIR)/ci.logs"
	@$(MAKE) --no-print-directory ci-logic & \
	  $(MAKE) --no-print-directory ci-layout NUM_CORES=$(NUM_CORES); \
	  wait
	@$(STEP) --summary ci $(CI_DIR)/ci.txt

ci-logic:
	@$(STEP) --show "$(SIGNOFF_LINES)" $(CI_DIR)/ci.txt signoff \
	  signoff run signoff/fhr.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
	@$(STEP) --show "^[a-z_/]*: (running|passed|FAILED)|passed, .* failed$$" $(CI_DIR)/ci.txt test \
	  $(MAKE) --no-print-directory test

FLOW_LINES = ^(synthesis|outline|floorplan|placement|clocks|wns|tns|worst|cells|utilization|overflow|routed|eco: .*(meet|FAIL))

ci-layout:
	@$(STEP) --show "$(FLOW_LINES)" $(CI_DIR)/ci.txt place $(MAKE) --no-print-directory place NUM_CORES=$(NUM_CORES)
	@$(MAKE) --no-print-directory ci-placed & \
	  { $(STEP) --after place --show "$(FLOW_LINES)" $(CI_DIR)/ci.txt flow $(MAKE) --no-print-directory flow NUM_CORES=$(NUM_CORES); \
	    $(MAKE) --no-print-directory ci-routed NUM_CORES=4; }; \
	  wait

# The early run is the longest of these: its nine timing sessions share its cores, and its three
# checks of the exceptions run one after another (24 minutes on two cores beside the flow).
ci-placed:
	@$(STEP) --after place --show "$(SIGNOFF_LINES)" $(CI_DIR)/ci.txt layout-check $(MAKE) --no-print-directory layout-check
	@$(STEP) --after place --show "^  " $(CI_DIR)/ci.txt slack-check $(MAKE) --no-print-directory slack-check
	@$(STEP) --after place --show "^  FAIL" $(CI_DIR)/ci.txt floorplan python3 scripts/check_floorplan.py $(BUILD)/placed.def
	@$(STEP) --after place --show "$(SIGNOFF_LINES)" $(CI_DIR)/ci.txt early $(MAKE) --no-print-directory early
	@$(STEP) --after place --show "^tb_scan_en_func: .*(PASS|FAIL|registers)" $(CI_DIR)/ci.txt scan-en-func \
	  $(MAKE) --no-print-directory scan-en-func
	@$(STEP) --after place --fails-with "registers lost their values" $(CI_DIR)/ci.txt scan_en_release \
	  $(MAKE) --no-print-directory scan-en-func SCAN_EN_FLAGS=--release-wiring

ci-routed:
	@$(STEP) --after flow --show "$(SIGNOFF_LINES)" $(CI_DIR)/ci.txt routed-placement \
	  $(MAKE) --no-print-directory routed-placement & \
	  $(MAKE) --no-print-directory ci-measure; \
	  wait

ci-measure:
	@$(STEP) --after flow --show "^eqcheck: " $(CI_DIR)/ci.txt eqcheck $(MAKE) --no-print-directory eqcheck NUM_CORES=$(NUM_CORES)
	@$(STEP) --after flow --fails-with "routed_check: 6_final.odb: 1 opens" $(CI_DIR)/ci.txt routed_wiring_open \
	  env BREAK_NET=clk_scan_u_occ_l1_1_net $(MAKE) --no-print-directory routed-wiring
	@$(STEP) --after flow --show "^  FAIL" $(CI_DIR)/ci.txt chains python3 scripts/check_floorplan.py --routed $(BUILD)/final.def
	@$(STEP) --after flow $(UTILIZATION_PENDING) --show "^measure_" $(CI_DIR)/ci.txt utilization \
	  $(MAKE) --no-print-directory utilization
	@$(STEP) --after flow --show "^measure_" $(CI_DIR)/ci.txt slvt $(MAKE) --no-print-directory slvt
	@$(STEP) --after flow $(CLOCKS_PENDING) --show "$(CLOCKS_LINES)" $(CI_DIR)/ci.txt clocks \
	  $(MAKE) --no-print-directory clocks
	@$(STEP) --after flow --fails-with "func: l1 insertion" $(CI_DIR)/ci.txt clocks_l1_late \
	  env MODE=func SDC=tests/cases/clocks_l1_late.sdc ODB=$(abspath $(RESULTS)/4_cts.odb) $(LAYPNR_RUN) flow/measure_clocks.tcl
	@$(STEP) --after flow --show "^scan_shift|FAIL|PASS" $(CI_DIR)/ci.txt scan-shift $(MAKE) --no-print-directory scan-shift

# A whole sign-off from the checkout: the layout and its views, every check of the sign-off
# command, and the project's own checks of what the command does not measure. Misses that
# signoff/pending lists count as open.
SIGNOFF_TALLY = build/signoff/whole.txt

.PHONY: signoff
signoff: NUM_CORES = 8
signoff:
	@mkdir -p build/signoff
	@rm -f $(SIGNOFF_TALLY)
	@$(STEP) --show "^(synthesis|outline|placement|wns|cells|utilization|overflow|routed)" $(SIGNOFF_TALLY) flow \
	  $(MAKE) --no-print-directory flow NUM_CORES=$(NUM_CORES)
	@$(STEP) --after flow --show "^views: writing" $(SIGNOFF_TALLY) views $(MAKE) --no-print-directory views
	@$(STEP) --after flow --show "^bumps: " $(SIGNOFF_TALLY) bumps $(MAKE) --no-print-directory bumps
	@$(STEP) --after bumps --show "$(SIGNOFF_LINES)" $(SIGNOFF_TALLY) signoff \
	  signoff run signoff/fhr.toml -j $(NUM_CORES) --record
	@$(STEP) --after flow --show "^eqcheck: " $(SIGNOFF_TALLY) eqcheck $(MAKE) --no-print-directory eqcheck
	@$(STEP) --after flow --show "^  FAIL" $(SIGNOFF_TALLY) floorplan python3 scripts/check_floorplan.py $(BUILD)/placed.def
	@$(STEP) --after flow --show "^  FAIL" $(SIGNOFF_TALLY) chains python3 scripts/check_floorplan.py --routed $(BUILD)/final.def
	@$(STEP) --after flow $(UTILIZATION_PENDING) --show "^measure_" $(SIGNOFF_TALLY) utilization \
	  $(MAKE) --no-print-directory utilization
	@$(STEP) --after flow --show "^measure_" $(SIGNOFF_TALLY) slvt $(MAKE) --no-print-directory slvt
	@$(STEP) --after flow $(CLOCKS_PENDING) --show "$(CLOCKS_LINES)" $(SIGNOFF_TALLY) clocks \
	  $(MAKE) --no-print-directory clocks
	@$(STEP) --after flow --show "^scan_shift|FAIL|PASS" $(SIGNOFF_TALLY) scan-shift $(MAKE) --no-print-directory scan-shift
	@$(STEP) --after flow --show "^tb_scan_en_func: .*(PASS|FAIL|registers)" $(SIGNOFF_TALLY) scan-en-func \
	  $(MAKE) --no-print-directory scan-en-func
	@$(STEP) --show "^[a-z_/]*: (running|passed|FAILED)|passed, .* failed$$" $(SIGNOFF_TALLY) test \
	  $(MAKE) --no-print-directory test
	@$(STEP) --summary signoff $(SIGNOFF_TALLY)

# Bump map of the routed layout for sign-off's IR check, written over the committed one
BUMPS_DEF ?= $(BUILD)/final.def
BUMPS = signoff/fhr.bumps.toml

.PHONY: bumps
bumps:
	@mkdir -p $(BUILD)
	@python3 scripts/bump_map.py $(BUMPS_DEF) --out $(BUILD)/bumps.toml
	@if cmp -s $(BUILD)/bumps.toml $(BUMPS); then echo "bumps: $(BUMPS) unchanged"; \
	else cp $(BUILD)/bumps.toml $(BUMPS); echo "bumps: $(BUMPS) changed, commit it with the layout"; fi

clean:
	rm -rf $(BUILD)
