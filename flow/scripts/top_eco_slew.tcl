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
  # Each load as the timer's pin and as what insert_buffer takes: the pin itself, or a top-level port
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend loads [list $pin $pin]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend loads [list [sta::get_port_pin $port] $port]
    }
  }
  foreach load $loads {
    lassign $load pin object
    if {[catch {expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}} slew]} {
      continue
    }
    if {$slew > $limit} {
      lappend pins $object
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {[llength $pins] > 0} {
    lappend slow [list $net $db_net $pins $worst]
  }
}

# BUFFERS
# A wire's slew grows about with the square of its length, so a net whose slowest pin reads s gets
# ceil(sqrt(s / (0.8 limit))) - 1 buffers. They stand at even steps along the net's routed wire from its driver
# towards those pins' middle, which keeps them off the lanes; a net without a wire takes the straight line.
# The farthest goes in first, and each next one drives the one before.

# The location of a pin, a top-level port's too, in database units
proc pin_xy {pin} {
  if {![catch {sta::sta_to_db_pin $pin} iterm] && $iterm ne "NULL" && $iterm ne ""} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
  }
  set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# The points of a net's routed wire from the one nearest `from` to the one nearest `to` (each {x y}), in
# database units, or an empty list for a net without a wire. Vias join the points of two layers at one place,
# so the wire is a tree of places.
proc route_path {db_net from to} {
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set adjacent [dict create]
  set junctions [dict create]
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $odb::dbWireDecoder_PATH} {
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
              || $op == $odb::dbWireDecoder_VWIRE} {
      set value [$decoder getJunctionValue]
      set previous [expr {[dict exists $junctions $value] ? [dict get $junctions $value] : ""}]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set node [lrange [$decoder getPoint] 0 1]
      dict set junctions [$decoder getJunctionId] $node
      if {![dict exists $adjacent $node]} {
        dict set adjacent $node {}
      }
      if {$previous ne "" && $previous ne $node} {
        dict lappend adjacent $node $previous
        dict lappend adjacent $previous $node
      }
      set previous $node
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      if {$previous ne ""} {
        dict set junctions [$decoder getJunctionId] $previous
      }
    }
  }
  if {[dict size $adjacent] < 2} {
    return {}
  }
  foreach end {from to} {
    set best ""
    foreach node [dict keys $adjacent] {
      set distance [expr {abs([lindex $node 0] - [lindex [set $end] 0]) + abs([lindex $node 1] - [lindex [set $end] 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $node
        set best_distance $distance
      }
    }
    set ${end}_node $best
  }
  # Breadth-first from the driver's end, then back from the far end
  set parent [dict create $from_node ""]
  set queue [list $from_node]
  while {[llength $queue] > 0} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach next [dict get $adjacent $node] {
      if {![dict exists $parent $next]} {
        dict set parent $next $node
        lappend queue $next
      }
    }
  }
  if {![dict exists $parent $to_node]} {
    return {}
  }
  set path {}
  for {set node $to_node} {$node ne ""} {set node [dict get $parent $node]} {
    set path [linsert $path 0 $node]
  }
  return $path
}

# The point at a given length along a path of {x y} points
proc path_point {path distance} {
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lassign $a x0 y0
    lassign $b x1 y1
    set part [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $part && $part > 0} {
      set fraction [expr {double($distance) / $part}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set distance [expr {$distance - $part}]
  }
  return [lindex $path end]
}

set microns [expr {double([$block getDbUnitsPerMicron])}]
set buffers 0
set along 0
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
  set path [route_path $db_net [list $dx $dy] [list $x $y]]
  set length 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  if {$length > 0} {
    incr along
  }
  set steps [expr {min(6, int(ceil(sqrt($worst / (0.8 * $limit)))))}]
  set loads $pins
  for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
    if {$length > 0} {
      lassign [path_point $path [expr {$length * $step / $steps}]] bx by
    } else {
      set bx [expr {$dx + ($x - $dx) * $step / $steps}]
      set by [expr {$dy + ($y - $dy) * $step / $steps}]
    }
    set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $net \
      -load_pins $loads -location [list [expr {$bx / $microns}] [expr {$by / $microns}]] -buffer_name slew_split]
    set loads [get_pins [get_full_name $buffer]/A]
    incr buffers
  }
  utl::info FLW 966 [format "%s: %d pins up to %.1f ps take %d buffers along %.1f um of wire towards (%.1f, %.1f) um." \
    [get_full_name $net] [llength $pins] $worst [expr {$steps - 1}] [expr {$length / $microns}] \
    [expr {$x / $microns}] [expr {$y / $microns}]]
}
utl::info FLW 967 "[llength $slow] nets with inputs over $limit ps of slew take $buffers buffers ($along along their wires)."

# HAND-OVER
source $::env(FLOW_SCRIPTS)/eco_hand_over.tcl
