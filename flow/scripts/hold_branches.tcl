# Hold repair on the branch of a hold path that has setup slack to spare. An input port's hold path often
# shares its last gates with a setup-critical port's path, and repair_timing, which buffers near the endpoint,
# then gives up. Here each violating path is walked back from its endpoint to the first input pin whose setup
# slack covers a delay cell, and one delay cell goes in front of that pin only.
#
# cells is a list of {cell hold_delay setup_guard}, smallest first: hold_delay is the cell's usual delay at
# the fast corner, and setup_guard its slow-corner delay with some margin. A path gets the smallest cell whose
# hold delay covers its miss below the margin, or, where the setup slack covers no such cell, the largest that
# it covers, and the next round times the rest. Build 1.2's placed top with register groups by module showed
# why: choosing the largest cell that the setup slack covered put an HB4xp67 on each of 303 endpoints, most
# of which missed by under 20 ps, and where a weak driver's slew slowed the cell to 138 ps at SS against its
# 90 ps guard, the merge paths lost 40 ps of setup (+6.3 ps before the repair, -33.2 ps after).
# Delay cells of the ECOs, with the median fast-corner delay and slow-corner delay of each on build 1.2's
# placed top with register groups by module (BUFx2 10.8 and 26.5 ps, HB1xp67 11.4 and 27.5, HB2xp67 17.6
# and 41.5, HB3xp67 25.2 and 59.5, HB4xp67 34.2 and 81.4): the guards are the slow delays with margin.
set ::eco_delay_cells {{BUFx2_ASAP7_75t_L 10 35} {HB1xp67_ASAP7_75t_L 11 45} {HB2xp67_ASAP7_75t_L 17 60}
  {HB3xp67_ASAP7_75t_L 25 75} {HB4xp67_ASAP7_75t_L 34 90}}

proc choose_delay_cell {cells need spare} {
  set chosen ""
  foreach entry $cells {
    lassign $entry cell delay guard
    if {$spare < $guard} {
      break
    }
    set chosen $cell
    if {$delay >= $need} {
      break
    }
  }
  return $chosen
}

proc repair_hold_branches {cells hold_margin rounds update} {
  set smallest_guard [lindex $cells 0 2]
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                        -slack_max $hold_margin] {
      set pins {}
      foreach point [get_property $path_end points] {
        lappend pins [get_property $point pin]
      }
      lappend paths [list [expr {$hold_margin - [get_property $path_end slack]}] [lrange $pins 1 end]]
    }

    # Each path takes the input pin with the most setup slack, the nearer its endpoint on a tie, so that its
    # cell goes on the branch that the setup-critical paths share least: on the placed top of the channel
    # straps, a cell at a merge skid register's D pin, which the grant path shares, cost 134 ps at SS, where
    # the lane output's own branch had slack to spare. A pin that several paths take gets the largest need.
    set chosen [dict create]
    foreach path $paths {
      lassign $path need pins
      set best ""
      set best_slack $smallest_guard
      foreach pin [lreverse $pins] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack eq "INF"} {
          set setup_slack 1e30
        }
        if {$setup_slack > $best_slack} {
          set best $pin
          set best_slack $setup_slack
        }
      }
      if {$best eq ""} {
        continue
      }
      set name [get_full_name $best]
      if {[dict exists $chosen $name]} {
        set need [expr {max($need, [lindex [dict get $chosen $name] 1])}]
      }
      dict set chosen $name [list $best $need $best_slack]
    }
    utl::info FLW 978 "Hold round $round: [llength $paths] endpoints under [format %.1f $hold_margin] ps,\
      [dict size $chosen] delay cells placed."
    if {[dict size $chosen] == 0} {
      break
    }

    dict for {name choice} $chosen {
      lassign $choice pin need setup_slack
      set cell [choose_delay_cell $cells $need $setup_slack]
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin -buffer_name hold_branch
    }
    eval $update
  }
}

# Setup relief after hold repair: a delay cell whose output misses setup steps down to the next smaller cell
# of the list, as long as hold through it keeps hold_floor. A guard is a typical delay, and a cell behind a
# weak driver can take half as much again.
proc relieve_hold_branches {cells pattern hold_floor} {
  set names [lmap entry $cells {lindex $entry 0}]
  set steps 0
  set kept 0
  foreach inst [get_cells $pattern] {
    set output [get_pins [get_full_name $inst]/Y]
    while {[get_property $output slack_max] < 0} {
      set index [lsearch $names [get_property $inst ref_name]]
      if {$index <= 0} {
        incr kept
        break
      }
      set master [get_property $inst ref_name]
      replace_cell $inst [lindex [get_lib_cells [lindex $names [expr {$index - 1}]]] 0]
      if {[get_property $output slack_min] < $hold_floor} {
        replace_cell $inst [lindex [get_lib_cells $master] 0]
        incr kept
        break
      }
      incr steps
    }
  }
  utl::info FLW 979 "Setup relief: $steps steps down to a smaller delay cell, $kept cells still on a setup miss."
}
