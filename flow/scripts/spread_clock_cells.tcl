# CLOCK CELL SPREAD
# The specification allows no 20 x 20 um window over three times the level's mean area of clock cells. The
# tree builder puts every subtree's upper levels where its registers are densest, and subtrees of different
# gates meet there. Clock buffers in a window over the given multiple of the mean move to the nearest place,
# at most radius um away, where no window then exceeds it, leaves first and largest first, and no closer than
# clearance um to a macro. With order stretch they go instead where they add the least clock delay. Clock
# cells are counted as the project's density check counts them: every cell that drives a net reaching a
# clock pin, through buffers, inverters and gates.

proc clock_cell_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_cells {} {
  set block [ord::get_db_block]
  set pending {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK" || ([$master getType] eq "BLOCK" && [$mterm getName] eq "clk")} {
        if {[$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  set cells [dict create]
  set visited [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set source [clock_cell_driver $net]
    if {$source eq ""} {
      continue
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    dict set cells [$inst getName] $inst
    if {[regexp {^ICG} $master]} {
      set input [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input [[$inst findITerm A] getNet]
    } else {
      continue
    }
    if {$input ne "NULL"} {
      lappend pending $input
    }
  }
  return [dict values $cells]
}

# A leaf drives registers, gates and macros only. Moving it lengthens the wires to its own sinks alone, while
# moving a buffer higher in a tree lengthens the wires to all its branches: in a trial that added 30 ps to one
# branch of the lane's free tree. Leaves go first.
proc clock_leaf {inst} {
  set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc spread_bin {x y} {
  return [list [expr {int(floor(($x - $::spread_left) / 5.0))}] [expr {int(floor(($y - $::spread_bottom) / 5.0))}]]
}

# The largest window sum among the windows that hold bin (i, j)
proc spread_worst_around {i j} {
  set worst 0.0
  for {set wi [expr {$i - 3}]} {$wi <= $i} {incr wi} {
    for {set wj [expr {$j - 3}]} {$wj <= $j} {incr wj} {
      if {$wi < 0 || $wj < 0 || $wi + 3 >= $::spread_columns || $wj + 3 >= $::spread_rows} {
        continue
      }
      set sum 0.0
      for {set a $wi} {$a < $wi + 4} {incr a} {
        for {set b $wj} {$b < $wj + 4} {incr b} {
          set sum [expr {$sum + $::spread_area($a,$b)}]
        }
      }
      set worst [expr {max($worst, $sum)}]
    }
  }
  return $worst
}

# Input capacitance of a cell's pin from its Liberty view, in the library's unit
proc spread_pin_load {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::spread_pin_loads($key)]} {
    set pins [get_lib_pins -quiet */$key]
    set ::spread_pin_loads($key) [expr {[llength $pins] > 0 ? [get_property [lindex $pins 0] capacitance] : 0.0}]
  }
  return $::spread_pin_loads($key)
}

# What moving a clock cell from (x, y) to (new_x, new_y) costs in clock delay, taken as the added wire to
# each pin times that pin's load: the path from its driver to its input, and the path from it to each of its
# loads. A buffer that drives other buffers pays for each of them, so it stays by its branches unless no leaf
# can leave the window.
proc spread_stretch {inst x y new_x new_y} {
  set microns [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set gate [string match ICG* [[$inst getMaster] getName]]
  set input_pin [$inst findITerm [expr {$gate ? "CLK" : "A"}]]
  set input [$input_pin getNet]
  set output [[$inst findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]
  set stretch 0.0
  if {$input ne "NULL"} {
    set source [clock_cell_driver $input]
    if {$source ne ""} {
      set box [[$source getInst] getBBox]
      set source_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
      set source_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
      set added [expr {abs($new_x - $source_x) + abs($new_y - $source_y) - abs($x - $source_x) - abs($y - $source_y)}]
      set stretch [expr {$added * [spread_pin_load $input_pin]}]
    }
  }
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set load_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
      set load_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
      set added [expr {abs($new_x - $load_x) + abs($new_y - $load_y) - abs($x - $load_x) - abs($y - $load_y)}]
      set stretch [expr {$stretch + $added * [spread_pin_load $iterm]}]
    }
  }
  return $stretch
}

# Clock gates move only when gate_radius is given, and no further than that, since each drives its registers
# directly.
proc spread_clock_cells {multiple radius clearance {gate_radius 0.0} {order distance}} {
  set block [ord::get_db_block]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set ::spread_left [expr {[$core xMin] / $microns}]
  set ::spread_bottom [expr {[$core yMin] / $microns}]
  set ::spread_columns [expr {int(floor([$core dx] / $microns / 5.0))}]
  set ::spread_rows [expr {int(floor([$core dy] / $microns / 5.0))}]

  set placeable 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set placeable [expr {$placeable + [$box dx] * double([$box dy]) / $microns / $microns}]
  }
  set keep [expr {int($clearance * $microns)}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend blocked [$inst getBBox]
    }
  }

  array unset ::spread_area
  for {set i 0} {$i < $::spread_columns} {incr i} {
    for {set j 0} {$j < $::spread_rows} {incr j} {
      set ::spread_area($i,$j) 0.0
    }
  }
  set cells [clock_cells]
  set total 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $microns / $microns}]
    set total [expr {$total + $area}]
    set box [$inst getBBox]
    lassign [spread_bin [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]] i j
    if {[info exists ::spread_area($i,$j)]} {
      set ::spread_area($i,$j) [expr {$::spread_area($i,$j) + $area}]
    }
  }
  set limit [expr {$multiple * $total / $placeable * 400.0}]

  set moved 0
  set stuck [dict create]
  while {$moved < 500} {
    set worst 0.0
    set worst_bin {}
    for {set i 0} {$i + 3 < $::spread_columns} {incr i} {
      for {set j 0} {$j + 3 < $::spread_rows} {incr j} {
        set sum 0.0
        for {set a $i} {$a < $i + 4} {incr a} {
          for {set b $j} {$b < $j + 4} {incr b} {
            set sum [expr {$sum + $::spread_area($a,$b)}]
          }
        }
        if {$sum > $worst && ![dict exists $stuck "$i,$j"]} {
          set worst $sum
          set worst_bin [list $i $j]
        }
      }
    }
    if {$worst <= $limit} {
      break
    }
    lassign $worst_bin wi wj

    set candidates {}
    foreach inst $cells {
      if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
      }
      set gate [string match ICG* [[$inst getMaster] getName]]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && !($gate && $gate_radius > 0.0)} {
        continue
      }
      set box [$inst getBBox]
      lassign [spread_bin [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]] i j
      if {$i >= $wi && $i < $wi + 4 && $j >= $wj && $j < $wj + 4} {
        lappend candidates [list [expr {[clock_leaf $inst] * 1000000 + [[$inst getMaster] getWidth]}] $inst $i $j \
          [expr {$gate ? $gate_radius : $radius}]]
      }
    }

    # MOVES
    # With order "distance" each candidate, leaves and large cells first, takes the nearest place that fits.
    # With order "stretch" every candidate's places are ranked together by the clock wire that the move
    # adds, so that a buffer is not carried away from the leaves or registers that it drives.
    set moves {}
    set rank 0
    foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
      lassign $candidate width inst i j reach
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
      for {set distance 2.5} {$distance <= $reach} {set distance [expr {$distance + 2.5}]} {
        for {set step 0} {$step < 16} {incr step} {
          set angle [expr {$step * 3.14159265 / 8.0}]
          set new_x [expr {$x + $distance * cos($angle)}]
          set new_y [expr {$y + $distance * sin($angle)}]
          lassign [spread_bin $new_x $new_y] new_i new_j
          if {![info exists ::spread_area($new_i,$new_j)] || ($new_i >= $wi && $new_i < $wi + 4 && $new_j >= $wj && $new_j < $wj + 4)} {
            continue
          }
          set inside 0
          set dbu_x [expr {int($new_x * $microns)}]
          set dbu_y [expr {int($new_y * $microns)}]
          foreach macro $blocked {
            if {$dbu_x > [$macro xMin] - $keep && $dbu_x < [$macro xMax] + $keep && $dbu_y > [$macro yMin] - $keep && $dbu_y < [$macro yMax] + $keep} {
              set inside 1
            }
          }
          if {$inside} {
            continue
          }
          set cost [expr {$order eq "stretch" ? [spread_stretch $inst $x $y $new_x $new_y] : $rank}]
          lappend moves [list $cost $inst $i $j $new_x $new_y $new_i $new_j]
          incr rank
        }
      }
    }

    set done 0
    foreach move [lsort -real -increasing -index 0 $moves] {
      lassign $move cost inst i j new_x new_y new_i new_j
      set master [$inst getMaster]
      set area [expr {[$master getWidth] * [$master getHeight] / $microns / $microns}]
      set ::spread_area($i,$j) [expr {$::spread_area($i,$j) - $area}]
      set ::spread_area($new_i,$new_j) [expr {$::spread_area($new_i,$new_j) + $area}]
      if {[spread_worst_around $new_i $new_j] > $limit} {
        set ::spread_area($new_i,$new_j) [expr {$::spread_area($new_i,$new_j) - $area}]
        set ::spread_area($i,$j) [expr {$::spread_area($i,$j) + $area}]
        continue
      }
      $inst setLocation [expr {int(($new_x - [$master getWidth] / $microns / 2.0) * $microns)}] \
        [expr {int(($new_y - [$master getHeight] / $microns / 2.0) * $microns)}]
      incr moved
      set done 1
      break
    }
    if {!$done} {
      dict set stuck "$wi,$wj" 1
    }
  }
  utl::info FLW 990 [format "Clock cells: %d moved, worst window %.2f um2 against %.2f um2 (%.1f times the mean), %d windows left over." \
    $moved $worst $limit $multiple [dict size $stuck]]
}
