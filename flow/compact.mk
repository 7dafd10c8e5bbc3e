# evsched_compact: A's netlist, arrangement and scripts in the 60% outline, with the end-of-life
# rule designed in. Only what differs from A is set here.
include $(PROJECT_DIR)/flow/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/flow_compact.sdc

# floorplan: 615 rows by 4,305 sites, 1.4:1 at 60% of the floorplan's cells and macros
export UTILIZATION_TARGET = 60
export CORE_WIDTH = 232.47
export CORE_HEIGHT = 166.05
# the belt's pairs stand 1 um apart, so that the bitmap column keeps a row strip of at least
# 14.04 um on each side (19.1 to 22.9 um from the east edge)
export PAIR_GAP = 1.0
export BITMAP_EAST_GAP = 21.0

# placement
export PLACE_DENSITY = 0.74

# repair with margins under the 90 ps transition limit (toward 80 ps) and over the 10 ps hold
# uncertainty
export SLEW_MARGIN = 12
export HOLD_SLACK_MARGIN = 5

# clock tree: the SRAM clock pins are aimed 15 ps ahead of the mean register arrival, and each
# repeater of a far branch is tapped again once its stage is known, which keeps the fanout RAMs
# within 15 ps of that aim and the core skew near 60 ps at SS
export SRAM_CLOCK_LEAD = 15
export SRAM_CLOCK_RETAP_REPEATERS = 1

# routing. In this outline detailed routing can leave a short path from an input to a far flop a few
# ps under the hold uncertainty at FF, so hold is repaired once more on the routed layout.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_detail_route.tcl
export ROUTED_HOLD_MARGIN = 5
