# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the lane's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# HOT SPOT
# The exponential lanes lie between the banks' east end and the table, over the whole height. There the M5
# straps get a second set half a pitch over, which halves their pitch; lane_hot_spot.tcl does the same for
# M6 once the grid is built. LANE_HOT_SPOT = 0 builds the grid without it, for the IR run that compares both.
if {![info exists ::env(LANE_HOT_SPOT)] || $::env(LANE_HOT_SPOT)} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set banks_end 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set banks_end [expr {max($banks_end, [[$inst getBBox] xMax])}]
    }
  }
  set core_left [expr {[$core xMin] / double($microns)}]
  set core_right [expr {[$core xMax] / double($microns)}]
  set ::hot_spot_left [expr {$banks_end / double($microns) + 2.0}]
  set first [expr {int(ceil(($::hot_spot_left - $core_left - 0.3 - 2.7) / 5.4))}]
  set offset [expr {0.3 + 2.7 + 5.4 * $first}]
  set straps [expr {int(floor(($core_right - $core_left - $offset - 0.6) / 5.4)) + 1}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps $straps
  utl::info FLW 941 "Hot spot from x = $::hot_spot_left um: $straps more M5 strap pairs from offset $offset um."
}
# BANK CHANNELS
# The grid's M5 pairs are cut 2 um around each macro, so the rows in a channel between two banks reach only
# the pairs that happen to fall inside it, and rows up to 4.6 um from the nearest one read the lane's worst
# drop (0.808% VDD, 0.833% VSS, between banks 2 and 3). Each channel gets added pairs until no point of its
# rows lies more than 2.0 um from one (the grid leaves 2.5 um between its pairs elsewhere), each where it
# lowers that distance most.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($microns)}]
set halo 2.0
set pair_span 0.312
set reach 2.0
set bank_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    dict lappend bank_rows [$box yMin] [list [expr {[$box xMin] / double($microns)}] \
                                          [expr {[$box xMax] / double($microns)}]]
  }
}
# The farthest that a point of [from, to] lies from the pairs that start at the given x
proc channel_reach {from to pairs span} {
  set edges [list $from]
  foreach start [lsort -real $pairs] {
    lappend edges $start [expr {$start + $span}]
  }
  lappend edges $to
  set worst 0.0
  foreach {gap_start gap_end} $edges {
    if {$gap_end <= $from || $gap_start >= $to} {
      continue
    }
    set length [expr {min($gap_end, $to) - max($gap_start, $from)}]
    if {$gap_start == $from || $gap_end == $to} {
      set worst [expr {max($worst, $length)}]
    } else {
      set worst [expr {max($worst, $length / 2.0)}]
    }
  }
  return $worst
}
set channel_pairs {}
dict for {y banks} $bank_rows {
  set banks [lsort -real -index 0 $banks]
  foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
    set from [expr {[lindex $west 1] + $halo}]
    set to [expr {[lindex $east 0] - $halo}]
    if {$to - $from < 1.0} {
      continue
    }
    set pairs {}
    for {set k 0} {$core_left + 0.3 + 5.4 * $k < $to} {incr k} {
      set start [expr {$core_left + 0.3 + 5.4 * $k}]
      if {$start + $pair_span > $from} {
        lappend pairs $start
      }
    }
    while {[channel_reach $from $to $pairs $pair_span] > $reach} {
      set best ""
      set best_reach 1e9
      for {set x [expr {$from + 0.3}]} {$x + $pair_span <= $to - 0.3} {set x [expr {$x + 0.048}]} {
        set clear 1
        foreach start $pairs {
          if {abs($x - $start) < $pair_span + 0.5} {
            set clear 0
          }
        }
        if {!$clear} {
          continue
        }
        set candidate [channel_reach $from $to [concat $pairs $x] $pair_span]
        if {$candidate < $best_reach - 1e-6} {
          set best $x
          set best_reach $candidate
        }
      }
      if {$best eq ""} {
        utl::error FLW 943 "No room for an M5 pair in the channel from $from to $to um."
      }
      lappend pairs $best
      if {[lsearch -real $channel_pairs $best] < 0} {
        lappend channel_pairs $best
      }
    }
  }
}
foreach start $channel_pairs {
  set offset [expr {round(($start - $core_left) / 0.012) * 0.012}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1
  utl::info FLW 944 "Bank channel: M5 pair at x = [format %.3f [expr {$core_left + $offset}]] um."
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACROS
# The M5 straps run on over the banks and the table and drop onto their M4 supply bars.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
