lassign $argv good bad group

# The view's pins of the group keep their direction and capacitance and lose every timing arc, as if the
# view had been written with those ports unconstrained.
set input [open $good]
set output [open $bad w]
set in_group 0
set skipping 0
set depth 0
set removed 0
while {[gets $input line] >= 0} {
  if {[regexp "^\\s*pin\\(\"$group\\\[\[0-9\]+\\\]\"\\)" $line]} {
    set in_group 1
  } elseif {[regexp {^\s*pin\(} $line]} {
    set in_group 0
  }
  if {$in_group && !$skipping && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set skipping 1
    set depth 0
    incr removed
  }
  if {$skipping} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      set skipping 0
    }
    continue
  }
  puts $output $line
}
close $input
close $output
if {$removed == 0} {
  error "no timing arc of $group found in $good"
}
puts "$removed timing arcs of $group removed"
