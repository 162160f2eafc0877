# Slew repair on the routed result of the top's ECO, with sign-off's extraction of it. The ECO's repair_design
# buffers a net on wires that it estimates, and it draws them straight across a lane, which the router has to
# go round through the spine or a channel. In release 1.0, repair buffers on test_mode stood 190 um apart and
# four of their inputs read up to 0.575 ns of slew at SS against the 0.32 ns limit; repair_design, run again
# on the extracted result, found no violation, since it estimates each net that it visits. The same extraction
# read up to 2.4 ns at 22 lane inputs, which the lanes' views left without a limit. Here the extracted slew
# decides: on each signal net, the input pins above ECO_SLEW_LIMIT ps at any corner get buffers on the way
# from the net's driver to them, and the legalizer moves one that falls on a lane to the nearest free row.
# Clock nets are the tree step's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers

# TIMING VIEW
source $::env(FLOW_SCRIPTS)/eco_func_view.tcl

# SLOW PINS
set limit $::env(ECO_SLEW_LIMIT)
set slow {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || $db_net eq "" || [$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins {}
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[catch {expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}} slew]} {
      continue
    }
    if {$slew > $limit} {
      lappend pins $pin
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {[llength $pins] > 0} {
    lappend slow [list $net $db_net $pins $worst]
  }
}

# BUFFERS
# A wire's slew grows about with the square of its length, so a net whose slowest pin reads s gets
# ceil(sqrt(s / (0.8 limit))) - 1 buffers, evenly spaced on the line from its driver to those pins' middle.
# The farthest goes in first, and each next one drives the one before.
proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

set microns [expr {double([$block getDbUnitsPerMicron])}]
set buffers 0
foreach entry $slow {
  lassign $entry net db_net pins worst
  set driver [$db_net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found dx dy
  } else {
    set box [[lindex [$db_net getBTerms] 0] getBBox]
    lassign [list [$box xCenter] [$box yCenter]] dx dy
  }
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_xy $pin] px py
    set x [expr {$x + $px / double([llength $pins])}]
    set y [expr {$y + $py / double([llength $pins])}]
  }
  set steps [expr {min(6, int(ceil(sqrt($worst / (0.8 * $limit)))))}]
  set loads $pins
  for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
    set location [list [expr {($dx + ($x - $dx) * $step / $steps) / $microns}] \
      [expr {($dy + ($y - $dy) * $step / $steps) / $microns}]]
    set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets -of_objects [lindex $loads 0]] \
      -load_pins $loads -location $location -buffer_name slew_split]
    set loads [get_pins [get_full_name $buffer]/A]
    incr buffers
  }
  utl::info FLW 966 [format "%s: %d pins up to %.1f ps take %d buffers towards (%.1f, %.1f) um." \
    [get_full_name $net] [llength $pins] $worst [expr {$steps - 1}] [expr {$x / $microns}] [expr {$y / $microns}]]
}
utl::info FLW 967 "[llength $slow] nets with inputs over $limit ps of slew take $buffers buffers."

# HAND-OVER
source $::env(FLOW_SCRIPTS)/eco_hand_over.tcl
