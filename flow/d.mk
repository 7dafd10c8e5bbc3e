# evsched_d: the D stepping's RTL in A's outline, arrangement and netlist settings, with the
# end-of-life rule designed in. Only what differs from A is set here.
include $(PROJECT_DIR)/flow/config.mk

# netlist of the D stepping's RTL
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth_d/evsched.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow_d.sdc

# repair with margins under the 90 ps transition limit (toward 78 ps) and over the 10 ps hold
# uncertainty
export SLEW_MARGIN = 12
export HOLD_SLACK_MARGIN = 5

# clock tree: the SRAM clock pins are aimed 15 ps ahead of the mean register arrival, and each
# repeater of a far branch is tapped again once its stage is known, as in the grade
export SRAM_CLOCK_LEAD = 15
export SRAM_CLOCK_RETAP_REPEATERS = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_global_route.tcl
