# evsched_fast: the frozen RTL at 1.0 GHz in A's outline and arrangement, with the end-of-life rule
# designed in. Only what differs from A is set here.
include $(PROJECT_DIR)/flow/config.mk

# netlist synthesized at the grade's clock
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth_fast/evsched.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow_fast.sdc

# repair with margins under the 90 ps transition limit (toward 80 ps) and over the 10 ps hold
# uncertainty
export SLEW_MARGIN = 12
export HOLD_SLACK_MARGIN = 5

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_global_route.tcl
