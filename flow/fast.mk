# evsched_fast: the RTL at 1.0 GHz in A's outline and arrangement, with the end-of-life rule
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

# clock tree: the SRAM clock pins are aimed 15 ps ahead of the mean register arrival, and each
# repeater of a far branch is tapped again once its stage is known. With A's 30 ps aim the bitmap
# register files came up to 56 ps ahead of the mean and set the skew at 72 ps (SS); with this aim
# every SRAM clock pin lies within 22 ps of the mean and the skew is 42 ps
export SRAM_CLOCK_LEAD = 15
export SRAM_CLOCK_RETAP_REPEATERS = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_global_route.tcl
