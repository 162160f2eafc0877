source [file join [file dirname [info script]] flat_load.tcl]

# CLOCKED REGISTERS
# A register that no rising clock edge reaches has no timed paths, so each one is counted.
proc rising_clock {pin} {
  set found 0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    if {[regexp {\^ \(clock prop} [[$paths next] tag]]} {
      set found 1
    }
  }
  $paths finish
  return $found
}

worst_slack -max
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![rising_clock $pin]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  puts "[llength $unclocked] registers see no rising clock edge, for example [lindex $unclocked 0]"
}

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} -digits 1

# SLACK
# Setup and hold are judged at both corners, each against zero.
proc slack {side} {
  set worst [worst_slack -$side]
  if {$worst > 1e20} {
    error "no $side path is timed in mode $::mode"
  }
  return [list $worst [total_negative_slack -$side]]
}

if {$corner ni {slow fast}} {
  error "FLAT_CORNER is $corner, not slow or fast"
}
lassign [slack max] setup_wns setup_tns
lassign [slack min] hold_wns hold_tns

set verdict [expr {$setup_wns >= 0 && $hold_wns >= 0 && [llength $unclocked] == 0 ? "PASS" : "FAIL"}]
set note [expr {$ideal_wires ? " ideal_wires" : ""}]
puts [format "FLAT_TIMING %s mode=%s corner=%s setup_wns_ps=%.1f setup_tns_ps=%.1f hold_wns_ps=%.1f hold_tns_ps=%.1f\
  unclocked_registers=%d%s" $verdict $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns [llength $unclocked] $note]
if {$verdict ne "PASS"} {
  exit 1
}
