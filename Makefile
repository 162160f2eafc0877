FLOW_HOME ?= /opt/orfs/flow
# Runs repeat exactly only at a fixed thread count, so each level's flow has its own. The lane's whole run
# goes beside the top's layout.
LANE_CORES ?= 6
TOP_CORES ?= 8
LANE_SIGNOFF_THREADS ?= 4
WORK := $(CURDIR)/build/flow

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS, so the whole list goes on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS runs one step at a time, because its rules for the SDC copies break under a parallel make.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(WORK) \
  DONT_USE_CELLS='$(DONT_USE)' $(ORFS_ARGS)
LANE = $(ORFS) NUM_CORES=$(LANE_CORES) DESIGN_CONFIG=$(CURDIR)/flow/fp_lane/config.mk
TOP = $(ORFS) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(CURDIR)/flow/syenite_fp/config.mk

LANE_RESULTS = $(WORK)/results/asap7/fp_lane/base
LANE_LOGS = $(WORK)/logs/asap7/fp_lane/base
TOP_RESULTS = $(WORK)/results/asap7/syenite_fp/base

.PHONY: test lane-synth lane-place lane-gp lane-dp lane-timing lane-cts lane-grt lane-route lane-final lane-eco lane-abstract top-synth top-place top-bumps top-final top-eco lane-signoff top-signoff \
  lane-grid-before top-grid-before signoff early \
  early-lane early-top check-floorplan check-floorplan-cases signoff-function signoff-function-top \
  signoff-function-lane flow-checks four-state four-state-cases gcell-border-cases spef-stitch-cases record-figures \
  clean-flow

# LANE
lane-synth:
	$(LANE) synth

# The flow's own hook stops global placement on unconstrained logic, a misplaced macro or an unsupplied one.
# The original constraints are read only at synthesis, so a name there that matches nothing is found in its log.
lane-place lane-gp:
	$(LANE) 3_3_place_gp
	test -s $(LANE_LOGS)/1_synth.log
	! grep -E '\[WARNING STA-[0-9]+\].*not found' $(LANE_LOGS)/1_synth.log

lane-dp: lane-gp
	$(LANE) place

# Placed timing at the slow corner in each clk mode, with the sign-off constraints of that mode
lane-timing: lane-dp
	for mode in func mbist; do \
	  SIGNOFF_MODE=$$mode FLOW_SDC=constraints/fp_lane.sdc TIMING_DB=$(LANE_RESULTS)/3_place.odb \
	  SLOW_LIB_FILES="$$($(LANE) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	  openroad -no_init -exit -threads $(LANE_CORES) scripts/placed_timing.tcl > $(WORK)/fp_lane_timing_$$mode.rpt \
	  || exit 1; \
	done

lane-cts: lane-dp
	$(LANE) cts

lane-grt: lane-cts
	$(LANE) grt

lane-route: lane-grt
	$(LANE) route

lane-final: lane-route
	$(LANE) finish

# ECO
# Timing, slew and port-buffer fixes on the routed lane, with sign-off's own parasitics of the flow's final
# database, written as the flow variant eco. Only new and resized cells move, and only their nets are routed
# again. Sign-off and the top take the lane from there.
LANE_ECO = $(LANE) FLOW_VARIANT=eco
LANE_ECO_RESULTS = $(WORK)/results/asap7/fp_lane/eco
LANE_ECO_SPEF = $(CURDIR)/build/signoff/fp_lane.eco_input/parasitics

lane-eco: lane-final
	signoff run signoff/fp_lane.toml --only parasitics -j $(LANE_CORES) -D odb=$(LANE_RESULTS)/6_final.odb --out build/signoff/fp_lane.eco_input
	mkdir -p $(LANE_ECO_RESULTS)
	cp $(LANE_RESULTS)/6_1_fill.odb $(LANE_RESULTS)/6_1_fill.sdc $(LANE_RESULTS)/5_route.sdc $(LANE_ECO_RESULTS)/
	$(LANE_ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SPEF_FILES='$(LANE_ECO_SPEF)/SS.spef $(LANE_ECO_SPEF)/FF.spef' run
	$(LANE_ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/route_repair.tcl RUN_LOG_NAME_STEM=6_route_repair run
	$(LANE_ECO) do-6_final.sdc do-6_report do-gds

# The top's views of the routed lane, one corner a session, from sign-off's extraction of the final lane. The
# flow's own SPEF names nets that hold an escaped slash with / as divider, so its clock nets of the tile path
# went unread and the views lost their wires.
LANE_VIEWS_INPUT = build/signoff/fp_lane.views_input
LANE_VIEW = LANE_VIEW=1 FLOW_SDC=constraints/fp_lane.sdc VIEW_DB=$(LANE_VIEWS_INPUT)/layout/final.odb \
  openroad -no_init -exit flow/scripts/block_views.tcl

lane-abstract: lane-eco
	signoff run signoff/fp_lane.toml --only parasitics -j $(LANE_CORES) -D odb=$(LANE_ECO_RESULTS)/6_final.odb --out $(LANE_VIEWS_INPUT)
	VIEW_LIB=$(LANE_RESULTS)/fp_lane_slow.lib VIEW_SPEF=$(LANE_VIEWS_INPUT)/parasitics/SS.spef VIEW_LEF=$(LANE_RESULTS)/fp_lane.lef \
	  VIEW_LIB_FILES="$$($(LANE) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" $(LANE_VIEW)
	VIEW_LIB=$(LANE_RESULTS)/fp_lane_fast.lib VIEW_SPEF=$(LANE_VIEWS_INPUT)/parasitics/FF.spef \
	  VIEW_LIB_FILES="$$($(LANE) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')" $(LANE_VIEW)
	VIEW_LIB=$(LANE_RESULTS)/fp_lane_typical.lib VIEW_SPEF=$(LANE_VIEWS_INPUT)/parasitics/TT.spef \
	  VIEW_LIB_FILES="$$($(LANE) print-TYPICAL_LIB_FILES | sed -n 's/^TYPICAL_LIB_FILES: //p')" $(LANE_VIEW)

# TOP
# The top is synthesized with every lane as a black box, so its netlist needs no lane views. The RAM views
# stay in, because the front end elaborates every module and needs the kit's cells and macros as black boxes.
RAM_VIEWS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

top-synth:
	$(TOP) ADDITIONAL_LEFS= ADDITIONAL_LIBS='$(RAM_VIEWS)' $(TOP_RESULTS)/1_2_yosys.v

top-place: top-synth lane-abstract
	$(TOP) do-1_synth do-floorplan
	$(MAKE) top-bumps
	$(TOP) do-place

# The top's power sources for sign-off, read from its floorplan's M9 straps under the bump sites and written
# into signoff/syenite_fp.toml
top-bumps:
	BUMPS_DB=$(TOP_RESULTS)/2_floorplan.odb BUMPS_OUT=$(WORK)/syenite_fp_sources.toml \
	  openroad -no_init -exit scripts/top_bumps.tcl > $(WORK)/syenite_fp_sources.log
	python3 scripts/splice_sources.py signoff/syenite_fp.toml $(WORK)/syenite_fp_sources.toml

top-final: top-place
	$(TOP) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts run
	$(TOP) do-4_cts
	$(TOP) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_global_route.tcl RUN_LOG_NAME_STEM=5_1_grt run
	$(TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# The top's ECO, as the lane's: hold and setup on the routed top with sign-off's parasitics, as variant eco.
# Hold in each test mode is repaired in a session of its own with that mode's sign-off constraints, after a
# functional session that writes the setup slack guarding its delay cells. The changes are routed last.
# Every session times the lane pins with the corrections that the boundary check writes from the flat timing
# of this database and the lane's in its mode (the fifth top met scan-mode hold on the views and missed it flat
# by 23.2 ps at FF, at lane scan pins). The routed result is extracted once more, and each input that reads
# over 90% of the 320 ps slew limit there gets a buffer of its own, for the reason given in top_eco_slew.tcl;
# those few changes are routed again.
TOP_ECO = $(TOP) FLOW_VARIANT=eco
TOP_ECO_RESULTS = $(WORK)/results/asap7/syenite_fp/eco
TOP_ECO_SPEF = $(CURDIR)/build/signoff/syenite_fp.eco_input/parasitics
TOP_ECO_FINAL_SPEF = $(CURDIR)/build/signoff/syenite_fp.eco_final_input/parasitics
TOP_ECO_SLEW_LIMIT = 288
TOP_ECO_BOUNDARY = build/eco_boundary
mode_corrections = $(CURDIR)/$(TOP_ECO_BOUNDARY)/boundary/$(1).fast.view.correction.tcl \
  $(CURDIR)/$(TOP_ECO_BOUNDARY)/boundary/$(1).slow.view.correction.tcl
TOP_ECO_CORRECTIONS = $(call mode_corrections,func)

top-eco: top-final
	signoff run signoff/syenite_fp.toml --only parasitics -j $(TOP_CORES) -D odb=$(TOP_RESULTS)/6_final.odb --out build/signoff/syenite_fp.eco_input
	$(MAKE) -j6 own-boundary BOUNDARY_MODES='func scan_shift scan_capture' OWN=$(TOP_ECO_BOUNDARY) \
	  TOP_NETLIST=$(TOP_RESULTS)/6_final.v \
	  TOP_SIGNOFF=build/signoff/syenite_fp.eco_input LANE_SIGNOFF=$(LANE_VIEWS_INPUT) \
	  LANE_NETLIST=$(LANE_VIEWS_INPUT)/layout/final.v
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/
	$(TOP_ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SPEF_FILES='$(TOP_ECO_SPEF)/SS.spef $(TOP_ECO_SPEF)/FF.spef' ECO_BOUNDARY_CORRECTIONS='$(TOP_ECO_CORRECTIONS)' run
	for mode in scan_capture scan_shift; do \
	  $(TOP_ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_setup_slack.tcl RUN_LOG_NAME_STEM=6_eco_func_$$mode \
	    SIGNOFF_MODE=func ECO_SPEF_FILES='$(TOP_ECO_SPEF)/SS.spef $(TOP_ECO_SPEF)/FF.spef' \
	    ECO_BOUNDARY_CORRECTIONS='$(TOP_ECO_CORRECTIONS)' run && \
	  $(TOP_ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_scan_hold.tcl RUN_LOG_NAME_STEM=6_eco_$$mode \
	    SIGNOFF_MODE=$$mode ECO_SPEF_FILES='$(TOP_ECO_SPEF)/SS.spef $(TOP_ECO_SPEF)/FF.spef' \
	    ECO_BOUNDARY_CORRECTIONS="$(call mode_corrections,$$mode)" run || exit 1; \
	done
	$(TOP_ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route run
	$(TOP_ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/route_repair.tcl RUN_LOG_NAME_STEM=6_route_repair run
	signoff run signoff/syenite_fp.toml --only parasitics -j $(TOP_CORES) -D odb=$(TOP_ECO_RESULTS)/6_1_fill.odb \
	  --out build/signoff/syenite_fp.eco_final_input
	$(TOP_ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_slew.tcl RUN_LOG_NAME_STEM=6_eco_slew \
	  ECO_SPEF_FILES='$(TOP_ECO_FINAL_SPEF)/SS.spef $(TOP_ECO_FINAL_SPEF)/FF.spef' ECO_SLEW_LIMIT=$(TOP_ECO_SLEW_LIMIT) run
	$(TOP_ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_route.tcl RUN_LOG_NAME_STEM=6_eco_slew_route run
	$(TOP_ECO) RUN_SCRIPT=$(CURDIR)/flow/scripts/route_repair.tcl RUN_LOG_NAME_STEM=6_slew_route_repair run
	$(TOP_ECO) do-6_final.sdc do-6_report do-gds

# SIGN-OFF
# Whole runs write to build/signoff/NAME, where the top's run finds the lane's. The IR run of the lane's grid
# before the hot-spot fix judges a copy of the final database with the old grid.
lane-signoff: lane-abstract
	signoff run signoff/fp_lane.toml -j $(LANE_SIGNOFF_THREADS)

top-signoff: top-eco
	signoff run signoff/syenite_fp.toml -j $(TOP_CORES)

lane-grid-before: lane-eco
	GRID_LEVEL=fp_lane GRID_DB=$(LANE_ECO_RESULTS)/6_final.odb GRID_OUT=$(WORK)/fp_lane_grid_before.odb \
	  openroad -no_init -exit scripts/grid_before.tcl > $(WORK)/fp_lane_grid_before.log
	signoff run signoff/fp_lane.toml --only power,ir -D odb=$(WORK)/fp_lane_grid_before.odb \
	  --out build/signoff/fp_lane.grid_before

# The record check of a whole run compares its main figures with runs/signoff.csv. This renews both levels'
# rows from the whole runs' reports, for a build whose figures are to stand.
record-figures:
	python3 scripts/record_figures.py fp_lane build/signoff/fp_lane/report.json runs/signoff.csv
	python3 scripts/record_figures.py syenite_fp build/signoff/syenite_fp/report.json runs/signoff.csv

# The top's grid without its hot-spot fix, judged by sign-off's IR run and by the spread-load run of the own
# checks (make own-ir-spread-before), which reads this database.
TOP_GRID_BEFORE = $(WORK)/syenite_fp_grid_before.odb
top-grid-before: top-eco
	GRID_LEVEL=syenite_fp GRID_DB=$(TOP_ECO_RESULTS)/6_final.odb GRID_OUT=$(TOP_GRID_BEFORE) \
	  openroad -no_init -exit scripts/grid_before.tcl > $(WORK)/syenite_fp_grid_before.log
	signoff run signoff/syenite_fp.toml --only power,ir -j $(TOP_CORES) -D odb=$(TOP_GRID_BEFORE) \
	  --out build/signoff/syenite_fp.grid_before

# Every level from a clean checkout to GDS, both whole runs, the project's own checks, the hand-off views,
# which take sign-off's parasitics, the power-virus activity and the size table. A level's run that fails stops
# nothing else, and the target fails at the end. The grid runs go with the whole runs, since a later make would
# build their layouts again.
signoff:
	status=0; \
	$(MAKE) -k -j3 lane-signoff top-signoff lane-grid-before top-grid-before || status=1; \
	$(MAKE) -k -j4 own-checks own-cases views pin-order-case activity activity-case size-table || status=1; \
	$(MAKE) own-ir-spread-before || status=1; \
	exit $$status

# CHECKS
$(WORK)/fp_lane.settings: flow/common.mk flow/fp_lane/config.mk
	$(LANE) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-MIN_CLK_ROUTING_LAYER print-IO_PLACER_H > $@

check-floorplan: lane-gp $(WORK)/fp_lane.settings
	FLOORPLAN_DB=$(LANE_RESULTS)/3_3_place_gp.odb FLOW_SETTINGS=$(WORK)/fp_lane.settings \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# A lane with one bank turned the wrong way must fail the check on its orientation.
check-floorplan-cases: lane-gp $(WORK)/fp_lane.settings
	FLOORPLAN_DB=$(LANE_RESULTS)/3_3_place_gp.odb FLIPPED_DB=$(WORK)/flipped_bank.odb \
	  openroad -no_init -exit tests/cases/flip_macro.tcl
	! FLOORPLAN_DB=$(WORK)/flipped_bank.odb FLOW_SETTINGS=$(WORK)/fp_lane.settings \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(WORK)/flipped_bank.log
	grep 'instead of MY R0 MY R0' $(WORK)/flipped_bank.log

early: early-lane early-top

early-lane: lane-gp
	signoff run signoff/fp_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb --out build/ci/fp_lane.early

early-top: top-synth
	signoff run signoff/syenite_fp.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/ci/syenite_fp.early

# The function checks of both levels, with mutants. Coverage is measured once, at the top, whose bench
# drives every lane.
FUNCTION_CHECKS = lock,design,bench,mutants

signoff-function: signoff-function-top signoff-function-lane

signoff-function-top:
	signoff run signoff/syenite_fp.toml --only $(FUNCTION_CHECKS),coverage --out build/ci/syenite_fp

signoff-function-lane:
	signoff run signoff/fp_lane.toml --only $(FUNCTION_CHECKS),coverage --out build/ci/fp_lane

# Four-state reset simulation in Icarus, and a design with an unreset valid that it must reject
four-state:
	scripts/four_state.sh build/four_state

four-state-cases:
	tests/cases/four_state_bad.sh

# The ECO's search for wires that end on their own pin at a gcell border, on a wire built for each case
gcell-border-cases:
	mkdir -p $(WORK)
	FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads 1 -exit tests/gcell_border/case.tcl > $(WORK)/gcell_border.log
	grep '^GCELL_BORDER PASS' $(WORK)/gcell_border.log

# The joining of parasitics across a level's pins that flat timing uses, on a block with a net each way
spef-stitch-cases:
	mkdir -p $(WORK)
	CASE_DIR=$(WORK) FLOW_HOME=$(FLOW_HOME) sta -no_init -exit tests/spef_stitch/case.tcl > $(WORK)/spef_stitch.log 2>&1
	grep '^SPEF_STITCH PASS' $(WORK)/spef_stitch.log

# CI skips the flow's metric reports, which take about a minute a stage and judge nothing here. The
# function checks run beside the flow, since neither reads what the other builds.
flow-checks:
	$(MAKE) -j2 lane-gp top-synth ORFS_ARGS=SKIP_REPORT_METRICS=1
	$(MAKE) -j4 early-lane early-top check-floorplan check-floorplan-cases

test: four-state four-state-cases gcell-border-cases spef-stitch-cases
	$(MAKE) -j3 -O signoff-function-top signoff-function-lane flow-checks

# POWER-VIRUS ACTIVITY
# The RTL's activity over the workload run's power window, as SAIF and VCD, and its summary in doc/. The
# bench is built once, from the sources that sign-off reads.
ACTIVITY = build/activity
ACTIVITY_SOURCES = design.json signoff/syenite_fp.toml tests/four_state/icg_model.v scripts/activity_main.cpp \
  $(shell python3 -c "import json; design = json.load(open('design.json')); print(' '.join(design['files'] + design['bench']['files']))") \
  tb/fakeram_256x64.sv tb/fakeram_256x128.sv

$(ACTIVITY)/obj/bench: $(ACTIVITY_SOURCES)
	scripts/activity.sh build $(ACTIVITY)/obj

activity: $(ACTIVITY)/obj/bench
	scripts/activity.sh run $(ACTIVITY)/obj/bench $(ACTIVITY)
	python3 scripts/activity_summary.py --units $(ACTIVITY)/units.json --bench-log $(ACTIVITY)/bench.log \
	  --run "$$(sed -n 1p $(ACTIVITY)/bench.log)" --lane-report $(LANE_SIGNOFF)/report.json \
	  --top-report $(TOP_SIGNOFF)/report.json --out doc/power_virus_activity.txt

# A run that prints no power window, the model test, must stop the target before any trace is written.
activity-case: $(ACTIVITY)/obj/bench
	mkdir -p $(ACTIVITY)/case
	! ACTIVITY_PLUSARGS=+test=model scripts/activity.sh run $(ACTIVITY)/obj/bench $(ACTIVITY)/case \
	  > $(ACTIVITY)/case/activity.log
	grep '^ACTIVITY FAIL run=+test=model: no passing run with FIGURE virus_start_ns' $(ACTIVITY)/case/activity.log
	test ! -e $(ACTIVITY)/case/window.vcd

# SIZE TABLE
# Cells and area by unit from the final databases of both levels, spliced into the specification's size
# section
SIZE_LANE_DB ?= $(LANE_ECO_RESULTS)/6_final.odb
SIZE_TOP_DB ?= $(TOP_ECO_RESULTS)/6_final.odb

size-table:
	mkdir -p build/size
	SIZE_LANE_DB=$(SIZE_LANE_DB) SIZE_TOP_DB=$(SIZE_TOP_DB) SIZE_OUT=build/size/size_table.rst SIZE_SPEC=doc/spec.rst \
	  openroad -python -no_init -exit scripts/size_table.py

clean-flow:
	rm -rf $(WORK)

include flow/own_checks.mk
include flow/views.mk
