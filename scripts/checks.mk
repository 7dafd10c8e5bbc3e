CHECKS_DIR := $(CURDIR)/build/checks
CHECK_RESULTS ?= $(CURDIR)/build/flow/results/asap7/evsched/base
CHECK_SIGNOFF ?= $(CURDIR)/build/signoff/evsched
CHECK_SDC ?= constraints/func.sdc
CHECK_FLOW_CONFIG ?= flow/config.mk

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

.PHONY: checks selftest selftest-floorplan $(addprefix check-,$(CHECK_NAMES)) $(addprefix selftest-,$(CHECK_NAMES))

check-utilization: $(FLOORPLAN_DEF)
	scripts/utilization $(FLOORPLAN_DEF) --config $(CHECK_FLOW_CONFIG)

check-skew: $(ROUTED_DEF)
	scripts/skew $(ROUTED_DEF) $(SPEF_ARGS) --sdc $(CHECK_SDC)

check-slvt_share: $(ROUTED_DEF)
	scripts/slvt_share $(ROUTED_DEF)

# the workload runs at the design file's core clock unless a variant names its own period
CHECK_PERIOD_NS ?=

check-power_ratio: $(FINAL_NETLIST) $(ROUTED_DEF)
	scripts/power_ratio $(FINAL_NETLIST) --def $(ROUTED_DEF) $(addprefix --spef ,$(SLOW_SPEF)) --sdc $(CHECK_SDC) \
	  $(addprefix --period-ns ,$(CHECK_PERIOD_NS)) $(addprefix --design ,$(CHECK_DESIGN))

check-hold_buffer_share: $(ROUTED_DEF)
	scripts/hold_buffer_share $(ROUTED_DEF)

# a stepping may name plain flops that stay out of the chains (--plain-flops)
SCAN_SHIFT_ARGS ?=

check-scan_shift: $(FINAL_NETLIST)
	scripts/scan_shift $(FINAL_NETLIST) $(SCAN_SHIFT_ARGS)

# a stepping may start the simulation from other power-up values (--start-closed-gate)
RESET_CHECK_ARGS ?=

check-reset_check: $(FINAL_NETLIST)
	scripts/reset_check $(FINAL_NETLIST) $(RESET_CHECK_ARGS)

check-eco_sizing: $(ROUTED_DEF)
	scripts/eco_sizing $(ROUTED_DEF) $(SPEF_ARGS) --sdc $(CHECK_SDC)

check-views:
	scripts/views $(VIEWS_DIR)

check-data_transition: $(ROUTED_DEF)
	scripts/data_transition $(ROUTED_DEF) $(SPEF_ARGS) --sdc $(CHECK_SDC) --limit-ps $(DATA_SLEW_LIMIT)

# placed cells by origin, as a table for the specification. It judges no target, only that every
# cell has a known origin, so it stays out of CHECK_NAMES and a renamed cell never fails sign-off.
CELL_ORIGINS_TABLE ?= $(CHECKS_DIR)/cell_origins.rst
CELL_ORIGINS_BEFORE ?=

check-cell_origins: $(ROUTED_DEF)
	scripts/cell_origins $(ROUTED_DEF) --table $(CELL_ORIGINS_TABLE) $(addprefix --before ,$(CELL_ORIGINS_BEFORE))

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

# a case must fail on its own rule and on no other rule of its group
expect_rule = $(1) > $(CASES)/$(2).log 2>&1 && status=0 || status=$$?; \
  if [ $$status -ne 1 ] || ! grep -q '$(3)' $(CASES)/$(2).log || grep '$(4)' $(CASES)/$(2).log | grep -qv '$(3)'; then \
    echo "selftest: $(2) ended with $$status and not on its rule alone, see $(CASES)/$(2).log"; exit 1; fi; \
  echo "selftest: $(2) failed on its rule as it should"

$(CASES)/%.odb: $(CASES)/made tests/cases/case_layout.tcl
	CASE_DEF=$(CASES)/$*.def CASE_DB=$@ $(CHECK_OPENROAD) -exit -no_splash tests/cases/case_layout.tcl > $(CASES)/$*_layout.log 2>&1

selftest-utilization: $(CASES)/made
	@$(call expect_fail,utilization $(CASES)/bad_block.def)

selftest-skew: $(CASES)/made
	@$(call expect_fail,skew $(CASE_LAYOUT))
	@$(call expect_rule,scripts/skew $(CASES)/slow_clock_pin.def --spef $(CASES)/slow_clock_pin.spef --sdc $(CASES)/slow_clock_pin.sdc,skew_slow_clock_pin,^CHECK clock_pin_slew_SS_ps .*FAIL,^CHECK .*FAIL)

selftest-slvt_share: $(CASES)/made
	@$(call expect_fail,slvt_share $(CASES)/bad_block.def)

selftest-power_ratio: $(CASES)/made
	@$(call expect_fail,power_ratio $(CASES)/toggler.v --def $(CASES)/toggler.def --spef $(CASES)/toggler.spef --sdc $(CASES)/toggler.sdc --design $(CASES)/toggler.json --models)

selftest-hold_buffer_share: $(CASES)/made
	@$(call expect_fail,hold_buffer_share $(CASES)/bad_block.def)

selftest-scan_shift: $(CASES)/made
	@$(call expect_fail,scan_shift $(CASES)/bad_netlist.v)
	@$(call expect_rule,scripts/scan_shift $(CASES)/long_chain.v,scan_shift_long_chain,^CHECK scan_longest_core_chain .*FAIL,^CHECK .*FAIL)
	@$(call expect_rule,scripts/scan_shift $(CASES)/uneven_chains.v,scan_shift_uneven_chains,^CHECK scan_core_chain_spread .*FAIL,^CHECK .*FAIL)
	@$(call expect_rule,scripts/scan_shift $(CASES)/gate_without_test_mode.v,scan_shift_gate_without_test_mode,^CHECK scan_gates_without_test_mode .*FAIL,^CHECK .*FAIL)

floorplan_case = LAYOUT_DB=$(CASES)/$(1).odb FLOW_CONFIG=flow/config.mk $(CHECK_OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# the case layouts hold only the chains and the ports that the check reads, and fail every rule
# outside the scan group
# STEP_COUNT's carry past bit 24, a testbench run with the counter preset (tb/step_count_carry.sv); it
# runs on the RTL, so CI runs it, and its self-test is the mutant of the all-ones flag of bits 24 to 27
.PHONY: test-step_count_carry selftest-step_count_carry
test-step_count_carry:
	scripts/step_count_carry

selftest-step_count_carry: tests/cases/step_count_flag.patch
	rm -rf $(CASES)/step_count_flag && mkdir -p $(CASES)/step_count_flag && cp -r rtl $(CASES)/step_count_flag/
	cd $(CASES)/step_count_flag && git apply $(CURDIR)/tests/cases/step_count_flag.patch
	@$(call expect_rule,scripts/step_count_carry --rtl $(CASES)/step_count_flag/rtl --name step_count_flag,step_count_flag,^CHECK step_count_carry_errors .*FAIL,^CHECK .*FAIL)

selftest-floorplan: $(CASES)/long_chain.odb $(CASES)/uneven_chains.odb
	@$(call expect_rule,$(call floorplan_case,long_chain),floorplan_long_chain,^FAIL scan_chain_length,^FAIL scan_)
	@$(call expect_rule,$(call floorplan_case,uneven_chains),floorplan_uneven_chains,^FAIL scan_chain_balance,^FAIL scan_)

selftest-reset_check: $(CASES)/made
	@$(call expect_fail,reset_check $(CASES)/bad_netlist.v)

selftest-eco_sizing: $(CASES)/made
	@$(call expect_fail,eco_sizing $(CASE_LAYOUT))

selftest-data_transition: $(CASES)/made
	@$(call expect_fail,data_transition $(CASE_LAYOUT))

selftest-views: $(CASES)/made
	@$(call expect_fail,views $(CASES)/bad_views --top bad_block)

selftest-cell_origins: $(CASES)/made
	@$(call expect_fail,cell_origins $(CASES)/unknown_origin.def)

.PHONY: check-cell_origins selftest-cell_origins

# views of the B stepping against those of A, with the layouts that tell where the ECO worked
COMPARE_VIEWS_A ?= $(CURDIR)/build/views/A
COMPARE_VIEWS_B ?= $(CURDIR)/build/views/B

check-views_compare:
	scripts/views_compare $(COMPARE_VIEWS_A) $(COMPARE_VIEWS_B) --def-a $(RESULTS)/6_final.def --def-b $(ECO_RESULTS)/6_final.def

STEPPING_CASE = $(CASES)/bad_steppings/A $(CASES)/bad_steppings/B --top bad_block \
  --def-a $(CASES)/bad_steppings/a.def --def-b $(CASES)/bad_steppings/b.def

# the moved pin and the clock-to-output at each corner must fail, and the hold buffer must account
# for the input's change
selftest-views_compare: $(CASES)/made
	@$(call expect_fail,views_compare $(STEPPING_CASE) > $(CASES)/views_compare.log 2>&1)
	@grep -q "^CHECK stepping_lef_differences 1 .*FAIL" $(CASES)/views_compare.log && \
	  grep -q "^CHECK stepping_unexplained_arcs 3 .*FAIL" $(CASES)/views_compare.log && \
	  grep -q "din: .*on the path of hold1" $(CASES)/views_compare.log || \
	  { echo "selftest: views_compare did not fail on the pin and the output alone, see $(CASES)/views_compare.log"; exit 1; }

.PHONY: check-views_compare selftest-views_compare

selftest: $(addprefix selftest-,$(CHECK_NAMES)) selftest-floorplan selftest-cell_origins selftest-views_compare \
  selftest-step_count_carry selftest-reset_check_c
	@echo "selftest: every check failed its bad input"

# the derivative's own bad inputs, made from its placed layout and floorplan. With A's belt in its
# core the rows west of bitmap banks 0 and 1 are lost, and an outline of 600 rows by 4,200 sites is
# 63% full; each must fail on its own rules and on no other.
COMPACT_CASES = $(CASES)/compact
COMPACT_LAYOUT = $(WORK_HOME)/results/asap7/$(DESIGN_TOP)/compact

.PHONY: selftest-compact
selftest-compact: $(COMPACT_LAYOUT)/3_place.odb $(COMPACT_LAYOUT)/2_floorplan.odb
	mkdir -p $(COMPACT_CASES)
	$(MAKE) --no-print-directory check-floorplan FLOW_VARIANT=compact CHECK_CASE=tests/cases/compact_with_a_belt.tcl \
	  > $(COMPACT_CASES)/a_belt.log 2>&1 && status=0 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL bitmap_row_strip g_map\\\[0\\\]' $(COMPACT_CASES)/a_belt.log || \
	   ! grep -q '^FAIL bitmap_row_strip g_map\\\[1\\\]' $(COMPACT_CASES)/a_belt.log || ! grep -q '^FAIL pair_gap' $(COMPACT_CASES)/a_belt.log || \
	   grep '^FAIL' $(COMPACT_CASES)/a_belt.log | grep -qv '^FAIL \(pair_gap\|bitmap_row_strip\|bitmap_east_gap\)'; then \
	  echo "selftest: the floorplan check did not fail A's belt in the derivative's core on its rules alone, see $(COMPACT_CASES)/a_belt.log"; \
	  exit 1; fi
	@echo "selftest: the floorplan check failed A's belt in the derivative's core as it should"
	CHECK_ODB=$(COMPACT_LAYOUT)/2_floorplan.odb CHECK_DEF=$(COMPACT_CASES)/2_floorplan.def \
	  $(CHECK_OPENROAD) -exit -no_splash scripts/write_def.tcl > $(COMPACT_CASES)/def.log 2>&1
	scripts/utilization $(COMPACT_CASES)/2_floorplan.def --config flow/compact.mk
	tests/cases/shrink_outline.py $(COMPACT_CASES)/2_floorplan.def $(COMPACT_CASES)/small_outline.def --rows 600 --sites 4200
	@$(call expect_rule,scripts/utilization $(COMPACT_CASES)/small_outline.def --config flow/compact.mk,utilization_small_outline,^CHECK utilization_pct .*FAIL,^CHECK .*FAIL)
