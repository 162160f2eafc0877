include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
include $(PROJECT_ROOT)/flow/lane_outline.mk

export DESIGN_NAME = syenite_fp
export DESIGN_NICKNAME = syenite_fp

# SOURCES
# The lanes are hardened, so synthesis keeps fp_lane as a black box and the later stages use its abstract.
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/, \
  $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(PROJECT_ROOT)/design.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/syenite_fp.sdc
export FLOW_SDC = $(SDC_FILE)
export SYNTH_BLACKBOXES = fp_lane

export LANE_VIEWS = $(WORK_HOME)/results/asap7/fp_lane/base
export ADDITIONAL_LEFS = $(LANE_VIEWS)/fp_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/fp_lane_slow.lib
export ADDITIONAL_GDS = $(WORK_HOME)/results/asap7/fp_lane/eco/6_final.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/fp_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/fp_lane_fast.lib

# FLOORPLAN
# Four columns of lanes with 12 um channels between them and at the die edges, and two rows
# with a 30 um spine between them.
export TOP_WIDTH := $(shell echo "60 + 4 * $(LANE_WIDTH)" | bc)
export TOP_HEIGHT := $(shell echo "54 + 2 * $(LANE_HEIGHT)" | bc)
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA := 0.54 0.27 $(shell echo "$(TOP_WIDTH) - 0.54" | bc) $(shell echo "$(TOP_HEIGHT) - 0.27" | bc)
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The top's own cells fill about a tenth of its rows, and the clock-cell density check counts all of them. At
# 0.60 the placer packed the cells, and with them the clock gates and buffers, at six times the mean; at 0.20
# the tree step ends at 2.69 times.
export PLACE_DENSITY = 0.20
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl

# CLOCK TREE
# make runs top_clock_tree.tcl in place of the flow's step: the trunk and the register groups are built by
# script, and the tree builder builds only the trees below them.

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_report.tcl

# GLOBAL ROUTE
# The west end of the spine stays congested (5,634 overflows, mostly on M2 and M3 over x = 0 to 50 um). Each
# round of repair after global route reran the router's congestion iterations for over 20 minutes, and the
# step's last incremental route fails on the congestion that the first allows. make runs
# top_global_route.tcl in its place, and the tree's repair stands as the last timing repair.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_pre_grt.tcl
