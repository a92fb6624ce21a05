PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_ROOT := $(PROJECT_ROOT)/build

# design
export DESIGN_NAME = lpm_slice
export DESIGN_NICKNAME = lpm_slice
export PLATFORM = asap7
export PLATFORM_DIR = $(BUILD_ROOT)/platform/asap7
export WORK_HOME = $(BUILD_ROOT)/orfs

# netlist and constraints from the project's own synthesis
export SYNTH_NETLIST_FILES = $(BUILD_ROOT)/synth/lpm_slice.v
export SDC_FILE = $(BUILD_ROOT)/flow/lpm_slice_flow.sdc

# cells: LVT first (fill, tie and hold cells), RVT and SLVT as synthesis chose
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# macros
MACRO_NAMES = fakeram7_64x256 fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners: repair at slow and fast, macros in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# floorplan, grid, pins, scan and placement hooks
-include $(PROJECT_ROOT)/flow/layout.mk

