export DESIGN_NAME = evsched
export DESIGN_NICKNAME = evsched
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/evsched.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis maps to RVT and LVT, and repair may also take SLVT where slack needs it
export ASAP7_USE_VT = RVT LVT SLVT

# floorplan: 1.4:1 at 50% of the floorplan's cells and macros, fixed at RTL freeze
export UTILIZATION_TARGET = 50
export OUTLINE_RATIO = 1.4
export CORE_WIDTH = 254.772
export CORE_HEIGHT = 181.98
export CORE_MARGIN_X = 1.08
export CORE_MARGIN_Y = 1.08
export DIE_AREA = 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y)" | bc)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(shell echo "$(CORE_WIDTH) + $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + $(CORE_MARGIN_Y)" | bc)
export CHANNEL_WIDTH = 10.08
export CLOCK_POCKET_FIRST_ROW = 5
export CLOCK_POCKET_ROWS = 7
export CLOCK_POCKET_INSET = 2.0
export PAIR_GAP = 3.0
export BITMAP_EAST_GAP = 24.03
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/post_floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export CHANNEL_MOUTH_DENSITY = 35
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/post_global_place.tcl
export SCAN_CORE_CHAINS = 16
export SCAN_CHAIN_LIMIT = 850

# repair aims at the B stepping (transition 25% under the 120 ps limit, hold 5 ps over zero) while
# the SDC keeps the A limits, so that the later ECO stays small
export SLEW_MARGIN = 25
export CAP_MARGIN = 10
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
# drivers of the SRAM clock branches (post_cts.tcl), and the pocket rows in each pin channel
export SRAM_CLOCK_BITMAP_DRIVER = BUFx24_ASAP7_75t_R
export SRAM_CLOCK_MOUTH_DRIVER = BUFx8_ASAP7_75t_R
export SRAM_CLOCK_POCKET_DRIVER = BUFx12f_ASAP7_75t_R
# planned lead of the SRAM clock pins over the mean register clock arrival, in ps
export SRAM_CLOCK_LEAD = 30
# farthest distance, in um, from a tap's driver to an SRAM branch beyond which a repeater feeds it
export SRAM_CLOCK_TAP_REACH = 60
export SRAM_CLOCK_REPEATER = BUFx24_ASAP7_75t_R
# clock-net transition that post_cts.tcl sizes the tree's buffers to, at the slow corner with wires estimated
export CLOCK_SLEW_TARGET = 65

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_global_route.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/pre_final_report.tcl
