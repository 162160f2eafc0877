set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um, and the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_at {inst x y} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {int($x * $microns)}] [expr {int($y * $microns)}]
  $inst setPlacementStatus PLACED
}

# A clock buffer at (x, y) um on net input, driving a new net of its own
proc clock_buffer {name x y input {master BUFx24_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_at $inst $x $y
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

foreach name {clk pclk scan_clk core_clk apb_clk} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}

# CLOCK MUXES
# Each mux stands where its two inputs meet, just inside the clock ports, and drives one root buffer beside
# it. The tree builder and repair treat a mux as a clock gate: in the third top they moved the pclk mux's
# output gate 410 um from its inputs, and its input pins reached 1.36 ns of slew. The muxes are therefore
# placed here and kept from every later step.
set die [$block getDieArea]
set mux_roots [dict create]
foreach {mux ports output root} {u_clk_mux {clk scan_clk} core_clk core_clock_root u_pclk_mux {pclk scan_clk} apb_clk apb_clock_root} {
  set x 0.0
  set y 0.0
  foreach port $ports {
    lassign [port_centre $port] port_x port_y
    set x [expr {$x + $port_x / [llength $ports]}]
    set y [expr {$y + $port_y / [llength $ports]}]
  }
  set x [expr {min(max($x, [um [$die xMin]] + 2.0), [um [$die xMax]] - 2.0)}]
  set y [expr {min(max($y, [um [$die yMin]] + 2.0), [um [$die yMax]] - 2.0)}]
  foreach inst [$block getInsts] {
    if {[string match $mux/* [$inst getName]]} {
      $inst setDoNotTouch 0
      place_at $inst $x $y
    }
  }
  set loads [get_pins -of_objects [get_nets $output] -filter "direction == input"]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [get_nets $output] -load_pins $loads \
    -location [list $x [expr {$y + 3.0}]] -buffer_name $root
  foreach inst [$block getInsts] {
    if {[string match $root* [$inst getName]]} {
      dict set mux_roots $mux [[$inst findITerm Y] getNet]
    }
  }
}

# TEST MODE
# The flow holds test_mode at 0, so neither port buffering nor repair_design sees its net, which runs to
# every lane, both clock muxes and the reset bypasses. It is buffered at its pin and repaired with the case
# analysis lifted for this step alone.
set test_mode_pin [lindex [[$block findBTerm test_mode] getBPins] 0]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets test_mode] \
  -location [list 1.0 [um [[$test_mode_pin getBBox] yCenter]]] -buffer_name test_mode_buffer
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
foreach inst [$block getInsts] {
  if {[string match u_clk_mux/* [$inst getName]] || [string match u_pclk_mux/* [$inst getName]]} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
  }
}

# CLOCK GATES BY CLUSTER
# A gate at the root of a tree of its own stacks that tree on its group's: in a trial the gated registers came
# 200 to 600 ps after the group roots, against 100 to 250 ps for the free ones. Each gate's registers are
# therefore split into compact clusters before the tree, by halving the longer side of their bounding box,
# and each cluster gets a copy of the gate at its centre. The tree builder then sees the copies as sinks of
# their group.
proc iterm_location {iterm} {
  return [[$iterm getInst] getLocation]
}

# Sinks split by halving the longer side of their bounding box until each part is small and compact; each
# part comes back with the centre of its sinks, in database units. locate gives a sink's location.
proc register_clusters {sinks fanout size locate} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$locate $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $fanout && max($width, $height) <= $size} {
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    return [list [list $sinks $x $y]]
  }
  set order [lsort -indices -integer [expr {$width >= $height ? $xs : $ys}]]
  set half [expr {[llength $sinks] / 2}]
  set first {}
  set second {}
  foreach index [lrange $order 0 $half-1] {
    lappend first [lindex $sinks $index]
  }
  foreach index [lrange $order $half end] {
    lappend second [lindex $sinks $index]
  }
  return [concat [register_clusters $first $fanout $size $locate] [register_clusters $second $fanout $size $locate]]
}

set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set gates 0
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  incr gates
  $gate swapMaster $gate_master
  set clusters [register_clusters $sinks 24 [expr {15.0 * $microns}] iterm_location]
  lassign [lindex $clusters 0] members x y
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  foreach cluster [lrange $clusters 1 end] {
    lassign $cluster members x y
    set copy [odb::dbInst_create $block $gate_master [$gate getName]_$copies]
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $block [$gate getName]_${copies}_clk]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      set pin_net [[$gate findITerm $pin] getNet]
      if {$pin_net ne "NULL"} {
        [$copy findITerm $pin] connect $pin_net
      }
    }
    [$copy findITerm GCLK] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    incr copies
  }
}
utl::info FLW 985 "$gates clock gates, $copies copies added beside their register clusters."
detailed_placement

# LANES
# The lanes leave the clock net until the tree is built. The post-CTS hook feeds each from its channel's
# tap, and the tree builder would otherwise give them a macro tree of their own.
set core_root [dict get $mux_roots u_clk_mux]
set lanes {}
set columns {}
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fp_lane"} {
    continue
  }
  lappend lanes [$inst getName]
  set box [$inst getBBox]
  if {[lsearch -exact $columns [$box xMin]] < 0} {
    lappend columns [$box xMin]
  }
  if {[$box yMin] < [[$block getDieArea] yCenter]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
  set lane_right [$box xMax]
  unset_clock_latency [get_pins [$inst getName]/clk]
  [$inst findITerm clk] disconnect
}
if {[llength $lanes] != 8} {
  utl::error FLW 974 "Expected 8 lanes, found [llength $lanes]."
}

# TRUNK
# The clock ports enter the south edge at the mouth of the middle channel, so the trunk rises from the clk root
# up that channel to the spine. Each channel has a trunk buffer, whose tap buffer feeds the channel's register
# groups and the lane pins beside it. The post-CTS hook balances every group against the lanes.
set ::spine_y [um [expr {($south_top + $north_bottom) / 2.0}]]
set ::channel_xs {}
foreach column [lsort -integer $columns] {
  lappend ::channel_xs [expr {[um $column] - 6.0}]
}
lappend ::channel_xs [expr {[um $lane_right] + 6.0}]

set core_sinks {}
foreach iterm [$core_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend core_sinks $iterm
  }
}

lassign [[[$core_root getFirstOutput] getInst] getLocation] root_x root_y
set root_x [um $root_x]
set root_y [um $root_y]
set middle_channel 0
for {set channel 1} {$channel < [llength $::channel_xs]} {incr channel} {
  if {abs($root_x - [lindex $::channel_xs $channel]) < abs($root_x - [lindex $::channel_xs $middle_channel])} {
    set middle_channel $channel
  }
}
set trunk_x [expr {[lindex $::channel_xs $middle_channel] - 1.0}]

# The point at a given length along a path, a list of points in um
proc path_point {path distance} {
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set part [expr {hypot($x1 - $x0, $y1 - $y0)}]
    if {$distance <= $part + 1e-6 || $part == 0.0} {
      set fraction [expr {$part == 0.0 ? 0.0 : $distance / $part}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set distance [expr {$distance - $part}]
  }
  return [lrange $path end-1 end]
}

proc path_length {path} {
  set length 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set length [expr {$length + hypot($x1 - $x0, $y1 - $y0)}]
  }
  return $length
}

# A repeater every 70 um or less keeps the slew at each trunk input near 50 ps at SS. The repeaters stand at
# equal steps of length along the path after the first offset um, and the first one at offset.
proc trunk_leg {name path net {offset 0.0}} {
  set length [expr {[path_length $path] - $offset}]
  set steps [expr {max(1, int(ceil($length / 70.0 - 1e-6)))}]
  if {$offset > 0.0} {
    lassign [path_point $path $offset] x y
    set net [clock_buffer ${name}_start $x $y $net]
  }
  for {set step 1} {$step <= $steps} {incr step} {
    lassign [path_point $path [expr {$offset + $length * $step / $steps}]] x y
    set suffix [expr {$step == $steps ? "" : "_$step"}]
    set net [clock_buffer $name$suffix $x $y $net]
  }
  return $net
}

# LEGS
# The riser ends at a junction in the spine, and every channel's tap hangs from a leg of its own that starts
# there with a buffer of its own. All legs have the length of the longest, so every tap sees the same arrival
# at every corner: a nearer channel's leg first runs away from it and turns back, in repeaters like any
# other. Balancing by delay cells instead left the middle channel's lanes with 270 ps of BUFx2 pads at SS,
# which shrink faster than the trunk's wire towards FF and would open the skew across levels there.
set trunk_y [expr {$::spine_y - 1.0}]
set junction [trunk_leg clock_trunk_riser [list $trunk_x $root_y $trunk_x $trunk_y] $core_root]
set longest 0.0
foreach channel_x $::channel_xs {
  set longest [expr {max($longest, abs($channel_x - 1.0 - $trunk_x))}]
}
# A leg that turns back inside a step loses that step's wire, since its repeaters then stand close together:
# the legs of channels 1 and 3 come about 20 ps early at SS, and their lanes and groups take the difference
# as delay. Legs of eight shorter steps turn at a repeater, but their extra stage cost about 40 ps on every
# path, more than the difference.
# Each leg's first buffer stands this far along its leg rather than at the junction, where the riser, the
# middle channel's tap and the folded legs' returns already meet: ten BUFx24 stacked there made the top's
# densest clock window in the fourth layout.
set ::leg_start 16.0
set ::taps {}
set channel 0
foreach channel_x $::channel_xs {
  set x [expr {$channel_x - 1.0}]
  set detour [expr {($longest - abs($x - $trunk_x)) / 2.0}]
  set away [expr {$x < $trunk_x ? 1.0 : -1.0}]
  if {$channel == $middle_channel} {
    set away [expr {$channel % 2 ? 1.0 : -1.0}]
  }
  set path [list $trunk_x $trunk_y]
  if {$detour > 1.0} {
    lappend path [expr {$trunk_x + $away * $detour}] $trunk_y
  }
  lappend path $x $trunk_y
  set net [trunk_leg clock_trunk_$channel $path $junction $::leg_start]
  lappend ::taps [clock_buffer clock_tap_$channel [expr {$channel_x + 1.0}] $trunk_y $net]
  incr channel
}

# REGISTER GROUPS
# The registers on port paths form a group at each end of the spine: column 0's input stage and the ready
# sources on the west, the last merge stage on the east. They stand beside their pins and get a small tree
# of their own, so that they clock within 5% of the period of each other. Every other clk sink joins the
# group of its nearest channel.
# The registers that a set of nets reaches through logic, towards its loads (forward) or its drivers
proc port_registers {nets depth forward} {
  set found [dict create]
  while {$depth > 0 && [llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set toward [expr {$forward ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$toward || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set found $inst 1
          continue
        }
        foreach other [$inst getITerms] {
          set onward [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$onward && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
    incr depth -1
  }
  return [dict keys $found]
}

proc port_nets {pattern} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  return $nets
}

# A port register's clock sink on the root net: its own CLK pin, or the CLK pin of the gate in front of it
proc root_sink {inst root} {
  set iterm [$inst findITerm CLK]
  while {[$iterm getNet] ne $root} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set iterm [$driver findITerm CLK]
  }
  return $iterm
}

set port_registers [concat \
  [port_registers [port_nets {^(ray_valid|ray_data|tile_valid|tile_addr|tile_data)}] 12 1] \
  [port_registers [port_nets {^(res_valid|res_data|ray_ready|tile_ready)}] 12 0]]
set middle [um [[$block getDieArea] xCenter]]
set groups [dict create]
set port_sinks [dict create]
foreach inst $port_registers {
  set sink [root_sink $inst $core_root]
  if {$sink eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  set side [expr {[um $x] < $middle ? "west_ports" : "east_ports"}]
  dict set port_sinks $sink $side
}

# A module's registers go to one group, the channel nearest their mean, so that the paths inside it share
# the clock down to the group's root. Split by location, the paths across a group border saw the whole 5%
# derate on both clock paths from the trunk's riser down (build 1.2's routed top at the ECO's input: setup
# -46.6 ps from column[1].u_merge's grants, in the group of channel 2, into its output registers, in that of
# channel 3, +56.8 ps without the derates). A module spread wider than 170 um, a pipeline that crosses
# columns or the reset tree, keeps the split by location.
proc sink_module {iterm} {
  return [lindex [split [[$iterm getInst] getName] /] 0]
}
set module_xs [dict create]
foreach iterm $core_sinks {
  if {![dict exists $port_sinks $iterm]} {
    dict lappend module_xs [sink_module $iterm] [um [lindex [[$iterm getInst] getLocation] 0]]
  }
}
set module_channel [dict create]
dict for {module xs} $module_xs {
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  if {$spread > 170.0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set nearest 0
  for {set channel 1} {$channel < [llength $::channel_xs]} {incr channel} {
    if {abs($mean - [lindex $::channel_xs $channel]) < abs($mean - [lindex $::channel_xs $nearest])} {
      set nearest $channel
    }
  }
  dict set module_channel $module $nearest
}
foreach iterm $core_sinks {
  if {[dict exists $port_sinks $iterm]} {
    dict lappend groups [dict get $port_sinks $iterm] $iterm
    continue
  }
  if {[dict exists $module_channel [sink_module $iterm]]} {
    dict lappend groups channel_[dict get $module_channel [sink_module $iterm]] $iterm
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set nearest 0
  for {set channel 1} {$channel < [llength $::channel_xs]} {incr channel} {
    if {abs([um $x] - [lindex $::channel_xs $channel]) < abs([um $x] - [lindex $::channel_xs $nearest])} {
      set nearest $channel
    }
  }
  dict lappend groups channel_$nearest $iterm
}

# Each group's root buffer stands among its sinks and hangs from the nearest tap.
set ::group_roots {}
set ::tree_nets {}
dict for {group sinks} $groups {
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set x [expr {$x + [um $sink_x] / [llength $sinks]}]
    set y [expr {$y + [um $sink_y] / [llength $sinks]}]
  }
  set nearest 0
  for {set channel 1} {$channel < [llength $::taps]} {incr channel} {
    if {abs($x - [lindex $::channel_xs $channel]) < abs($x - [lindex $::channel_xs $nearest])} {
      set nearest $channel
    }
  }
  set net [clock_buffer ${group}_root $x $y [lindex $::taps $nearest]]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::group_roots ${group}_root
  lappend ::tree_nets [$net getName]
  utl::info FLW 977 [format "Register group %s: %d sinks, root at (%.1f, %.1f) um on tap %d." \
    $group [llength $sinks] $x $y $nearest]
}

# The tree builder is given the group nets and the APB root net, and nothing else, so that it leaves the
# trunk, the muxes and the gate clusters alone.
lappend ::tree_nets [[dict get $mux_roots u_pclk_mux] getName]
foreach inst [$block getInsts] {
  if {[regexp {^(clock_trunk_|clock_tap_)} [$inst getName]] || [string match *_clock_root* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement

# The group roots stay where they are: the tree builder clones the driver of a clock net whose sinks lie
# far apart unless it is fixed, and would hang the copies on the trunk.
foreach root $::group_roots {
  [$block findInst $root] setPlacementStatus FIRM
}

# The trunk's nets and the muxes' outputs are kept from the tree builder's and repair's wire buffering, which
# would cut them at the trunk buffers' and the root buffers' inputs.
foreach net [list $core_root [$block findNet core_clk] [$block findNet apb_clk]] {
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[regexp {^clock_trunk_} [$inst getName]]} {
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
