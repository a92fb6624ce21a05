LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export LAYOUT_DIR

# outline
# The core is sized from the netlist as it is read, at the starting
# utilization and aspect below, on whole rows and sites. The die adds
# LAYOUT_CORE_MARGIN on every side (8 rows, 40 sites, 45 M4 tracks).
export PRE_FLOORPLAN_TCL        = $(LAYOUT_DIR)/outline.tcl
export LAYOUT_START_UTILIZATION = 50
export LAYOUT_ASPECT            = 1.6
export LAYOUT_CORE_MARGIN       = 2.16
# outline frozen at the RTL freeze (commit 756f514): 721 rows x 5772 sites
export LAYOUT_FROZEN_ROWS       = 721
export LAYOUT_FROZEN_SITES      = 5772

# floorplan hooks
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/floorplan.tcl
export IO_CONSTRAINTS     = $(LAYOUT_DIR)/pins.tcl

# macros
export MACRO_PLACEMENT_TCL  = $(LAYOUT_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LAYOUT_DIR)/blockages.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export LAYOUT_LEAF_CHANNEL  = 15.0
export LAYOUT_LEVEL1_GAP     = 2.16
export LAYOUT_BUFFER_ZONE    = 14.0
export LAYOUT_BUFFER_STRIP   = 5.0

# power grid
# feeds of VDD at (12 + 50i, 14 + 50j) um, VSS (25, 25) um from them; M6 straps
# of 0.288 um over every 20th rail of their net (5.4 um a net); M7 straps on 2
# of every 21 tracks west of x = 150 um and 6 east of it; stacks on one strap
# of each net every 5 um
export PDN_TCL      = $(LAYOUT_DIR)/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/reserved_tracks.tcl
export LAYOUT_FEED_PITCH     = 50.0
export LAYOUT_FEED_VDD_X     = 12.0
export LAYOUT_FEED_VDD_Y     = 14.0
export LAYOUT_M6_WIDTH       = 0.288
export LAYOUT_M6_PITCH_ROWS  = 20
export LAYOUT_M7_PERIOD      = 21
export LAYOUT_M7_STRAPS      = 1
export LAYOUT_M7_STRAPS_EAST = 3
export LAYOUT_EAST_X         = 150
export LAYOUT_TAP_PITCH      = 5.0
export LAYOUT_TAP_PITCH_EAST = 5.0
export LAYOUT_PIN_KEEPOUT    = 2.0
export LAYOUT_RAIL_VIA_PITCH = 2.0
export LAYOUT_V6_CUT_PITCH   = 0.078
export LAYOUT_SUPPLY_VOLTS   = 0.7
export LAYOUT_CELL_POWER_MW  = 20.0
# rail stacks at every cell that drives a clock net, laid once the clock cells
# stand, before the global route
export PRE_GLOBAL_ROUTE_TCL  = $(LAYOUT_DIR)/clock_stacks.tcl

# placement
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/global_place.tcl
export PRE_RESIZE_TCL        = $(LAYOUT_DIR)/release_zones.tcl
export POST_RESIZE_TCL       = $(LAYOUT_DIR)/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/report_place.tcl
export LAYOUT_SCAN_CHAINS_CORE = 7
export LAYOUT_SCAN_CHAINS_CTL  = 1

# clock trees
# The trees are built with the skew bounded below the 30 ps port-register
# rule, and register clock pins held to 60 ps of slew at the slow corner, by
# the layout program's own options (CLOCK_TREE_TOOL_ARGS, from tools/).
# SLVT buffers keep the insertion near 270 ps: clock gates sit about 190 ps
# above their registers, and every picosecond of insertion above them is
# taken from the enable paths. Timing repair waits for the port budgets
# against the built trees.
export PRE_CTS_TCL            = $(LAYOUT_DIR)/clock_tree_pre.tcl
export POST_CTS_TCL           = $(LAYOUT_DIR)/clock_tree_post.tcl
CLOCK_TREE_BUFFERS          = BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24
export CTS_ARGS               = $(CLOCK_TREE_TOOL_ARGS) \
	-buf_list {$(foreach size,$(CLOCK_TREE_BUFFERS),$(size)_ASAP7_75t_SL)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_SDC           = $(BUILD_ROOT)/flow/lpm_slice_flow.sdc
export HOLD_SLACK_MARGIN      = 15

# routing layers
export FASTROUTE_TCL         = $(LAYOUT_DIR)/fastroute.tcl
export LAYOUT_LAYER_ADJUSTMENT = 0.25
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# routed clock tree
# On the extracted wires after detailed routing, a port register more than
# 20 ps from its clock's register mean has one pin on its clock path moved to
# a net within 30 um that arrives nearer the mean, and the nets it leaves and
# joins are routed again. The 10 ps left below the 30 ps rule are for what
# the second route adds, and a move may cost setup or hold 2 ps at most.
export POST_DETAIL_ROUTE_TCL        = $(LAYOUT_DIR)/clock_tree_routed.tcl
export LAYOUT_CLOCK_PORT_TARGET     = 20
export LAYOUT_CLOCK_PORT_REACH      = 30
export LAYOUT_CLOCK_PORT_SLACK_LOSS = 2
