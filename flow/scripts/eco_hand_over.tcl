# Hand-over of a top ECO session's changes to the route step: they are placed, and the masters from before
# the session, which the route step compares against, are written beside the placed database.
source $::env(FLOW_SCRIPTS)/eco_place.tcl
set stream [open $::env(RESULTS_DIR)/6_eco_masters.txt w]
dict for {name master} $before {
  puts $stream [list $name $master]
}
close $stream
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
