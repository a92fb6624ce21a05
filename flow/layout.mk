LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export LAYOUT_DIR

# outline
# The core holds 5022 sites by 628 rows (271.188 x 169.56 um), sized at 50 % for
# 7,000 um2 of cells and 15,987 um2 of macros. The die adds 2.16 um on every side,
# which keeps the core origin on the row, site and M4 track grids.
export DIE_AREA  = 0 0 275.508 173.88
export CORE_AREA = 2.16 2.16 273.348 171.72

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
export LAYOUT_LEVEL1_CHANNEL = 25.92

# power grid
# M6 straps of 0.288 um over every 20th rail of their net (5.4 um a net), M7
# straps on 4 of every 21 tracks, stacks on one strap of each net every 10 um
export PDN_TCL      = $(LAYOUT_DIR)/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/reserved_tracks.tcl
export LAYOUT_FEED_PITCH     = 50.0
export LAYOUT_M6_WIDTH       = 0.288
export LAYOUT_M6_PITCH_ROWS  = 20
export LAYOUT_M7_PERIOD      = 21
export LAYOUT_M7_STRAPS      = 2
export LAYOUT_TAP_PITCH      = 10.0
export LAYOUT_PIN_KEEPOUT    = 2.0
export LAYOUT_RAIL_VIA_PITCH = 2.0
export LAYOUT_V6_CUT_PITCH   = 0.078
export LAYOUT_SUPPLY_VOLTS   = 0.7
export LAYOUT_CELL_POWER_MW  = 20.0

# placement
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/report_place.tcl
export LAYOUT_SCAN_CHAINS_CORE = 7
export LAYOUT_SCAN_CHAINS_CTL  = 1

# routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
