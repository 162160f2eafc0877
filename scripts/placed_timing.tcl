foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(TIMING_DB)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# SUMMARY
puts "MODE $::env(SIGNOFF_MODE)"
report_wns -digits 1
report_tns -digits 1

# WORST PATHS
# One path for each group of start and end, so that every distinct long path shows once.
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout cap slew} -format full_clock_expanded -digits 1
