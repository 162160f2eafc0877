# Detailed routing once more on the ECO's routed database, in a session of its own. After a stop, the ECO
# session routes again with the router's own copy of the design, which still holds the wires of its first
# attempt: on the third top it ended with 2,772 markers, while sign-off's routing check, reading the database
# afresh, found 1 short. A new session reads only the database, keeps every clean wire, and routes the
# places that break a rule. On a clean database it changes nothing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# An ECO route that ended with an empty violation report leaves nothing to repair. Routed again regardless,
# the lane took 20 minutes to come back to the same count.
set eco_report $::env(REPORTS_DIR)/6_eco_drc.rpt
if {[file exists $eco_report] && [file size $eco_report] == 0} {
  utl::info FLW 964 "The ECO's route ended without violations, so its wires stand."
} else {
  remove_fillers
  source $::env(FLOW_SCRIPTS)/gcell_border_pins.tcl
  unroute_gcell_border_pins
  detailed_route -output_drc $::env(REPORTS_DIR)/6_route_repair_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# SUPPLY PINS
# global_connect passes over dont_touch cells, which left the top's trunk, taps and clock muxes, built by
# script and kept from repair, with 102 supply pins on no net in the fifth top. Their flag is lifted for it.
set kept [lmap inst [[ord::get_db_block] getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $kept {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
