CHECKS_DIR := $(CURDIR)/build/checks
CHECK_RESULTS ?= $(CURDIR)/build/flow/results/asap7/evsched/base
CHECK_SIGNOFF ?= $(CURDIR)/build/signoff/evsched
CHECK_SDC ?= constraints/func.sdc

export CHECK_WORK := $(CHECKS_DIR)
export CHECK_OPENROAD ?= $(or $(OPENROAD_EXE),openroad)
export CHECK_STA ?= $(CHECK_OPENROAD)
export CHECK_SIMULATE ?= $(CURDIR)/tools/simulate.sh

# inputs: signoff's layout and parasitics once it has run, else the flow's last stage with
# wires estimated from placement until the flow has extracted them
flow_stage = $(lastword 3_place $(foreach stage,4_cts 5_route 6_final,$(if $(wildcard $(CHECK_RESULTS)/$(stage).odb),$(stage))))
signoff_spef = $(foreach corner,SS FF TT,--spef $(corner)=$(CHECK_SIGNOFF)/parasitics/$(corner).spef)

FLOORPLAN_DEF ?= $(CHECKS_DIR)/def/2_floorplan.def
ROUTED_DEF ?= $(or $(wildcard $(CHECK_SIGNOFF)/layout/final.def),$(CHECKS_DIR)/def/$(flow_stage).def)
FINAL_NETLIST ?= $(or $(wildcard $(CHECK_SIGNOFF)/layout/final.v),$(CHECKS_DIR)/def/$(flow_stage).v)
SPEF_ARGS ?= $(if $(wildcard $(CHECK_SIGNOFF)/parasitics/SS.spef),$(signoff_spef),$(addprefix --spef ,$(wildcard $(CHECK_RESULTS)/6_final.spef)))
SLOW_SPEF ?= $(or $(wildcard $(CHECK_SIGNOFF)/parasitics/SS.spef),$(wildcard $(CHECK_RESULTS)/6_final.spef))

$(CHECKS_DIR)/def/%.def $(CHECKS_DIR)/def/%.v: $(CHECK_RESULTS)/%.odb
	mkdir -p $(CHECKS_DIR)/def
	CHECK_ODB=$< CHECK_DEF=$(CHECKS_DIR)/def/$*.def CHECK_VERILOG=$(CHECKS_DIR)/def/$*.v \
	  $(CHECK_OPENROAD) -exit -no_splash scripts/write_def.tcl > $(CHECKS_DIR)/def/$*.log 2>&1

CHECK_NAMES = utilization skew slvt_share power_ratio hold_buffer_share scan_shift reset_check eco_sizing views data_transition
DATA_SLEW_LIMIT ?= 120

.PHONY: checks selftest $(addprefix check-,$(CHECK_NAMES)) $(addprefix selftest-,$(CHECK_NAMES))

check-utilization: $(FLOORPLAN_DEF)
	scripts/utilization $(FLOORPLAN_DEF)

check-skew: $(ROUTED_DEF)
	scripts/skew $(ROUTED_DEF) $(SPEF_ARGS) --sdc $(CHECK_SDC)

check-slvt_share: $(ROUTED_DEF)
	scripts/slvt_share $(ROUTED_DEF)

check-power_ratio: $(FINAL_NETLIST) $(ROUTED_DEF)
	scripts/power_ratio $(FINAL_NETLIST) --def $(ROUTED_DEF) $(addprefix --spef ,$(SLOW_SPEF)) --sdc $(CHECK_SDC)

check-hold_buffer_share: $(ROUTED_DEF)
	scripts/hold_buffer_share $(ROUTED_DEF)

check-scan_shift: $(FINAL_NETLIST)
	scripts/scan_shift $(FINAL_NETLIST)

check-reset_check: $(FINAL_NETLIST)
	scripts/reset_check $(FINAL_NETLIST)

check-eco_sizing: $(ROUTED_DEF)
	scripts/eco_sizing $(ROUTED_DEF) $(SPEF_ARGS) --sdc $(CHECK_SDC)

check-views:
	scripts/views $(VIEWS_DIR)

check-data_transition: $(ROUTED_DEF)
	scripts/data_transition $(ROUTED_DEF) $(SPEF_ARGS) --sdc $(CHECK_SDC) --limit-ps $(DATA_SLEW_LIMIT)

# every check runs, and the target fails if any of them failed or could not run
checks:
	@failed=""; \
	for name in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

# each check must give a FAIL verdict (exit 1) on its bad input; passing or not running is an error
CASES = $(CHECKS_DIR)/selftest
CASE_LAYOUT = $(CASES)/bad_block.def --spef $(CASES)/bad_block.spef --sdc $(CASES)/bad_block.sdc

$(CASES)/made: tests/cases/make_cases.py
	rm -rf $(CASES)
	tests/cases/make_cases.py $(CASES)
	touch $@

expect_fail = scripts/$(1) && status=0 || status=$$?; \
  if [ $$status -ne 1 ]; then echo "selftest: $(firstword $(1)) ended with $$status on its bad input"; exit 1; fi; \
  echo "selftest: $(firstword $(1)) failed its bad input as it should"

selftest-utilization: $(CASES)/made
	@$(call expect_fail,utilization $(CASES)/bad_block.def)

selftest-skew: $(CASES)/made
	@$(call expect_fail,skew $(CASE_LAYOUT))

selftest-slvt_share: $(CASES)/made
	@$(call expect_fail,slvt_share $(CASES)/bad_block.def)

selftest-power_ratio: $(CASES)/made
	@$(call expect_fail,power_ratio $(CASES)/toggler.v --def $(CASES)/toggler.def --spef $(CASES)/toggler.spef --sdc $(CASES)/toggler.sdc --design $(CASES)/toggler.json --models)

selftest-hold_buffer_share: $(CASES)/made
	@$(call expect_fail,hold_buffer_share $(CASES)/bad_block.def)

selftest-scan_shift: $(CASES)/made
	@$(call expect_fail,scan_shift $(CASES)/bad_netlist.v)

selftest-reset_check: $(CASES)/made
	@$(call expect_fail,reset_check $(CASES)/bad_netlist.v)

selftest-eco_sizing: $(CASES)/made
	@$(call expect_fail,eco_sizing $(CASE_LAYOUT))

selftest-data_transition: $(CASES)/made
	@$(call expect_fail,data_transition $(CASE_LAYOUT))

selftest-views: $(CASES)/made
	@$(call expect_fail,views $(CASES)/bad_views --top bad_block)

selftest: $(addprefix selftest-,$(CHECK_NAMES))
	@echo "selftest: every check failed its bad input"
