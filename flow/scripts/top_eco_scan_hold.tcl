# Hold repair of the test mode named by SIGNOFF_MODE, with that mode's sign-off constraints. In the test modes
# scan_clk drives both clock roots, so the APB side's registers see the ports' and the core's launches with
# the whole derate of both trees between them (hold -236.8 ps at SS from rst_n into u_core_flag_sync on the
# third top). Each delay cell is guarded by the functional setup slack that the session before this one
# wrote.
# The ports take 10 ps of margin on their budgets, as in top_eco.tcl.
set ::env(ECO_PORT_MARGIN_PS) 10
source $::env(FLOW_SCRIPTS)/top_eco_view.tcl

# LANE BOUNDARY
# This mode's corrections of the lane pins, as in top_eco.tcl
foreach correction $::env(ECO_BOUNDARY_CORRECTIONS) {
  source $correction
}

# FUNCTIONAL SETUP SLACK
set functional [dict create]
set stream [open $::env(RESULTS_DIR)/6_eco_setup_slack.txt]
while {[gets $stream line] >= 0} {
  dict set functional {*}$line
}
close $stream

# HOLD REPORT
# Port paths start at the ports that take the test modes' input delays, register paths at the registers and
# lanes.
proc report_scan_hold {stage} {
  set ports [get_ports {rst_n presetn apb_* ray_* tile_* scan_in* scan_en} -filter "direction == input"]
  set registers [concat [all_registers] [get_cells u_lane*]]
  foreach corner {slow fast} {
    foreach group {ports registers} from [list $ports $registers] {
      set worst [get_property [lindex [find_timing_paths -from $from -path_delay min -scenes $corner \
                                         -sort_by_slack] 0] slack]
      set missed [llength [find_timing_paths -from $from -path_delay min -scenes $corner \
                             -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
      utl::info FLW 991 "$::env(SIGNOFF_MODE) hold $stage at $corner, $group: worst [format %.1f $worst] ps,\
        $missed endpoints below 0 ps."
    }
  }
}
report_scan_hold before

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# DELAY CELLS
# As in hold_branches.tcl, each violating path is walked back from its endpoint to the first input pin whose
# setup slack covers a delay cell. The functional timing is not live in this session, so that slack is the
# smaller of this mode's own and the functional one less the guards already placed on any path through the
# pin. A cell delays every path through its pin, and the pins of its fan-in and fan-out, traced also through
# the arcs that this mode's constants block, take that pin's guards as theirs where these are larger. A path
# through a pin that took a cell in this round waits for the next round, which times the cell. A cell goes
# only where the slack covers its guard and a setup margin: on the fifth top an HB4xp67 at column 0's main
# gate enable, guarded by 90 ps against 92.8 ps of slack, cost 101.5 ps once routed (setup -8.7 ps at SS).
# Each cell is sized to its path's miss, as in hold_branches.tcl.
source $::env(FLOW_SCRIPTS)/hold_branches.tcl
set setup_margin 15
set smallest_guard [expr {[lindex $::eco_delay_cells 0 2] + $setup_margin}]
# Hold margin as in top_eco.tcl
set hold_margin 10
set guarded [dict create]
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
  HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
for {set round 1} {$round <= 12} {incr round} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $hold_margin] {
    set pins {}
    foreach point [get_property $path_end points] {
      lappend pins [get_property $point pin]
    }
    lappend paths [list [expr {$hold_margin - [get_property $path_end slack]}] [lrange $pins 1 end]]
  }

  set taken [dict create]
  set blocked 0
  foreach path $paths {
    lassign $path need pins
    set names [lmap pin $pins {get_full_name $pin}]
    set waiting 0
    foreach name $names {
      if {[dict exists $taken $name]} {
        set waiting 1
      }
    }
    if {$waiting} {
      continue
    }

    set found 0
    foreach pin [lreverse $pins] name [lreverse $names] {
      if {[get_property $pin direction] ne "input" || ![dict exists $functional $name]} {
        continue
      }
      set spent 0
      if {[dict exists $guarded $name]} {
        set spent [dict get $guarded $name]
      }
      set spare 1e30
      if {[dict get $functional $name] ne "INF"} {
        set spare [expr {[dict get $functional $name] - $spent}]
      }
      set own [get_property $pin slack_max]
      if {$own ne "INF" && $own < $spare} {
        set spare $own
      }
      if {$spare < $smallest_guard} {
        continue
      }
      set cell [choose_delay_cell $::eco_delay_cells $need [expr {$spare - $setup_margin}]]
      set guard [lindex [lsearch -inline -index 0 $::eco_delay_cells $cell] 2]

      set spent [expr {$spent + $guard}]
      set cone [concat [get_fanin -to $pin -flat -trace_arcs all] \
                  [get_fanout -from $pin -flat -trace_arcs all]]
      foreach other [lsort -unique [lmap member $cone {get_full_name $member}]] {
        if {![dict exists $guarded $other] || [dict get $guarded $other] < $spent} {
          dict set guarded $other $spent
        }
      }
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name scan_hold]
      dict set functional [get_full_name $buffer]/A [dict get $functional $name]
      dict set guarded [get_full_name $buffer]/A $spent
      dict set taken $name 1
      set found 1
      break
    }
    if {!$found} {
      incr blocked
    }
  }
  utl::info FLW 992 "$::env(SIGNOFF_MODE) hold round $round: [llength $paths] endpoints under $hold_margin ps,\
    [dict size $taken] delay cells placed, $blocked paths without setup slack for one."
  if {[dict size $taken] == 0} {
    break
  }
}
set_dont_use $delay_cells

source $::env(FLOW_SCRIPTS)/eco_place.tcl
estimate_changed_nets $before
report_scan_hold after
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
