source $::env(FLOW_SCRIPTS)/top_lane_clock.tcl
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# The mean arrival at the top's own registers of a clock, late at the slow corner, in ps
source $::env(FLOW_SCRIPTS)/register_arrival.tcl

proc lane_arrival {lane} {
  return [get_property [get_pins $lane/clk] arrival_max_rise]
}

# LEAF SLEW
# The tree builder left some leaf nets too slow for the clock pins' slew limit: a buffer 120 um from six of
# its registers, and a delay buffer driving 171. Registers on a clock net whose slowest clock pin exceeds the
# given slew at the slow corner are split into groups by halving the longer side of their bounding box, until
# each group is small and compact, and each group gets a buffer of its own at its centre.
proc pin_location {pin} {
  return [[sta::sta_to_db_inst [$pin instance]] getLocation]
}

proc split_slow_leaves {limit fanout size} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq "fp_lane" || [string match ICG* $cell]} {
      continue
    }
    if {[get_property $pin slew_max_rise] > $limit} {
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set buffers 0
  foreach name [dict keys $nets] {
    set registers {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      if {![[lindex [get_lib_cells -of_objects [$pin instance]] 0] is_buffer]} {
        lappend registers $pin
      }
    }
    if {[llength $registers] < 2} {
      continue
    }
    foreach group [register_clusters $registers $fanout [expr {$size * $microns}] pin_location] {
      lassign $group pins x y
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $name] -load_pins $pins \
        -location [list [expr {$x / $microns}] [expr {$y / $microns}]] -buffer_name leaf_split
      incr buffers
    }
  }
  estimate_parasitics -placement
  utl::info FLW 988 "[dict size $nets] slow leaf nets split by $buffers buffers."
}


# LANE TAPS
# Each lane's clk pin gets a buffer beside it, fed from its channel's tap through a repeater every 60 um.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fp_lane"} {
    continue
  }
  set lane [$inst getName]
  lappend lanes $lane
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set ::lane_pin($lane) [list [expr {$x / double($microns) - 3.0}] [expr {$y / double($microns)}]]
  set nearest 0
  for {set channel 1} {$channel < [llength $::channel_xs]} {incr channel} {
    if {abs([lindex $::lane_pin($lane) 0] - [lindex $::channel_xs $channel]) <
        abs([lindex $::lane_pin($lane) 0] - [lindex $::channel_xs $nearest])} {
      set nearest $channel
    }
  }
  set from_x [expr {[lindex $::channel_xs $nearest] + 1.0}]
  set from_y [expr {$::spine_y - 1.0}]
  lassign $::lane_pin($lane) to_x to_y
  set steps [expr {int(ceil(hypot($to_x - $from_x, $to_y - $from_y) / 60.0))}]
  set lane_net [lindex $::taps $nearest]
  for {set step 1} {$step < $steps} {incr step} {
    set lane_net [clock_buffer ${lane}_clock_$step [expr {$from_x + ($to_x - $from_x) * $step / $steps}] \
      [expr {$from_y + ($to_y - $from_y) * $step / $steps}] $lane_net]
  }
  set lane_net [clock_buffer ${lane}_clock $to_x $to_y $lane_net]
  [$inst findITerm clk] connect $lane_net
}
detailed_placement
global_connect

# LONG BRANCHES
# The builder can hang a branch far from its loads. In release 1.0, the buffer above channel 0's northern
# leaves stood in the spine, 258 um of wire from the farthest of its six leaf buffers, and those inputs read up
# to 0.442 ns of slew at SS against the 0.32 ns limit once routed; every other tree net reached at most 153 um
# and met it. A tree buffer whose loads lie more than the reach from it gets a repeater for the loads beyond
# half the reach. The repeater stands at the corner of the L from the driver to the middle of those loads, on
# the side that no lane covers, so that each wire keeps to about one reach. Placed at their median instead, a
# repeater for two registers stood by the farther one in build 1.1, and the other read 66.3 ps of clock slew
# at TT, 93 um from it.
proc inside_block {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

proc split_long_branches {reach} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set limit [expr {$reach * $microns}]
  set repeaters 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set far {}
    set longest 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      set longest [expr {max($longest, $distance)}]
      if {$distance > $limit / 2} {
        lappend far [list $iterm $x $y]
      }
    }
    if {$longest <= $limit} {
      continue
    }
    set xs [lmap load $far {lindex $load 1}]
    set ys [lmap load $far {lindex $load 2}]
    set mx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set my [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {![inside_block $mx $dy]} {
      lassign [list $mx $dy] x y
    } elseif {![inside_block $dx $my]} {
      lassign [list $dx $my] x y
    } else {
      lassign [list [expr {($dx + $mx) / 2}] [expr {($dy + $my) / 2}]] x y
    }
    set far_insts [dict create]
    foreach load $far {
      dict set far_insts [[lindex $load 0] getInst] 1
    }
    set pins {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      if {[dict exists $far_insts [sta::sta_to_db_inst [$pin instance]]]} {
        lappend pins $pin
      }
    }
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] -buffer_name branch_repeater
    utl::info FLW 965 [format "%s reached %.1f um: %d loads take a repeater at (%.1f, %.1f) um." [$net getName] \
      [expr {double($longest) / $microns}] [llength $far] [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
    incr repeaters
  }
  detailed_placement
  return $repeaters
}
estimate_parasitics -placement
split_long_branches 150.0

estimate_parasitics -placement
split_slow_leaves 80.0 16 20.0


# TREE BALANCE
# Port budgets count from the mean arrival at the registers, and the registers on port paths must lie within
# 5% of the period of it. The tree builder balances the branches behind the queues' and the spine's clock
# gates coarsely against the free ones: from one root, the top's registers came in two groups about 250 ps
# apart at SS. Delay only adds, so every register is brought up to the latest ones. From the root down,
# each clock net gets as many buffers in front of all its loads as the latest register below it allows,
# and its branches are then judged with that delay added. Estimated wire delays change as buffers go in, so
# the pass repeats.

# The clock nets and registers that a clock net drives: clock_loads in register_arrival.tcl.

# The latest arrival at the registers below a clock net, in ps, kept in ::tree_latest by net name
proc tree_latest {net} {
  set name [get_full_name $net]
  if {[info exists ::tree_latest($name)]} {
    return $::tree_latest($name)
  }
  lassign [clock_loads $net] nets registers
  set latest -1e9
  foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival <= 0.0 || $arrival > 1e6} {
      continue
    }
    set ::pin_arrival([get_full_name $pin]) $arrival
    set latest [expr {max($latest, $arrival)}]
  }
  foreach child $nets {
    set latest [expr {max($latest, [tree_latest $child])}]
  }
  set ::tree_latest($name) $latest
  return $latest
}

# A net with no clocked register below it is left alone: in a trial such nets took 16 buffers in every pass.
proc balance_net {net added target step} {
  if {[tree_latest $net] < 0.0} {
    return
  }
  set room [expr {$target - [tree_latest $net] - $added}]
  set count [expr {min(int(floor($room / $step)), 16)}]
  lassign [clock_loads $net] nets registers
  if {$count > 0} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1 && [llength $loads] > 0} {
      # A clock gate's enable is timed at its own clock pin, so a gated branch is delayed in front of its
      # gate. Delay below the gates left the merges' gates about 500 ps ahead of their registers.
      set driver_inst [$driver instance]
      if {[string match ICG* [get_property [get_lib_cells -of_objects $driver_inst] name]]} {
        set loads [get_pins [get_full_name $driver_inst]/CLK]
      }
      lassign [[sta::sta_to_db_inst $driver_inst] getLocation] x y
      set microns [[ord::get_db_block] getDbUnitsPerMicron]
      set location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets -of_objects [lindex $loads 0]] \
          -load_pins $loads -location $location -buffer_name tree_delay
      }
      incr ::tree_buffers $count
      set added [expr {$added + $count * $step}]
    }
  }

  # Registers on this net that would still be early get delay of their own: one chain, placed among them,
  # for each number of buffers that they need.
  set groups [dict create]
  foreach pin $registers {
    if {![info exists ::pin_arrival([get_full_name $pin])]} {
      continue
    }
    set room [expr {$target - $::pin_arrival([get_full_name $pin]) - $added}]
    set pin_count [expr {min(int(floor($room / $step)), 16)}]
    if {$pin_count > 0} {
      dict lappend groups $pin_count $pin
    }
  }
  dict for {pin_count pins} $groups {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $pins] / $microns}] [expr {$y / [llength $pins] / $microns}]]
    for {set i 0} {$i < $pin_count} {incr i} {
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets -of_objects [lindex $pins 0]] \
        -load_pins $pins -location $location -buffer_name tree_delay
    }
    incr ::tree_buffers $pin_count
  }

  foreach child $nets {
    balance_net $child $added $target $step
  }
}

# The register clock pins below a group's root buffer
proc group_registers {root} {
  set found {}
  set nets [list [get_nets -of_objects [get_pins $root/Y]]]
  while {[llength $nets] > 0} {
    lassign [clock_loads [lindex $nets 0]] children registers
    set nets [concat [lrange $nets 1 end] $children]
    lappend found {*}$registers
  }
  return $found
}

proc balance_tree {root target step passes} {
  set previous_buffers inf
  for {set pass 1} {$pass <= $passes} {incr pass} {
    array unset ::tree_latest
    array unset ::pin_arrival
    set ::tree_buffers 0
    balance_net [get_nets -of_objects [get_pins $root/Y]] 0.0 $target $step
    estimate_parasitics -placement
    utl::info FLW 980 [format "Tree balance of %s, pass %d: %d buffers against %.1f ps." $root $pass $::tree_buffers $target]

    # Later passes gain little, since each buffer is worth a whole step. In a trial the second pass moved 14
    # registers with 546 buffers, and the third added over 9,000 without moving one.
    if {$::tree_buffers == 0 || $::tree_buffers >= $previous_buffers} {
      break
    }
    set previous_buffers $::tree_buffers
  }
}

# How the top's own registers spread about a clk arrival, in 20 ps bins, at the slow corner
proc report_spread {target} {
  set bins [dict create]
  set late [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_lane*/clk $name]} {
      continue
    }
    set offset [expr {[get_property $pin arrival_max_rise] - $target}]
    dict incr bins [expr {int(floor($offset / 20.0)) * 20}]
    if {$offset > 40.0} {
      regsub {\[[0-9]+\][^/]*$} [regsub {/[^/]*$} $name {}] {} group
      dict incr late $group
    }
  }
  if {[dict size $late] > 0} {
    utl::info FLW 982 "Registers over 40 ps late, by register name: [lrange [lsort -stride 2 -index 1 -integer -decreasing $late] 0 39]"
  }
  set text {}
  foreach bin [lsort -integer [dict keys $bins]] {
    lappend text "$bin:[dict get $bins $bin]"
  }
  utl::info FLW 981 [format "Registers about %.1f ps (bin start in ps:count): %s" $target [join $text " "]]
}

# The target is the latest of the lanes' register arrivals, their pin's arrival plus the latency in the
# lane's view, and of the arrivals that all but the latest hundredth of each group's registers meet.
set latency [lane_latency slow]
set target 0.0
foreach lane $lanes {
  set target [expr {max($target, [lane_arrival $lane] + $latency)}]
}
foreach root $::group_roots {
  set arrivals {}
  foreach pin [group_registers $root] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set target [expr {max($target, [lindex $arrivals [expr {int(0.99 * [llength $arrivals])}]])}]
}
utl::info FLW 978 [format "Tree target %.1f ps at SS, lane view latency %.1f ps." $target $latency]
report_spread $target

# A BUFx12f in these chains adds about 17 ps at SS, and a step of 15 ps left the registers that took the
# most buffers 60 ps late. The step errs on the long side, so that the second pass can make up what the
# first left.
foreach root $::group_roots {
  balance_tree $root $target 18.0 2
}
report_spread $target

# LANE LATENCY
# A lane's registers see its pin arrival plus its own tree. Every lane that is early gets delay buffers in
# front of its pin buffer, until it is within half a buffer of the target. A BUFx2 driving the pin itself added
# about 40 ps, with a slew over the clock pins' limit.
foreach lane $lanes {
  set pads 0
  set pin_buffer [get_cells ${lane}_clock]
  while {$target - [lane_arrival $lane] - $latency > 9.0 && $pads < 20} {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets -of_objects [get_pins [get_full_name $pin_buffer]/A]] \
      -load_pins [get_pins [get_full_name $pin_buffer]/A] -location $::lane_pin($lane) -buffer_name ${lane}_clock_delay
    estimate_parasitics -placement
    incr pads
  }
  utl::info FLW 976 [format "%s: pin at %.1f ps, registers at %.1f ps against %.1f ps, %d delay buffers." \
    $lane [lane_arrival $lane] [expr {[lane_arrival $lane] + $latency}] $target $pads]
}

# APB TREE
# In the test modes scan_clk drives both trees, and the APB registers would clock about 700 ps ahead of the
# core's, so every path between the two sides would miss hold in shift and capture. The APB tree is delayed
# at its root until its registers meet the core's mean arrival. Its 10 ns period and its port budgets, which
# count from that arrival, take the latency.
# A BUFx12f drives the APB tree, since the weak delay cell read 39 fF against its 23 fF limit there in the
# fifth top, and it goes in first: the delay cells are then measured as they will stand. Measured before the
# driver, seven cells looked enough while the last one's slew held the registers back, and the sixth top's
# APB registers clocked 271 ps ahead of the core's.
set apb_root [get_full_name [lindex [get_cells apb_clock_root*] 0]]
set apb_loads [get_pins -of_objects [get_nets -of_objects [get_pins $apb_root/Y]] -filter "direction == input"]
set apb_driver [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets -of_objects [lindex $apb_loads 0]] \
  -load_pins $apb_loads -buffer_name apb_tree_driver]
estimate_parasitics -placement
set added [delay_apb_tree $apb_driver 30.0 30 1]
utl::info FLW 979 [format "APB tree delayed by %d cells at its root: registers at %.1f ps against the core's %.1f ps." \
  $added [register_arrival pclk] [register_arrival clk]]

# CLOCK CELL SPREAD
# The delay chains stand at their roots, and the muxes, the riser and the middle tap meet at the mouth of the
# middle channel. The channels are 12 um wide, so cells may move further than in the lane.
source $::env(FLOW_SCRIPTS)/spread_clock_cells.tcl
spread_clock_cells 2.6 30.0 2.0 10.0
detailed_placement
global_connect

# TIMING REPAIR
# The clock muxes stay as built, since setup repair would clone them into the tree.
foreach inst [$block getInsts] {
  if {[string match u_clk_mux/* [$inst getName]] || [string match u_pclk_mux/* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set ::clock_tree_built 1

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Sign-off holds test_mode and mbist_mode by case analysis in every mode, and scan_en outside the test modes,
# where it is timed against scan_clk of 10 ns with 4.0 ns outside. Timed here against clk, they would bind
# setup at the top's SE pins and at the lanes' select pins, whose views ask for them about 300 ps after the
# lane's pin clock, so the flow stops timing them once the tree is built.
set_false_path -from [get_ports {test_mode scan_en mbist_mode}]

# The resets land only on their synchronizers' first stages, which sign-off treats as asynchronous crossings.
# Here the port's input delay counts from the mean register arrival while the 893 ps bound ignores latency,
# so the flow would read about -440 ps on each first stage and spend its setup repair there.
set_false_path -setup -from [get_ports {rst_n presetn}]

repair_timing_helper -setup

# Every input port gets 0 ps of hold from the mean register arrival, with 5% OCV on that arrival and none
# shared with the capturing register: about 90 ps a port bit at FF. BUFx2 gives 11 ps for 0.073 um2 and
# HB4xp67 gives 29 ps for 0.102 um2, so hold repair may use the delay cells that the platform bars.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing_helper -hold
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -include_internal_latency
report_wns
report_tns
