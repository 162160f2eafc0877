# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP SITES
# Bump sites lie on one 50 um grid centred on the die, with VDD and VSS alternating as a checkerboard, so
# every site column and every site row holds bumps of both nets. top_bumps.tcl uses the same rule.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($microns)}]
set die_height [expr {[$die dy] / double($microns)}]
set core_left [expr {[$core xMin] / double($microns)}]
set core_bottom [expr {[$core yMin] / double($microns)}]
set site_pitch 50.0
set pad 16.0
set first_column [expr {($die_width - $site_pitch * floor(($die_width - $pad) / $site_pitch)) / 2}]
set first_row [expr {($die_height - $site_pitch * floor(($die_height - $pad) / $site_pitch)) / 2}]

# CORE GRID
# Rails and M5 and M6 straps feed the top's own cells in the spine and the channels.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# CHANNEL STRAPS
# The rails of a channel beside a lane reach the M5 pairs only where the 5.4 um pitch happens to put one
# between the lanes' halos. In the channel between lanes 1 and 2 one pair stood at the rails' east part, and
# a clock leaf buffer at their west end, 5.4 um along 18 nm rails, gave build 1.2's worst drop in the
# spread-load IR run (VDD 1.874%). Each strip of rows beside a lane (channels and the core's east and west
# strips) gets M5 pairs until no rail point lies more than half the pitch from a pair, as elsewhere in the
# core. A pair counts where it lies 0.5 um or more inside the halos.
set pitch 5.4
set pair_span 0.312
set halo 2.0
set reach [expr {$pitch / 2}]
set core_right [expr {[$core xMax] / double($microns)}]
proc channel_reach {from to centres} {
  set centres [lsort -real $centres]
  if {[llength $centres] == 0} {
    return [expr {$to - $from}]
  }
  set worst [expr {max([lindex $centres 0] - $from, $to - [lindex $centres end])}]
  foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
    set worst [expr {max($worst, ($b - $a) / 2)}]
  }
  return $worst
}
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [expr {[$box xMin] / double($microns)}] [expr {[$box xMax] / double($microns)}]]
  }
}
set channel_pairs {}
dict for {y lanes} $rows {
  set edges [list $core_left]
  foreach lane [lsort -real -index 0 $lanes] {
    lappend edges [expr {[lindex $lane 0] - $halo}] [expr {[lindex $lane 1] + $halo}]
  }
  lappend edges $core_right
  foreach {from to} $edges {
    if {$to - $from < 2 * $pair_span} {
      continue
    }
    set centres {}
    for {set x [expr {$core_left + 0.3}]} {$x < $to} {set x [expr {$x + $pitch}]} {
      if {$x >= $from + 0.5 && $x + $pair_span <= $to - 0.5} {
        lappend centres [expr {$x + $pair_span / 2}]
      }
    }
    foreach x $channel_pairs {
      if {$x >= $from && $x <= $to} {
        lappend centres [expr {$x + $pair_span / 2}]
      }
    }
    while {[channel_reach $from $to $centres] > $reach + 1e-6} {
      # The widest gap gets a pair: an end gap at a third of its width from its end, an inner one in its middle.
      set centres [lsort -real $centres]
      set ends [concat $from $centres $to]
      set best_gap 0
      set best_centre ""
      foreach a [lrange $ends 0 end-1] b [lrange $ends 1 end] {
        set edge_gap [expr {$a == $from || $b == $to}]
        set gap [expr {$edge_gap ? $b - $a : ($b - $a) / 2}]
        if {$gap > $best_gap} {
          set best_gap $gap
          if {$a == $from && $b == $to} {
            set best_centre [expr {($a + $b) / 2}]
          } elseif {$a == $from} {
            set best_centre [expr {max($from + 0.5 + $pair_span / 2, $b - 2 * ($b - $a) / 3)}]
          } elseif {$b == $to} {
            set best_centre [expr {min($to - 0.5 - $pair_span / 2, $a + 2 * ($b - $a) / 3)}]
          } else {
            set best_centre [expr {($a + $b) / 2}]
          }
        }
      }
      set start [expr {$core_left + round(($best_centre - $pair_span / 2 - $core_left) / 0.012) * 0.012}]
      lappend channel_pairs $start
      lappend centres [expr {$start + $pair_span / 2}]
    }
  }
}
foreach start [lsort -real -unique $channel_pairs] {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset [expr {$start - $core_left}] \
    -number_of_straps 1
  utl::info FLW 953 "Channel: M5 pair at x = [format %.3f $start] um."
}

# M8 and M9 carry only supply and read 0.4 ohm a square. With 2 um straps of each net on a 10 um pitch the
# second routed top dropped 2.99% (VDD) and 3.42% (VSS), about twice its share, so both layers now take the
# widest straps (2 um), 1.125 um apart (the deck asks 1 um beside wide metal), on a pitch of 6.25 um,
# which divides the 50 um site pitch. That covers 64% of each layer, against 40%. VDD straps are centred
# 2.5 um before every site column and row and VSS straps 0.625 um after it, so each VDD pad covers two M9
# straps of its net and each VSS pad three.
set strap_pitch 6.25
set offset [expr {fmod($first_column - 2.5 - $core_left, $strap_pitch)}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch $strap_pitch -offset $offset -starts_with POWER
set offset [expr {fmod($first_row - 2.5 - $core_bottom, $strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch $strap_pitch -offset $offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 and V8 arrays break the cut spacing of the deck, so these connections give their own pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANES
# Each lane's M6 straps are its supply pins. Over a lane the M7 straps belong to this grid, which joins
# them to the pins below and the M8 straps above.
define_pdn_grid -name lanes -macro -cells fp_lane -halo {2 2 2 2} -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# HOT SPOT
# The exponential lanes fill each lane's east part, from x = 130 um in the lane's own coordinates to its
# east edge. There a second set of M7 pairs half a pitch over halves the M7 pitch. TOP_HOT_SPOT = 0 builds
# the grid without them, for the IR run that compares them.
set ::hot_spot_west 130.0
if {![info exists ::env(TOP_HOT_SPOT)] || $::env(TOP_HOT_SPOT)} {
  set lane [[ord::get_db] findMaster fp_lane]
  set lane_width [expr {[$lane getWidth] / double($microns)}]
  set first [expr {int(ceil(($::hot_spot_west - 2.0 - 5.4) / 10.8))}]
  set offset [expr {2.0 + 5.4 + 10.8 * $first}]
  set straps [expr {int(floor(($lane_width - 1.2 - $offset) / 10.8)) + 1}]
  add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset $offset \
    -number_of_straps $straps
  utl::info FLW 951 "Hot spot: $straps more M7 strap pairs a lane from offset $offset um."
}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}
