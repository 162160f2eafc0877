foreach library $::env(VIEW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# Sign-off writes its parasitics with | between levels, so that a net name holding a slash is read whole. The
# divider is set from the file while it is read.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VIEW_SPEF)] 1]
read_spef $::env(VIEW_SPEF)
sta::set_path_divider /

# Sign-off reads the constraints of each mode on the routed layout, where every port delay counts from the
# register nearest the tree's mean arrival. The written copy names that register as its reference pin.
# The top's constraints end early in the test modes with a return, which read_sdc refuses, so the file is
# sourced, as sign-off does.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_SDC)
