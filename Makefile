export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

DESIGN_TOP = evsched
MACROS = fakeram_256x128 fakeregfile_128x64
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export PROJECT_DIR := $(CURDIR)
export WORK_HOME := $(CURDIR)/build/flow
SYNTH_DIR = $(WORK_HOME)/synth
RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN_TOP)/base
REPORTS = $(WORK_HOME)/reports/asap7/$(DESIGN_TOP)/base

-include model/model.mk
include scripts/checks.mk
include tools/tools.mk

# the netlist and its SDC come from our own synthesis, so the stock synthesis rules are held back
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(PNR_DONT_USE)" \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.DEFAULT_GOAL := finish

.PHONY: synth floorplan place cts route finish placed-def timing check-floorplan flow-checks equiv clean-flow ci signoff feed-points image views

synth: $(SYNTH_DIR)/evsched.v

$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/evsched.v
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.odb
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: constraints/flow.sdc
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.odb
	cp $< $@

floorplan: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(ORFS) $(RESULTS)/2_floorplan.odb

place: floorplan
	$(ORFS) $(RESULTS)/3_place.odb

cts: place
	$(ORFS) $(RESULTS)/4_cts.odb

route: cts
	$(ORFS) $(RESULTS)/5_route.odb

finish: route
	$(ORFS) finish

placed-def: $(RESULTS)/3_place.def

$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(OPENROAD_EXE) -exit -no_splash flow/write_def.tcl

# every threshold voltage that repair may use, at both corners
LAYOUT_VT = RVT LVT SLVT
corner_libs = $(foreach vt,$(LAYOUT_VT),\
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) $(MACRO_LIBS)
export SLOW_LIBS = $(call corner_libs,SS)
export FAST_LIBS = $(call corner_libs,FF)

# setup at the slow corner and hold at both, in each sign-off mode, with the worst paths by unit
TIMING_STAGE ?= 3_place
timing: $(RESULTS)/$(TIMING_STAGE).odb
	mkdir -p $(REPORTS)
	for mode in func shift; do \
	  LAYOUT_DB=$< MODE=$$mode MODE_SDC=constraints/$$mode.sdc \
	  TREE_BUILT=$(if $(filter 3_%,$(TIMING_STAGE)),0,1) SPEF=$(if $(filter 6_%,$(TIMING_STAGE)),$(RESULTS)/6_final.spef) \
	  $(OPENROAD_EXE) -exit -no_splash scripts/report_timing.tcl > $(REPORTS)/timing_$(TIMING_STAGE)_$$mode.txt 2>&1 || exit 1; \
	  grep "^timing" $(REPORTS)/timing_$(TIMING_STAGE)_$$mode.txt; \
	done

clean-flow:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects

check-floorplan: $(RESULTS)/3_place.odb
	LAYOUT_DB=$< FLOW_CONFIG=flow/config.mk CHECK_CASE=$(CHECK_CASE) \
	  $(OPENROAD_EXE) -exit -no_splash scripts/check_floorplan.tcl

# unconstrained endpoints, unclocked registers, illegal macros and open supplies, and
# every warning met while the constraints are read, which flags a name that matches nothing
flow-checks: $(RESULTS)/3_place.odb
	mkdir -p $(REPORTS)
	LAYOUT_DB=$< FLOW_SDC=constraints/flow.sdc TIMING_LIBS="$(SLOW_LIBS)" \
	  $(OPENROAD_EXE) -exit -no_splash scripts/flow_checks.tcl > $(REPORTS)/flow_checks.log 2>&1 || \
	  { tail -20 $(REPORTS)/flow_checks.log; exit 1; }
	sed -n '/^reading /,/^constraints read/p' $(REPORTS)/flow_checks.log | grep -i "warning\|error" && \
	  { echo "the constraints name something that does not exist"; exit 1; } || true
	grep "^flow checks" $(REPORTS)/flow_checks.log

ci:
	bash scripts/ci.sh

# the whole sign-off of the routed A stepping from a clean checkout, its hand-off views, then the
# project's own checks
signoff: finish
	signoff run signoff/evsched.toml -j 4 --out build/signoff/evsched
	$(MAKE) views
	$(MAKE) checks

# sign-off feed points on the M9 straps of the routed layout, for the [power] table of the sign-off configuration
feed-points: $(RESULTS)/6_final.odb
	LAYOUT_DB=$< FEED_POINTS=$(WORK_HOME)/feed_points.toml $(OPENROAD_EXE) -exit -no_splash flow/feed_points.tcl
	@echo "feed points in $(WORK_HOME)/feed_points.toml"

# hand-off views of the routed layout: GDS, abstract, netlist, parasitics, a timing model for each
# corner and the constraints of each mode
VIEWS_DIR ?= $(CURDIR)/build/views/A
VIEWS_LAYOUT ?= $(RESULTS)/6_final
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
view_env = LAYOUT_DB=$(VIEWS_LAYOUT).odb VIEW_DIR=$(VIEWS_DIR) VIEW_SPEF=$(VIEWS_LAYOUT).spef

views: $(VIEWS_LAYOUT).odb $(VIEWS_LAYOUT).gds $(VIEWS_LAYOUT).spef
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	cp $(VIEWS_LAYOUT).gds $(VIEWS_DIR)/evsched.gds
	cp $(VIEWS_LAYOUT).spef $(VIEWS_DIR)/evsched.spef
	$(view_env) $(OPENROAD_EXE) -exit -no_splash flow/write_abstract.tcl > $(VIEWS_DIR)/logs/abstract.log 2>&1
	$(foreach mode,$(VIEW_MODES),$(view_env) VIEW_MODE=$(mode) VIEW_SDC=constraints/$(mode).sdc \
	  VIEW_LIBS="$(call corner_libs,SS)" $(OPENROAD_EXE) -exit -no_splash flow/write_mode_sdc.tcl \
	  > $(VIEWS_DIR)/logs/sdc_$(mode).log 2>&1 &&) true
	# the timing models take the functional constraints without the port driver, whose delay would
	# otherwise count into every arc once here and again at the top
	{ sed '/set_driving_cell/d' constraints/flow.sdc; sed '/flow.sdc/d' constraints/func.sdc; } > $(VIEWS_DIR)/logs/model_func.sdc
	$(foreach corner,$(VIEW_CORNERS),$(view_env) VIEW_CORNER=$(corner) VIEW_SDC=$(VIEWS_DIR)/logs/model_func.sdc \
	  VIEW_LIBS="$(call corner_libs,$(corner))" $(OPENROAD_EXE) -exit -no_splash flow/write_timing_view.tcl \
	  > $(VIEWS_DIR)/logs/timing_$(corner).log 2>&1 &&) true
	ls -l $(VIEWS_DIR)

# picture of the routed layout, drawn by OpenROAD itself because the router has no viewer
IMAGE_WIDTH ?= 560
image: $(RESULTS)/6_final.def
	mkdir -p doc
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) IMAGE=$(CURDIR)/doc/layout.png IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  LAYOUT_LEFS="$(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(MACROS),$(ASAP7_DIR)/lef/$(macro).lef)" \
	  LAYOUT_DEF=$< openroad -exit -no_splash flow/layout_image.tcl > $(WORK_HOME)/image.log 2>&1
	ls -l doc/layout.png
