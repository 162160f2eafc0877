export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

export PLATFORM = asap7

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 730

# The stock full-adder map is slow at SS, so adders are left to ABC.
export ADDER_MAP_FILE =

# LVT comes first, so flops and clock buffers are LVT, and repair may use SLVT on critical paths.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The flow repairs at slow and fast only. The typical libraries serve the views that sign-off reads.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export HOLD_SLACK_MARGIN = 10
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_detail_place.tcl

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
