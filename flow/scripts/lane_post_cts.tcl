source $::env(FLOW_SCRIPTS)/spread_clock_cells.tcl

# BRANCH BUFFERS ON THEIR LOADS
# The builder leaves each buffer above the leaves at a branch point of its H-tree, which can lie far from the
# loads that it drives: the free tree's east branch buffer stood 47 um from the middle of its twelve leaves,
# and those leaves took the lane's latest clock. Each such buffer moves to the weighted median of its driver
# and its loads, weighted by their pin capacitance, where the wire to each pin times its load is least.
proc weighted_median {pairs} {
  set total 0.0
  foreach pair $pairs {
    set total [expr {$total + [lindex $pair 1]}]
  }
  set sum 0.0
  foreach pair [lsort -real -index 0 $pairs] {
    set sum [expr {$sum + [lindex $pair 1]}]
    if {$sum >= $total / 2.0} {
      return [lindex $pair 0]
    }
  }
}

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [clock_cells] {
  if {![regexp {^BUF} [[$inst getMaster] getName]] || [clock_leaf $inst]} {
    continue
  }
  set source [clock_cell_driver [[$inst findITerm A] getNet]]
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set box [[$iterm getInst] getBBox]
      lappend xs [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [spread_pin_load $iterm]]
      lappend ys [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}] [spread_pin_load $iterm]]
    }
  }
  if {$source ne ""} {
    set box [[$source getInst] getBBox]
    lappend xs [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [spread_pin_load [$inst findITerm A]]]
    lappend ys [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}] [spread_pin_load [$inst findITerm A]]]
  }
  set master [$inst getMaster]
  $inst setLocation [expr {int(([weighted_median $xs] - [$master getWidth] / $microns / 2.0) * $microns)}] \
    [expr {int(([weighted_median $ys] - [$master getHeight] / $microns / 2.0) * $microns)}]
}
detailed_placement

# MACRO CLOCKS
# Each macro gets a buffer at its clock pin, driven from the nearest leaf of the free register tree. A gated
# leaf would stop the macro's clock with its gate.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_regs [$inst getName]]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 951 "No leaf buffer of the register tree to drive the macros' clocks."
}

foreach macro $::macro_clock_pins {
  lassign $macro name root
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $leaf
    }
  }

  set base [string map {/ _} $name]
  set net [odb::dbNet_create $block ${base}_clk]
  $net setSigType CLOCK
  $pin connect $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${base}_clkbuf]
  $buffer setLocation [expr {$pin_x - 3000}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect [[$nearest findITerm Y] getNet]
  utl::info FLW 952 "$name clocked from [$nearest getName], [expr {$distance / 1000.0}] um away."
}

# CLOCK CELL SPREAD
# The stepper's, the interpolator's and the tile path's subtrees and the free tree's leaves meet in the west
# strip beside the clk pin, 4.3 times the mean in one window after the tree. No cell goes into a bank's pin
# channel: a leaf moved there, at a row end fed by one strap, read 1.25% static drop against 0.8%.
# Moved to the nearest free place, the stepper's root buffer went 15 um off its sixteen leaves and clocked
# each of them 20 to 72 ps later, so cells are moved where they add the least clock delay.
spread_clock_cells 2.6 15.0 5.0 0.0 stretch
detailed_placement
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/post_cts.tcl
