export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

DESIGN_TOP = evsched
MACROS = fakeram_256x128 fakeregfile_128x64
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

export PROJECT_DIR := $(CURDIR)
export WORK_HOME := $(CURDIR)/build/flow
# a variant (FLOW_VARIANT=name on the command line) keeps an experiment apart from the main results.
# The variants compact, fast and d, and those whose names begin so, are the derivative
# evsched_compact, the 1.0 GHz grade evsched_fast and the D stepping evsched_d, each with its own
# settings and constraints. The grade also has its own netlist, synthesized at its clock, and the D
# stepping its own, from its patched RTL.
FLOW_VARIANT ?= base
DESIGN_VARIANT = $(firstword $(foreach name,compact fast d,$(if $(filter $(name)%,$(FLOW_VARIANT)),$(name))))
FLOW_CONFIG = $(if $(DESIGN_VARIANT),flow/$(DESIGN_VARIANT).mk,flow/config.mk)
FLOW_SDC_FILE = constraints/flow$(DESIGN_VARIANT:%=_%).sdc
SYNTH_DIR = $(WORK_HOME)/synth$(if $(filter fast d,$(DESIGN_VARIANT)),_$(DESIGN_VARIANT))
RTL_FILES ?= $(call design_files,$(if $(filter d,$(DESIGN_VARIANT)),eco/design_d.json,design.json))
# each make sets the synthesis constraints of its own variant, since a make that builds one variant
# passes its settings down to the make that builds another
SYNTH_SDC = $(if $(filter fast,$(DESIGN_VARIANT)),$(SYNTH_DIR)/flow_fast.sdc,$(CURDIR)/constraints/flow.sdc)
RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN_TOP)/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/asap7/$(DESIGN_TOP)/$(FLOW_VARIANT)

-include model/model.mk
include scripts/checks.mk
include tools/tools.mk

# the netlist and its SDC come from our own synthesis, so the stock synthesis rules are held back
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(PNR_DONT_USE)" \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.DEFAULT_GOAL := finish

.PHONY: synth floorplan place cts grt route finish placed-def timing check-floorplan flow-checks equiv clean-flow ci signoff feed-points image views eco views-b checks-b checks-compact congestion-image

synth: $(SYNTH_DIR)/evsched.v

$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/evsched.v
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.odb
	cp $< $@

# a variant's constraints source A's by a relative path, which does not hold in the results folder,
# so they are joined into one file there; A's own are copied as they are
$(RESULTS)/1_2_yosys.sdc: $(FLOW_SDC_FILE) constraints/flow.sdc scripts/join_sdc
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.odb
	scripts/join_sdc $< > $@

$(WORK_HOME)/synth_fast/flow_fast.sdc: constraints/flow_fast.sdc constraints/flow.sdc scripts/join_sdc
	mkdir -p $(dir $@)
	scripts/join_sdc $< > $@

floorplan: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(ORFS) $(RESULTS)/2_floorplan.odb

place: floorplan
	$(ORFS) $(RESULTS)/3_place.odb

cts: place
	$(ORFS) $(RESULTS)/4_cts.odb

# global route alone, where the congestion and timing of a layout are judged before detailed routing
grt: cts
	$(ORFS) $(RESULTS)/5_1_grt.odb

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
TIMING_SDC_SUFFIX ?= $(DESIGN_VARIANT:%=_%)
timing: $(RESULTS)/$(TIMING_STAGE).odb
	mkdir -p $(REPORTS)
	for mode in func shift; do \
	  LAYOUT_DB=$< MODE=$$mode MODE_SDC=constraints/$${mode}$(TIMING_SDC_SUFFIX).sdc \
	  TREE_BUILT=$(if $(filter 3_%,$(TIMING_STAGE)),0,1) SPEF=$(if $(filter 6_%,$(TIMING_STAGE)),$(RESULTS)/6_final.spef) \
	  $(OPENROAD_EXE) -exit -no_splash scripts/report_timing.tcl > $(REPORTS)/timing_$(TIMING_STAGE)_$$mode.txt 2>&1 || exit 1; \
	  grep "^timing" $(REPORTS)/timing_$(TIMING_STAGE)_$$mode.txt; \
	done

clean-flow:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects

check-floorplan: $(RESULTS)/3_place.odb
	LAYOUT_DB=$< FLOW_CONFIG=$(FLOW_CONFIG) CHECK_CASE=$(CHECK_CASE) \
	  $(OPENROAD_EXE) -exit -no_splash scripts/check_floorplan.tcl

# unconstrained endpoints, unclocked registers, illegal macros and open supplies, and
# every warning met while the constraints are read, which flags a name that matches nothing
flow-checks: $(RESULTS)/3_place.odb
	mkdir -p $(REPORTS)
	LAYOUT_DB=$< FLOW_SDC=$(FLOW_SDC_FILE) TIMING_LIBS="$(SLOW_LIBS)" \
	  $(OPENROAD_EXE) -exit -no_splash scripts/flow_checks.tcl > $(REPORTS)/flow_checks.log 2>&1 || \
	  { tail -20 $(REPORTS)/flow_checks.log; exit 1; }
	sed -n '/^reading /,/^constraints read/p' $(REPORTS)/flow_checks.log | grep -i "warning\|error" && \
	  { echo "the constraints name something that does not exist"; exit 1; } || true
	grep "^flow checks" $(REPORTS)/flow_checks.log

ci:
	bash scripts/ci.sh

# the whole sign-off of the four steppings, the derivative and the 1.0 GHz grade from a clean
# checkout: the A layout and its views, the B ECO on it and its views, the layouts and views of the
# derivative, the grade, the C ECO on B, with C's patched RTL and testbench, and the D stepping, beside
# the first sign-off runs, the six sign-off runs, and the own checks of each and B's views against A's
# once its run has ended. The views come before the sign-off runs, which hold the committed ones to
# them. Four whole runs side by side ran out of the 47 GB, so no more than three share the memory: the
# derivative's starts beside A's and B's once its views are built, the grade's when A's has ended, C's
# when B's has ended and D's when the derivative's has ended. Every step runs, and any failure fails
# the target.
# SIGNOFF_FLAGS (--release, --record) go to every run.
SIGNOFF_FLAGS ?=
COMPACT_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN_TOP)/compact
FAST_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN_TOP)/fast
signoff_run = signoff run signoff/$(1).toml -j 4 --out build/signoff/$(1) $(SIGNOFF_FLAGS) > build/signoff/$(1).log 2>&1

signoff: finish
	status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) views-b || status=1; \
	mkdir -p build/signoff; \
	$(MAKE) views-compact > build/signoff/views_compact.log 2>&1 & compact_views=$$!; \
	$(MAKE) views-fast > build/signoff/views_fast.log 2>&1 & fast_views=$$!; \
	$(MAKE) c-sources views-c > build/signoff/views_c.log 2>&1 & c_views=$$!; \
	$(MAKE) d-sources views-d > build/signoff/views_d.log 2>&1 & d_views=$$!; \
	$(call signoff_run,evsched) & a_run=$$!; \
	$(call signoff_run,evsched_b) & b_run=$$!; \
	wait $$compact_views || status=1; \
	$(call signoff_run,evsched_compact) & compact_run=$$!; \
	wait $$fast_views || status=1; \
	wait $$c_views || status=1; \
	wait $$d_views || status=1; \
	wait $$a_run || status=1; \
	$(call signoff_run,evsched_fast) & fast_run=$$!; \
	wait $$b_run || status=1; \
	$(call signoff_run,evsched_c) & c_run=$$!; \
	tail -n 40 build/signoff/evsched.log build/signoff/evsched_b.log; \
	$(MAKE) checks || status=1; \
	$(MAKE) checks-b || status=1; \
	$(MAKE) check-views_compare || status=1; \
	wait $$compact_run || status=1; \
	$(call signoff_run,evsched_d) & d_run=$$!; \
	tail -n 40 build/signoff/evsched_compact.log; \
	$(MAKE) checks-compact || status=1; \
	wait $$c_run || status=1; \
	tail -n 40 build/signoff/evsched_c.log; \
	$(MAKE) checks-c || status=1; \
	wait $$fast_run || status=1; \
	tail -n 40 build/signoff/evsched_fast.log; \
	$(MAKE) checks-fast || status=1; \
	wait $$d_run || status=1; \
	tail -n 40 build/signoff/evsched_d.log; \
	$(MAKE) checks-d || status=1; \
	exit $$status

# the own checks on the B layout, with the floorplan of A, which the ECO leaves as it was
checks-b:
	$(MAKE) checks CHECKS_DIR=$(CURDIR)/build/checks_b CHECK_RESULTS=$(ECO_RESULTS) \
	  CHECK_SIGNOFF=$(CURDIR)/build/signoff/evsched_b CHECK_SDC=constraints/func_b.sdc \
	  FLOORPLAN_DEF=$(CURDIR)/build/checks/def/2_floorplan.def VIEWS_DIR=$(CURDIR)/build/views/B DATA_SLEW_LIMIT=90

# the own checks on the derivative, against its own outline and with its 90 ps limit. The ECO sizing
# check is left out, because the derivative has the end-of-life rule designed in and no ECO stepping.
COMPACT_CHECK_NAMES = $(filter-out eco_sizing,$(CHECK_NAMES))

checks-compact:
	$(MAKE) checks CHECK_NAMES="$(COMPACT_CHECK_NAMES)" CHECKS_DIR=$(CURDIR)/build/checks_compact \
	  CHECK_RESULTS=$(COMPACT_RESULTS) CHECK_SIGNOFF=$(CURDIR)/build/signoff/evsched_compact \
	  CHECK_SDC=constraints/func_compact.sdc CHECK_FLOW_CONFIG=flow/compact.mk \
	  VIEWS_DIR=$(CURDIR)/build/views/compact DATA_SLEW_LIMIT=90

# the own checks on the 1.0 GHz grade, in A's outline and with its 90 ps limit, and its workload run at
# 1.0 ns for the power ratio. The ECO sizing check is left out, because the grade has the end-of-life
# rule designed in and no ECO stepping.
checks-fast:
	$(MAKE) checks CHECK_NAMES="$(COMPACT_CHECK_NAMES)" CHECKS_DIR=$(CURDIR)/build/checks_fast \
	  CHECK_RESULTS=$(FAST_RESULTS) CHECK_SIGNOFF=$(CURDIR)/build/signoff/evsched_fast \
	  CHECK_SDC=constraints/func_fast.sdc CHECK_FLOW_CONFIG=flow/fast.mk \
	  VIEWS_DIR=$(CURDIR)/build/views/fast DATA_SLEW_LIMIT=90 CHECK_PERIOD_NS=1.0

# sign-off feed points on the M9 straps of the routed layout, for the [power] table of the sign-off configuration
feed-points: $(RESULTS)/6_final.odb
	LAYOUT_DB=$< FEED_POINTS=$(WORK_HOME)/feed_points_$(FLOW_VARIANT).toml $(OPENROAD_EXE) -exit -no_splash flow/feed_points.tcl
	@echo "feed points in $(WORK_HOME)/feed_points_$(FLOW_VARIANT).toml"

# hand-off views of the routed layout: GDS, abstract, netlist, parasitics, a timing model for each
# corner and the constraints of each mode
VIEWS_DIR ?= $(CURDIR)/build/views/A
VIEWS_LAYOUT ?= $(RESULTS)/6_final
VIEW_SDC_SUFFIX ?=
VIEW_TARGET ?= views
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
view_env = LAYOUT_DB=$(VIEWS_LAYOUT).odb VIEW_DIR=$(VIEWS_DIR) VIEW_SPEF=$(VIEWS_LAYOUT).spef

views: $(VIEWS_LAYOUT).odb $(VIEWS_LAYOUT).gds $(VIEWS_LAYOUT).spef
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	cp $(VIEWS_LAYOUT).gds $(VIEWS_DIR)/evsched.gds
	cp $(VIEWS_LAYOUT).spef $(VIEWS_DIR)/evsched.spef
	$(view_env) $(OPENROAD_EXE) -exit -no_splash flow/write_abstract.tcl > $(VIEWS_DIR)/logs/abstract.log 2>&1
	$(foreach mode,$(VIEW_MODES),$(view_env) VIEW_MODE=$(mode) VIEW_SDC=constraints/$(mode)$(VIEW_SDC_SUFFIX).sdc \
	  VIEW_LIBS="$(call corner_libs,SS)" $(OPENROAD_EXE) -exit -no_splash flow/write_mode_sdc.tcl \
	  > $(VIEWS_DIR)/logs/sdc_$(mode).log 2>&1 &&) true
	# the timing models take the functional constraints, joined into one file, without the port
	# driver, whose delay would otherwise count into every arc once here and again at the top
	scripts/join_sdc constraints/func$(VIEW_SDC_SUFFIX).sdc | sed '/set_driving_cell/d' > $(VIEWS_DIR)/logs/model_func.sdc
	$(foreach corner,$(VIEW_CORNERS),$(view_env) VIEW_CORNER=$(corner) VIEW_SDC=$(VIEWS_DIR)/logs/model_func.sdc \
	  VIEW_LIBS="$(call corner_libs,$(corner))" $(OPENROAD_EXE) -exit -no_splash flow/write_timing_view.tcl \
	  > $(VIEWS_DIR)/logs/timing_$(corner).log 2>&1 &&) true
	# the first line of the abstract and of each model names the target that made it, in place of
	# the writer's own line, so that the copies committed under views/ equal a fresh build
	sed -i -e '1i # generated by make $(VIEW_TARGET)' -e '1{/^#/d}' $(VIEWS_DIR)/evsched.lef
	sed -i -e '1i /* generated by make $(VIEW_TARGET) */' -e '1{/^\/\*.*\*\/$$/d}' \
	  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/evsched_$(corner).lib)
	ls -l $(VIEWS_DIR)

# committed abstract and timing models of the four steppings, the derivative and the grade, renewed
# from the last make views, views-b, views-c, views-d, views-compact and views-fast
COMMITTED_VIEWS ?= views
BUILT_VIEWS ?= build/views
COMMITTED_VIEW_FILES = evsched.lef $(foreach corner,$(VIEW_CORNERS),evsched_$(corner).lib)
VIEW_STEPPINGS ?= A B C D compact fast

.PHONY: update-views views-compact views-fast checks-fast
update-views:
	for stepping in $(VIEW_STEPPINGS); do \
	  case $$stepping in A) target=views;; B) target=views-b;; C) target=views-c;; D) target=views-d;; compact) target=views-compact;; fast) target=views-fast;; esac; \
	  mkdir -p $(COMMITTED_VIEWS)/$$stepping || exit 1; \
	  for file in $(COMMITTED_VIEW_FILES); do \
	    head -1 $(BUILT_VIEWS)/$$stepping/$$file | grep -qE "generated by make $$target( |$$)" || \
	      { echo "$(BUILT_VIEWS)/$$stepping/$$file was not written by make $$target"; exit 1; }; \
	    cp $(BUILT_VIEWS)/$$stepping/$$file $(COMMITTED_VIEWS)/$$stepping/$$file || exit 1; \
	  done; \
	done
	ls -l $(addprefix $(COMMITTED_VIEWS)/,$(VIEW_STEPPINGS))

# B stepping: hold uncertainty 10 ps and data-net transition 90 ps, by ECO on the routed A database,
# finished by the flow's own report, extraction and GDS steps in a variant of its own
ECO_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN_TOP)/b
ECO_REPORTS = $(WORK_HOME)/reports/asap7/$(DESIGN_TOP)/b
ECO_FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef eco/b_stepping.tcl constraints/flow_b.sdc constraints/flow.sdc
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	ECO_START_DB=$(RESULTS)/6_final.odb ECO_SPEF=$(RESULTS)/6_final.spef ECO_SDC=constraints/flow_b.sdc \
	  ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) ECO_FILL_CELLS="$(ECO_FILL_CELLS)" THREADS=$(THREADS) \
	  ECO_HOLD_MARGIN=3 ECO_SLEW_MARGIN=5 ECO_DISPLACEMENT="10 1" \
	  $(OPENROAD_EXE) -exit -no_splash eco/b_stepping.tcl > $(ECO_REPORTS)/eco.log 2>&1 || { tail -20 $(ECO_REPORTS)/eco.log; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=b do-6_report do-gds

views-b: eco
	$(MAKE) views VIEWS_DIR=$(CURDIR)/build/views/B VIEWS_LAYOUT=$(ECO_RESULTS)/6_final VIEW_SDC_SUFFIX=_b VIEW_TARGET=views-b

# C stepping sources: the RTL and testbench copied to build/c with the patches of eco/
# applied. No fuzz is allowed, so a hunk that no longer matches its context fails the copy.
C_DIR = build/c
C_RTL_FILES = $(call design_files,eco/design_c.json)
C_PATCH = patch -p1 --batch --fuzz=0 --no-backup-if-mismatch

.PHONY: c-sources synth-c
c-sources: $(C_DIR)/rtl/applied $(C_DIR)/tb/applied

$(C_DIR)/rtl/applied: eco/c_stepping_rtl.patch $(wildcard rtl/*.sv)
	rm -rf $(C_DIR)/rtl
	mkdir -p $(C_DIR)
	cp -r rtl $(C_DIR)/rtl
	cd $(C_DIR) && $(C_PATCH) < $(CURDIR)/eco/c_stepping_rtl.patch
	touch $@

$(C_DIR)/tb/applied: eco/c_stepping_bench.patch $(wildcard tb/*.sv tb/cells/*.sv)
	rm -rf $(C_DIR)/tb
	mkdir -p $(C_DIR)
	cp -r tb $(C_DIR)/tb
	cd $(C_DIR) && $(C_PATCH) < $(CURDIR)/eco/c_stepping_bench.patch
	touch $@

# C's netlist, from A's synthesis script, constraints and effort on the patched RTL
synth-c: $(C_DIR)/rtl/applied
	$(MAKE) synth FLOW_VARIANT=base SYNTH_DIR=$(WORK_HOME)/synth_c RTL_FILES="$(C_RTL_FILES)"

# the reset check from a closed always-on gate must fail on C without the caught reset in the gate
# enable, where nothing opens the gate
C_CASE = $(CASES)/c_gate_without_catch

.PHONY: selftest-reset_check_c
selftest-reset_check_c: $(C_DIR)/rtl/applied tests/cases/c_gate_without_catch.patch
	rm -rf $(C_CASE)
	mkdir -p $(C_CASE)
	cp -r $(C_DIR)/rtl $(C_CASE)/rtl
	cd $(C_CASE) && $(C_PATCH) < $(CURDIR)/tests/cases/c_gate_without_catch.patch
	$(MAKE) synth FLOW_VARIANT=base SYNTH_DIR=$(C_CASE)/synth RTL_FILES="$(patsubst $(C_DIR)/%,$(C_CASE)/%,$(C_RTL_FILES))"
	@$(call expect_fail,reset_check $(C_CASE)/synth/evsched.v --start-closed-gate > $(C_CASE)/reset_check.log 2>&1)
	@grep -q "^clock gate u_cg_aon.u_icg passed no edge in reset" $(C_CASE)/reset_check.log || \
	  { echo "selftest: reset_check did not find the always-on gate closed, see $(C_CASE)/reset_check.log"; exit 1; }

# C stepping: the reset synchronizers on the always-on branch assert on a clock edge, by functional
# ECO on the routed B database with B's constraints, finished by the flow's own report, extraction
# and GDS steps in a variant of its own. The added flops take their names from C's netlist.
C_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN_TOP)/c
C_REPORTS = $(WORK_HOME)/reports/asap7/$(DESIGN_TOP)/c
C_NETLIST = $(WORK_HOME)/synth_c/evsched.v

.PHONY: eco-c views-c checks-c image-c
eco-c: synth-c
	$(MAKE) $(C_RESULTS)/6_final.gds

$(C_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.gds $(C_NETLIST) eco/c_stepping.tcl constraints/flow_b.sdc constraints/flow.sdc
	mkdir -p $(C_RESULTS) $(C_REPORTS)
	ECO_START_DB=$(ECO_RESULTS)/6_final.odb ECO_SPEF=$(ECO_RESULTS)/6_final.spef ECO_SDC=constraints/flow_b.sdc \
	  ECO_NETLIST=$(C_NETLIST) ECO_RESULTS=$(C_RESULTS) ECO_REPORTS=$(C_REPORTS) ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	  THREADS=$(THREADS) ECO_HOLD_MARGIN=3 ECO_SLEW_MARGIN=5 ECO_DISPLACEMENT="10 1" \
	  $(OPENROAD_EXE) -exit -no_splash eco/c_stepping.tcl > $(C_REPORTS)/eco.log 2>&1 || { tail -20 $(C_REPORTS)/eco.log; exit 1; }
	cp $(C_RESULTS)/6_1_fill.sdc $(C_RESULTS)/6_final.sdc

$(C_RESULTS)/6_final.gds: $(C_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=c do-6_report do-gds

views-c: eco-c
	$(MAKE) views VIEWS_DIR=$(CURDIR)/build/views/C VIEWS_LAYOUT=$(C_RESULTS)/6_final VIEW_SDC_SUFFIX=_b VIEW_TARGET=views-c

# picture of the area that the ECO changed, with the synchronizers, the always-on gate and the cells
# that the ECO added
C_IMAGE_FILE ?= runs/evsched_c.png
C_IMAGE_AREA ?= 180 85 190 96
C_IMAGE_CELLS = u_rst_sync.stage* u_reg_rst_core_sync.stage* *_stage3_input u_cg_aon*

image-c: $(C_RESULTS)/6_final.def
	mkdir -p $(dir $(C_IMAGE_FILE))
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) IMAGE=$(CURDIR)/$(C_IMAGE_FILE) IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  LAYOUT_LEFS="$(layout_lefs)" IMAGE_AREA="$(C_IMAGE_AREA)" IMAGE_CELLS="$(C_IMAGE_CELLS)" \
	  LAYOUT_DEF=$< openroad -exit -no_splash flow/eco_area_image.tcl > $(WORK_HOME)/image_c.log 2>&1
	ls -l $(C_IMAGE_FILE)

# the plain second and third stages of the synchronizers on the always-on branch are no scan flops
C_PLAIN_FLOPS = --plain-flops 'u_rst_sync.stage[23]*' 'u_reg_rst_core_sync.stage[23]*'

# the own checks on the C layout, with the floorplan of A and the limits of B, the reset check from
# a closed always-on gate, and C's views against B's with the layouts that tell where the ECO worked
checks-c:
	status=0; \
	$(MAKE) checks CHECKS_DIR=$(CURDIR)/build/checks_c CHECK_RESULTS=$(C_RESULTS) \
	  CHECK_SIGNOFF=$(CURDIR)/build/signoff/evsched_c CHECK_SDC=constraints/func_b.sdc \
	  FLOORPLAN_DEF=$(CURDIR)/build/checks/def/2_floorplan.def VIEWS_DIR=$(CURDIR)/build/views/C DATA_SLEW_LIMIT=90 \
	  RESET_CHECK_ARGS=--start-closed-gate SCAN_SHIFT_ARGS="$(C_PLAIN_FLOPS)" || status=1; \
	scripts/views_compare build/views/B build/views/C --def-a $(ECO_RESULTS)/6_final.def --def-b $(C_RESULTS)/6_final.def || status=1; \
	exit $$status

# the derivative's views, from its own routed layout and constraints
views-compact:
	$(MAKE) finish FLOW_VARIANT=compact
	$(MAKE) views FLOW_VARIANT=compact VIEWS_DIR=$(CURDIR)/build/views/compact VIEW_SDC_SUFFIX=_compact VIEW_TARGET=views-compact

# the grade's views, from its own routed layout and constraints
views-fast:
	$(MAKE) finish FLOW_VARIANT=fast
	$(MAKE) views FLOW_VARIANT=fast VIEWS_DIR=$(CURDIR)/build/views/fast VIEW_SDC_SUFFIX=_fast VIEW_TARGET=views-fast

# picture of the routed layout, drawn by OpenROAD itself because the router has no viewer
IMAGE_WIDTH ?= 560
IMAGE_FILE ?= doc/layout.png
layout_lefs = $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(MACROS),$(ASAP7_DIR)/lef/$(macro).lef)

image: $(RESULTS)/6_final.def
	mkdir -p $(dir $(IMAGE_FILE))
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) IMAGE=$(CURDIR)/$(IMAGE_FILE) IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  LAYOUT_LEFS="$(layout_lefs)" \
	  LAYOUT_DEF=$< openroad -exit -no_splash flow/layout_image.tcl > $(WORK_HOME)/image.log 2>&1
	ls -l $(IMAGE_FILE)

# placement density at global route with a cross at every overflowing edge of the router's report,
# for the run records
CONGESTION_STAGE ?= 5_1_grt
CONGESTION_REPORT ?= $(REPORTS)/congestion_post_last_repair.rpt

congestion-image: $(RESULTS)/$(CONGESTION_STAGE).odb
	mkdir -p $(dir $(IMAGE_FILE))
	LAYOUT_DB=$< LAYOUT_DEF=$(RESULTS)/$(CONGESTION_STAGE).def $(OPENROAD_EXE) -exit -no_splash flow/write_def.tcl > $(WORK_HOME)/congestion_def.log 2>&1
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) IMAGE=$(CURDIR)/$(IMAGE_FILE) IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  LAYOUT_LEFS="$(layout_lefs)" CONGESTION_REPORT=$(CONGESTION_REPORT) \
	  LAYOUT_DEF=$(RESULTS)/$(CONGESTION_STAGE).def openroad -exit -no_splash flow/congestion_image.tcl > $(WORK_HOME)/congestion_image.log 2>&1
	ls -l $(IMAGE_FILE)

# D stepping sources: the RTL with C's patch applied, in build/d, as for C. Its bench is C's.
D_DIR = build/d
D_PATCHES ?= eco/c_stepping_rtl.patch
D_RTL_FILES = $(call design_files,eco/design_d.json)

.PHONY: d-sources synth-d layout-d views-d checks-d image-d
d-sources: $(D_DIR)/rtl/applied $(C_DIR)/tb/applied

$(D_DIR)/rtl/applied: $(D_PATCHES) $(wildcard rtl/*.sv)
	rm -rf $(D_DIR)/rtl
	mkdir -p $(D_DIR)
	cp -r rtl $(D_DIR)/rtl
	cd $(D_DIR) && for file in $(D_PATCHES); do $(C_PATCH) < $(CURDIR)/$$file || exit 1; done
	touch $@

$(filter $(D_DIR)/%,$(D_RTL_FILES)): $(D_DIR)/rtl/applied ;

synth-d: $(D_DIR)/rtl/applied
	$(MAKE) synth FLOW_VARIANT=d

# the D stepping's layout, a new run of A's arrangement on its own netlist
layout-d: $(D_DIR)/rtl/applied
	$(MAKE) finish FLOW_VARIANT=d

D_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN_TOP)/d

views-d: layout-d
	$(MAKE) views FLOW_VARIANT=d VIEWS_DIR=$(CURDIR)/build/views/D VIEW_SDC_SUFFIX=_d VIEW_TARGET=views-d

# the own checks on the D layout, in A's outline with the 90 ps limit, and the reset check from a
# closed always-on gate as in C. The ECO sizing check is left out, because D has the end-of-life
# rule designed in and no ECO. The power windows come from D's own bench run, since its steps end
# earlier.
checks-d:
	$(MAKE) checks CHECK_NAMES="$(COMPACT_CHECK_NAMES)" CHECKS_DIR=$(CURDIR)/build/checks_d \
	  CHECK_RESULTS=$(D_RESULTS) CHECK_SIGNOFF=$(CURDIR)/build/signoff/evsched_d \
	  CHECK_SDC=constraints/func_d.sdc CHECK_FLOW_CONFIG=flow/d.mk \
	  VIEWS_DIR=$(CURDIR)/build/views/D DATA_SLEW_LIMIT=90 RESET_CHECK_ARGS=--start-closed-gate \
	  CHECK_DESIGN=eco/design_d.json

# the D stepping alone from a clean checkout: its layout and views, its whole sign-off run and its own
# checks
.PHONY: signoff-d
signoff-d: d-sources
	status=0; \
	$(MAKE) views-d || status=1; \
	mkdir -p build/signoff; \
	$(call signoff_run,evsched_d) || status=1; \
	tail -n 40 build/signoff/evsched_d.log; \
	$(MAKE) checks-d || status=1; \
	exit $$status

image-d:
	$(MAKE) image FLOW_VARIANT=d IMAGE_FILE=$(D_IMAGE_FILE)

D_IMAGE_FILE ?= runs/evsched_d.png
