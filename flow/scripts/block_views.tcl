foreach library $::env(VIEW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# The views come from a routed level, so its ports count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Sign-off writes its parasitics with | between levels, so that a net name holding a slash is read whole. The
# divider is set from the file while it is read.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VIEW_SPEF)] 1]
read_spef $::env(VIEW_SPEF)
sta::set_path_divider /

# The level above adds its own source latency, so the view carries only this level's own. Each corner gets a
# session of its own, since with several corners loaded every view gets the slow clock-to-output.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_LIB)

# ABSTRACT
# The LEF is the same at every corner, so only one session of a level names it.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
