# The project's own sign-off checks, on the final data of both levels. Each check has a case target that
# builds a bad input from the good one and expects the check to reject it.
OWN = build/own
OPENROAD_SESSION = openroad -no_init -threads 1 -exit

LANE_FINAL_ODB ?= $(LANE_ECO_RESULTS)/6_final.odb
TOP_FINAL_ODB ?= $(TOP_ECO_RESULTS)/6_final.odb
LANE_SIGNOFF ?= build/signoff/fp_lane
TOP_SIGNOFF ?= build/signoff/syenite_fp
LANE_NETLIST ?= $(LANE_SIGNOFF)/layout/final.v
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v

# Sign-off names its parasitics by corner, SS and FF.
SPEF_slow = SS
SPEF_fast = FF
LIBS_slow = $$($(LANE) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
LIBS_fast = $$($(LANE) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')

# FLAT_NO_SPEF=1 times ideal wires and SKEW_ESTIMATE=1 estimates the lane's wires, for work before extraction.
export FLAT_NO_SPEF SKEW_ESTIMATE

.PHONY: own-boundary own-boundary-case own-ir-spread own-ir-spread-case own-checks own-cases own-flat-timing own-flat-timing-case own-skew own-skew-case own-utilization \
  own-utilization-case own-slvt-share own-slvt-share-case own-clock-buffer-density own-clock-buffer-density-case \
  own-ir-sum own-ir-sum-case own-scan-shift own-scan-shift-case own-scan-domains own-scan-domains-case

own-checks: own-flat-timing own-skew own-utilization own-slvt-share own-clock-buffer-density own-ir-sum own-ir-spread \
  own-scan-shift own-scan-domains own-boundary

own-cases: own-flat-timing-case own-skew-case own-utilization-case own-slvt-share-case \
  own-clock-buffer-density-case own-ir-sum-case own-ir-spread-case own-scan-shift-case own-scan-domains-case \
  own-boundary-case

$(OWN)/flat $(OWN)/skew $(OWN)/cases:
	mkdir -p $@

# FLAT TIMING
# One session a mode and corner, each up to 6 GB. Every session runs to its end and keeps its exit status
# in its log, and the target then fails unless all eight passed.
FLAT_MODES = func scan_shift scan_capture mbist
FLAT_LOGS = $(foreach mode,$(FLAT_MODES),$(OWN)/flat/$(mode).slow.log $(OWN)/flat/$(mode).fast.log)

flat_session = SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIB_FILES="$(LIBS_$(2))" \
  FLAT_TOP_NETLIST=$(3) FLAT_LANE_NETLIST=$(LANE_NETLIST) \
  FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(SPEF_$(2)).spef FLAT_LANE_SPEF=$(LANE_SIGNOFF)/parasitics/$(SPEF_$(2)).spef \
  sta -no_init -threads 1 -exit scripts/$(4).tcl

$(OWN)/flat/%.log: FORCE | $(OWN)/flat
	$(call flat_session,$(basename $*),$(subst .,,$(suffix $*)),$(TOP_NETLIST),flat_timing) > $@ 2>&1; \
	  echo "exit $$?" >> $@

own-flat-timing: $(FLAT_LOGS)
	grep -h '^FLAT_TIMING' $^ || true
	test $$(grep -l '^FLAT_TIMING PASS' $^ | wc -l) -eq $(words $^)

# Every buffer of the top replaced by the slowest hold buffer must fail setup in the functional mode, and each
# lane's clk pin driven through that buffer must fail hold at the slow corner.
own-flat-timing-case: | $(OWN)/cases
	sed -E 's/\bBUFx[0-9]+f?_ASAP7_75t_(L|SL|R)\b/HB4xp67_ASAP7_75t_\1/' $(TOP_NETLIST) > $(OWN)/cases/flat_timing_bad.v
	! $(call flat_session,func,slow,$(OWN)/cases/flat_timing_bad.v,flat_timing) > $(OWN)/cases/flat_timing_bad.log 2>&1
	grep '^FLAT_TIMING FAIL mode=func corner=slow' $(OWN)/cases/flat_timing_bad.log
	python3 tests/cases/lane_clock_late.py $(TOP_NETLIST) $(OWN)/cases/flat_hold_bad.v
	! $(call flat_session,func,slow,$(OWN)/cases/flat_hold_bad.v,flat_timing) > $(OWN)/cases/flat_hold_bad.log 2>&1
	grep '^FLAT_TIMING FAIL mode=func corner=slow .* hold_wns_ps=-' $(OWN)/cases/flat_hold_bad.log

# LANE BOUNDARY
# The paths across the lane pins, timed with the lane's Liberty view of the corner as the top's flow times
# them, and flat, each in a session of its own, for setup and hold at both corners. The view session of a
# corner follows the flat one, whose slacks set the corrections that it writes for the top's ECO. The table of
# a mode and corner fails unless both timings time every pin group.
BOUNDARY_MODES ?= func
BOUNDARY_CORNERS = slow fast
LANE_VIEW_slow ?= $(LANE_RESULTS)/fp_lane_slow.lib
LANE_VIEW_fast ?= $(LANE_RESULTS)/fp_lane_fast.lib
BOUNDARY_VIEW_LOGS = $(foreach mode,$(BOUNDARY_MODES),$(foreach corner,$(BOUNDARY_CORNERS),\
  $(OWN)/boundary/$(mode).$(corner).view.log))

$(OWN)/boundary:
	mkdir -p $@

boundary_session = SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIB_FILES="$(LIBS_$(2))" \
  FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_LANE_NETLIST=$(LANE_NETLIST) \
  FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(SPEF_$(2)).spef FLAT_LANE_SPEF=$(LANE_SIGNOFF)/parasitics/$(SPEF_$(2)).spef \
  BOUNDARY_OUT=$(3) $(4) sta -no_init -threads 1 -exit scripts/boundary_paths.tcl

# $(1) table, $(2) the sessions' prefix of one mode and corner, $(3) the corner
boundary_table = tclsh scripts/boundary_table.tcl $(1) $(3) $(2).view.setup.paths $(2).flat.setup.paths \
  $(2).view.setup.corrected.paths $(2).view.hold.paths $(2).flat.hold.paths $(2).view.hold.corrected.paths

$(OWN)/boundary/%.flat.log: FORCE | $(OWN)/boundary
	rm -f $(OWN)/boundary/$*.flat.*.paths
	$(call boundary_session,$(basename $*),$(subst .,,$(suffix $*)),$(OWN)/boundary/$*.flat) > $@ 2>&1; \
	  echo "exit $$?" >> $@

$(OWN)/boundary/%.view.log: $(OWN)/boundary/%.flat.log
	rm -f $(OWN)/boundary/$*.view.*.paths $(OWN)/boundary/$*.view.correction.tcl
	$(call boundary_session,$(basename $*),$(subst .,,$(suffix $*)),$(OWN)/boundary/$*.view,\
	  FLAT_LANE_VIEW=$(LANE_VIEW_$(subst .,,$(suffix $*))) BOUNDARY_FLAT=$(OWN)/boundary/$*.flat) > $@ 2>&1; \
	  echo "exit $$?" >> $@

own-boundary: $(BOUNDARY_VIEW_LOGS:.view.log=.flat.log) $(BOUNDARY_VIEW_LOGS)
	status=0; \
	for log in $^; do \
	  tail -n 1 $$log | grep -qx 'exit 0' || { echo "$$log: session failed"; status=1; }; \
	done; \
	$(foreach mode,$(BOUNDARY_MODES),$(foreach corner,$(BOUNDARY_CORNERS),\
	  $(call boundary_table,$(OWN)/boundary/$(mode).$(corner).table,$(OWN)/boundary/$(mode).$(corner),$(corner)) \
	  || status=1;)) \
	exit $$status

# The functional fast table with a fast view whose res_data pins lost their arcs must fail on that group alone.
# It takes the flat paths of the good run.
own-boundary-case: own-boundary | $(OWN)/cases
	tclsh tests/cases/boundary_bad.tcl $(LANE_VIEW_fast) $(OWN)/cases/boundary_bad.lib res_data
	$(call boundary_session,func,fast,$(OWN)/cases/boundary_bad.fast.view,FLAT_LANE_VIEW=$(OWN)/cases/boundary_bad.lib \
	  BOUNDARY_FLAT=$(OWN)/boundary/func.fast.flat) > $(OWN)/cases/boundary_bad.fast.view.log 2>&1
	! tclsh scripts/boundary_table.tcl $(OWN)/cases/boundary_bad.table fast \
	  $(OWN)/cases/boundary_bad.fast.view.setup.paths $(OWN)/boundary/func.fast.flat.setup.paths \
	  $(OWN)/cases/boundary_bad.fast.view.setup.corrected.paths $(OWN)/cases/boundary_bad.fast.view.hold.paths \
	  $(OWN)/boundary/func.fast.flat.hold.paths $(OWN)/cases/boundary_bad.fast.view.hold.corrected.paths \
	  > $(OWN)/cases/boundary_bad.log
	grep -x 'BOUNDARY FAIL .* untimed=res_data/hold/view,res_data/setup/view' $(OWN)/cases/boundary_bad.log

# SKEW
# The lane alone against 80 ps, and all registers of both levels, flat, against 100 ps
SKEW_LOGS = $(OWN)/skew/lane.slow.log $(OWN)/skew/lane.fast.log $(OWN)/skew/flat.slow.log $(OWN)/skew/flat.fast.log

lane_skew = SKEW_DB=$(1) FLAT_CORNER=$(2) FLAT_LIB_FILES="$(LIBS_$(2))" \
  $(if $(SKEW_ESTIMATE),,SKEW_SPEF=$(LANE_SIGNOFF)/parasitics/$(SPEF_$(2)).spef) $(OPENROAD_SESSION) scripts/skew.tcl

$(OWN)/skew/lane.%.log: FORCE | $(OWN)/skew
	$(call lane_skew,$(LANE_FINAL_ODB),$*) > $@ 2>&1; echo "exit $$?" >> $@

$(OWN)/skew/flat.%.log: FORCE | $(OWN)/skew
	$(call flat_session,func,$*,$(TOP_NETLIST),skew) > $@ 2>&1; echo "exit $$?" >> $@

own-skew: $(SKEW_LOGS)
	grep -h '^SKEW' $^ || true
	test $$(grep -l '^SKEW PASS' $^ | wc -l) -eq $(words $^)

# A leaf buffer of the lane's tree turned into the weakest hold buffer must fail the lane's skew, with the
# latest arrival behind that buffer.
own-skew-case: | $(OWN)/cases
	GOOD_DB=$(LANE_FINAL_ODB) BAD_DB=$(OWN)/cases/skew_bad.odb $(OPENROAD_SESSION) tests/cases/skew_bad.tcl
	! $(call lane_skew,$(OWN)/cases/skew_bad.odb,slow) > $(OWN)/cases/skew_bad.log 2>&1
	grep '^SKEW FAIL scope=lane' $(OWN)/cases/skew_bad.log
	grep -qxF "$$(sed -n 's/^SKEW .* max_at=\([^ ]*\) .*/\1/p' $(OWN)/cases/skew_bad.log)" $(OWN)/cases/skew_bad.odb.sinks

# UTILIZATION
own-utilization:
	UTILIZATION_DB=$(LANE_FINAL_ODB) $(OPENROAD_SESSION) scripts/utilization.tcl

# A lane whose cells grew or shrank by a tenth of the core must fail.
own-utilization-case: | $(OWN)/cases
	for side in high low; do \
	  BAD_SIDE=$$side GOOD_DB=$(LANE_FINAL_ODB) BAD_DB=$(OWN)/cases/utilization_$$side.odb \
	    $(OPENROAD_SESSION) tests/cases/utilization_bad.tcl || exit 1; \
	  ! UTILIZATION_DB=$(OWN)/cases/utilization_$$side.odb $(OPENROAD_SESSION) scripts/utilization.tcl \
	    > $(OWN)/cases/utilization_$$side.log || exit 1; \
	  grep '^UTILIZATION FAIL' $(OWN)/cases/utilization_$$side.log || exit 1; \
	done

# SLVT SHARE
# Both levels are judged, even when the first fails.
own-slvt-share:
	SLVT_DB=$(LANE_FINAL_ODB) $(OPENROAD_SESSION) scripts/slvt_share.tcl; lane=$$?; \
	  SLVT_DB=$(TOP_FINAL_ODB) $(OPENROAD_SESSION) scripts/slvt_share.tcl && test $$lane -eq 0

# A lane with its two-input gates swapped to SLVT must fail.
own-slvt-share-case: | $(OWN)/cases
	GOOD_DB=$(LANE_FINAL_ODB) BAD_DB=$(OWN)/cases/slvt_share_bad.odb $(OPENROAD_SESSION) tests/cases/slvt_share_bad.tcl
	! SLVT_DB=$(OWN)/cases/slvt_share_bad.odb $(OPENROAD_SESSION) scripts/slvt_share.tcl > $(OWN)/cases/slvt_share_bad.log
	grep '^SLVT_SHARE FAIL' $(OWN)/cases/slvt_share_bad.log

# CLOCK-BUFFER DENSITY
own-clock-buffer-density:
	DENSITY_DB=$(LANE_FINAL_ODB) $(OPENROAD_SESSION) scripts/clock_buffer_density.tcl; lane=$$?; \
	  DENSITY_DB=$(TOP_FINAL_ODB) $(OPENROAD_SESSION) scripts/clock_buffer_density.tcl && test $$lane -eq 0

# The good lane may fail too, so the bad one must fail on the corner where its buffers were piled.
own-clock-buffer-density-case: | $(OWN)/cases
	GOOD_DB=$(LANE_FINAL_ODB) BAD_DB=$(OWN)/cases/clock_buffer_density_bad.odb $(OPENROAD_SESSION) \
	  tests/cases/clock_buffer_density_bad.tcl
	! DENSITY_DB=$(OWN)/cases/clock_buffer_density_bad.odb $(OPENROAD_SESSION) scripts/clock_buffer_density.tcl \
	  > $(OWN)/cases/clock_buffer_density_bad.log
	grep '^CLOCK_BUFFER_DENSITY FAIL .* window_at_um=(0.5,0.3) window_cells=4[0-9] ' \
	  $(OWN)/cases/clock_buffer_density_bad.log

# IR ACROSS BOTH LEVELS
# The top's term is the spread run's drop while sign-off's own stays a fault of the command.
own-ir-sum: own-ir-spread
	scripts/ir_sum.py --lane $(LANE_SIGNOFF)/report.json --top-spread $(OWN)/ir_spread

# The top's report, and the spread run's log, with the VSS drop raised to 2.4% must fail on VSS.
own-ir-sum-case: own-ir-spread | $(OWN)/cases
	tests/cases/ir_sum_bad.py $(TOP_SIGNOFF)/report.json $(OWN)/cases/ir_sum_bad.json
	! scripts/ir_sum.py --lane $(LANE_SIGNOFF)/report.json --top $(OWN)/cases/ir_sum_bad.json \
	  > $(OWN)/cases/ir_sum_bad.log
	grep '^IR_SUM FAIL top_source=sign-off .* VSS: .* top_pct=2.400 ' $(OWN)/cases/ir_sum_bad.log
	mkdir -p $(OWN)/cases/ir_spread_raised
	cp $(OWN)/ir_spread/VDD.log $(OWN)/cases/ir_spread_raised/
	sed -E 's/ drop_pct=[0-9.]+ / drop_pct=2.400 /' $(OWN)/ir_spread/VSS.log > $(OWN)/cases/ir_spread_raised/VSS.log
	! scripts/ir_sum.py --lane $(LANE_SIGNOFF)/report.json --top-spread $(OWN)/cases/ir_spread_raised \
	  > $(OWN)/cases/ir_sum_spread_bad.log
	grep '^IR_SUM FAIL top_source=spread .* VSS: .* top_pct=2.400 ' $(OWN)/cases/ir_sum_spread_bad.log

# TOP IR WITH SPREAD LANES
# Sign-off's drop analysis draws each lane's power at the middle of each of its supply straps, so the top's
# worst drop sits at the lane centres. This run spreads each lane's power over its straps by the lane's own
# power map, scaled to the lane's whole power, on the top's layout and bumps as sign-off read them.
TOP_LIMIT_PCT = 1.6
LANE_MW = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(LANE_SIGNOFF)/report.json)

$(OWN)/ir_spread:
	mkdir -p $@

$(OWN)/ir_spread/lane_power.map: FORCE | $(OWN)/ir_spread
	MAP_DB=$(LANE_SIGNOFF)/layout/final.odb MAP_POWER=$(LANE_SIGNOFF)/power/instances.tsv MAP_TILE=5.4 MAP_OUT=$@ \
	  $(OPENROAD_SESSION) scripts/lane_power_map.tcl > $@.log

SPREAD_DB ?= $(TOP_SIGNOFF)/layout/final.odb
ir_spread = SPREAD_DB=$(SPREAD_DB) SPREAD_NET=$(1) SPREAD_PROJECT=$(CURDIR) SPREAD_VOLTS=0.7 \
  SPREAD_POWER=$(TOP_SIGNOFF)/power/instances.tsv SPREAD_MAP=$(OWN)/ir_spread/lane_power.map SPREAD_LANE_MW=$(2) \
  SPREAD_CONFIG=signoff/syenite_fp.toml SPREAD_OUT=$(3).voltage.csv SPREAD_LIMIT_PCT=$(TOP_LIMIT_PCT) \
  openroad -no_init -threads 4 -exit scripts/ir_spread.tcl > $(3).log 2>&1

own-ir-spread: $(OWN)/ir_spread/lane_power.map
	$(call ir_spread,VDD,$(LANE_MW),$(OWN)/ir_spread/VDD); vdd=$$?; \
	  $(call ir_spread,VSS,$(LANE_MW),$(OWN)/ir_spread/VSS); vss=$$?; \
	  grep -h '^IR_SPREAD' $(OWN)/ir_spread/VDD.log $(OWN)/ir_spread/VSS.log; test $$vdd -eq 0 -a $$vss -eq 0

# The same run on the top's grid without its hot-spot fix (make top-grid-before), for the table that compares
# both. It reports the figures, whatever they are, and fails only where a run leaves no figure.
own-ir-spread-before: SPREAD_DB = build/flow/syenite_fp_grid_before.odb
own-ir-spread-before: $(OWN)/ir_spread/lane_power.map
	mkdir -p $(OWN)/ir_spread_before
	for net in VDD VSS; do \
	  $(call ir_spread,$$net,$(LANE_MW),$(OWN)/ir_spread_before/$$net); \
	  grep '^IR_SPREAD ' $(OWN)/ir_spread_before/$$net.log || exit 1; \
	done

# Lanes at four times their power must fail, with the worst drop on a lane's strap.
own-ir-spread-case: $(OWN)/ir_spread/lane_power.map | $(OWN)/cases
	! $(call ir_spread,VDD,$$(python3 -c "print(4 * $(LANE_MW))"),$(OWN)/cases/ir_spread_bad)
	grep '^IR_SPREAD FAIL net=VDD .* at=ir_sink_' $(OWN)/cases/ir_spread_bad.log

# SCAN SHIFT
own-scan-shift:
	SCAN_LANE_NETLIST=$(LANE_NETLIST) scripts/scan_shift.sh fp_lane $(OWN)/scan_shift/fp_lane; lane=$$?; \
	  SCAN_LANE_NETLIST=$(LANE_NETLIST) SCAN_TOP_NETLIST=$(TOP_NETLIST) scripts/scan_shift.sh syenite_fp \
	  $(OWN)/scan_shift/syenite_fp && test $$lane -eq 0

# A lane whose first scan flop takes its SI from a constant must show one broken chain.
own-scan-shift-case: | $(OWN)/cases
	tests/cases/scan_shift_bad.sh $(LANE_NETLIST) $(OWN)/cases/scan_shift_bad.v
	! SCAN_LANE_NETLIST=$(OWN)/cases/scan_shift_bad.v scripts/scan_shift.sh fp_lane $(OWN)/cases/scan_shift_bad \
	  > $(OWN)/cases/scan_shift_bad.log
	grep '^SCAN_SHIFT FAIL level=fp_lane chains=4 broken_chains=1 ' $(OWN)/cases/scan_shift_bad.log

# SCAN CHAIN DOMAINS
# The flow checks the top's chains right after stitching. This target runs the same check on any top
# database, the final one unless SCAN_DOMAINS_DB names another.
SCAN_DOMAINS_DB ?= $(TOP_FINAL_ODB)

own-scan-domains:
	SCAN_DB=$(SCAN_DOMAINS_DB) $(OPENROAD_SESSION) flow/scripts/scan_domains.tcl

# A placed top with one clk flop moved to the head of the pclk chain must fail on that chain, and one whose
# last two chains traded ports must fail on the port of the pclk chain.
SCAN_DOMAINS_GOOD_DB ?= $(TOP_RESULTS)/3_3_place_gp.odb

own-scan-domains-case: | $(OWN)/cases
	GOOD_DB=$(SCAN_DOMAINS_GOOD_DB) BAD_DB=$(OWN)/cases/scan_domain_mixed.odb $(OPENROAD_SESSION) \
	  tests/cases/scan_domain_mixed.tcl
	! SCAN_DB=$(OWN)/cases/scan_domain_mixed.odb $(OPENROAD_SESSION) flow/scripts/scan_domains.tcl \
	  > $(OWN)/cases/scan_domain_mixed.log
	grep 'FLW-0936\] Chain 37 mixes clock domains (1 on u_clk_mux/[^,]*, 54 on u_pclk_mux/' \
	  $(OWN)/cases/scan_domain_mixed.log
	GOOD_DB=$(SCAN_DOMAINS_GOOD_DB) BAD_DB=$(OWN)/cases/scan_domain_port.odb $(OPENROAD_SESSION) \
	  tests/cases/scan_domain_port.tcl
	! SCAN_DB=$(OWN)/cases/scan_domain_port.odb $(OPENROAD_SESSION) flow/scripts/scan_domains.tcl \
	  > $(OWN)/cases/scan_domain_port.log
	grep 'FLW-0937\] Chain 36 is clocked from u_pclk_mux/' $(OWN)/cases/scan_domain_port.log

.PHONY: FORCE
FORCE:
