SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

export OPENROAD_EXE := $(shell command -v $(PNR_EXE))

ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
SYNTH_VT = RVT LVT
vt_tag = $(patsubst %VT,%,$(1))
empty :=
space := $(empty) $(empty)
comma := ,

export SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),\
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
export MACRO_LIBS := $(foreach macro,$(MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
export TECH_LEF := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(SYNTH_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(ASAP7_DIR)/lef/$(macro).lef)

# DFFHQx4 has no scan twin, and the platform list bars only the small drive strengths
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
# the 1.0 GHz grade builds at high effort, which also builds at medium and keeps the better netlist.
# Set by variant, not taken from the environment, since make passes it down to the make that builds
# another variant.
export SYNTH_EFFORT = $(if $(filter fast,$(DESIGN_VARIANT)),high,medium)
export SIGNOFF_DIR ?= /opt/signoff
export SYNTH_SDC ?= $(CURDIR)/constraints/flow.sdc

PNR_DONT_USE := $(SYNTH_DONT_USE)

# the tree builder spends skew on timing unless bounded, and the SRAM clock hook follows buffers only
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_inverters -max_skew 40 \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

$(SYNTH_DIR)/evsched.v: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl design.json
	mkdir -p $(SYNTH_DIR)
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_OUT=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" DESIGN_TOP=$(DESIGN_TOP) THREADS=$(THREADS) \
	  $(SYNTH_EXE) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1

# equivalence of the last placed netlist against the RTL, with the scan outputs taken off both
# sides and scan_en held low; the checker refuses linked paths, so it runs in the real folder
EQUIV_DIR = $(realpath $(WORK_HOME))/equiv/$(FLOW_VARIANT)
EQUIV_STAGE ?= 3_place
EQUIV_LIBS = $(SLOW_LIBS)

equiv: $(RESULTS)/$(EQUIV_STAGE).odb $(SYNTH_DIR)/evsched.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	LAYOUT_DB=$< NETLIST=$(EQUIV_DIR)/in/layout.v $(OPENROAD_EXE) -exit -no_splash flow/write_netlist.tcl > $(EQUIV_DIR)/write.log 2>&1
	sed -e 's/^\( *\)output \(\[16:0\] \)\?scan_out;/\1wire \2scan_out;/' -e '/^ *scan_out,$$/d' \
	  $(EQUIV_DIR)/in/layout.v > $(EQUIV_DIR)/in/net.v
	$(SYNTH_EXE) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0, reg_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml

# C's routed netlist against the patched RTL, in two proofs: the routed netlist against C's own
# synthesized netlist, then that netlist against the RTL. Against the RTL at once the checker found no
# relation between the registers within 24 minutes, where each of the two proofs takes under a minute.
EQUIV_C_DIR = $(realpath $(WORK_HOME))/equiv/c
EQUIV_C_SYNTH = $(WORK_HOME)/synth_c
without_scan_out = sed -e 's/^\( *\)output \(\[16:0\] \)\?scan_out;/\1wire \2scan_out;/' -e '/^ *scan_out,$$/d' -e 's/, scan_out);/);/'

# job file of the checker: folder, golden files, candidate files and hint folder
equiv_job = { echo "input_paths:"; \
  echo "  - [$(2)]"; \
  echo "  - [$(3)]"; \
  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk', 'reg_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "reset: {rst_n: 0, reg_rst_n: 0}"; \
  echo "reset_cycles: 4"; \
  $(if $(4),echo "hints: ['$(4)']";) \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1800"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equiv.log'"; \
} > $(1)/job.yaml

.PHONY: equiv-c
equiv-c: eco-c
	rm -rf $(EQUIV_C_DIR)
	mkdir -p $(EQUIV_C_DIR)/layout/in $(EQUIV_C_DIR)/synth/in
	LAYOUT_DB=$(WORK_HOME)/results/asap7/$(DESIGN_TOP)/c/6_final.odb NETLIST=$(EQUIV_C_DIR)/layout/in/layout.v \
	  $(OPENROAD_EXE) -exit -no_splash flow/write_netlist.tcl > $(EQUIV_C_DIR)/layout/write.log 2>&1
	$(without_scan_out) $(EQUIV_C_DIR)/layout/in/layout.v > $(EQUIV_C_DIR)/layout/in/net.v
	$(without_scan_out) $(EQUIV_C_SYNTH)/evsched.v > $(EQUIV_C_DIR)/layout/in/synth.v
	$(call equiv_job,$(EQUIV_C_DIR)/layout,'in/synth.v','in/net.v',)
	cd $(EQUIV_C_DIR)/layout && $(EQUIV_EXE) --config job.yaml
	$(SYNTH_EXE) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_C_DIR)/synth/in/ref.v $(C_RTL_FILES) > $(EQUIV_C_DIR)/synth/ref.log 2>&1
	$(without_scan_out) $(EQUIV_C_SYNTH)/evsched.v > $(EQUIV_C_DIR)/synth/in/net.v
	cp -r $(EQUIV_C_SYNTH)/stages $(EQUIV_C_DIR)/synth/in/stages
	$(call equiv_job,$(EQUIV_C_DIR)/synth,'in/ref.v'$(comma) 'in/ref.v.boxes','in/net.v'$(comma) 'in/ref.v.boxes',in/stages)
	cd $(EQUIV_C_DIR)/synth && $(EQUIV_EXE) --config job.yaml
