proc snap {value pitch {direction down}} {
  if {$direction eq "up"} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
  }
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($microns)}] [expr {[$master getHeight] / double($microns)}]]
}

proc bank_index {inst} {
  regexp {(\d+)} [$inst getName] -> index
  return $index
}

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($microns)}]
set core_bottom [expr {[$core yMin] / double($microns)}]
set core_right [expr {[$core xMax] / double($microns)}]
set core_top [expr {[$core yMax] / double($microns)}]
set core_width [expr {$core_right - $core_left}]

# FIND THE MACROS
set banks {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks $inst }
    fakeram_256x128 { lappend tables $inst }
  }
}
if {[llength $banks] != 8 || [llength $tables] != 1} {
  utl::error FLW 911 "Expected 8 banks and 1 table, found [llength $banks] and [llength $tables]."
}
set banks [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} $banks]
lassign [master_size fakeram_256x64] bank_width bank_height
lassign [master_size fakeram_256x128] table_width table_height

# BANK ROWS
# Macro pins sit on M4 at the left edge in R0. Snapping both corners to 0.048 um puts the pins on M4 tracks
# and the M5 tracks inside them, in either orientation.
set track 0.048
set pin_channel 10.0
set pair_gap 8.0
set west_strip [snap [expr {0.17 * $core_width}] $track]

set pair_width [expr {2 * $bank_width + $pin_channel}]
set pair_offsets [list 0.0 [expr {$pair_width + $pair_gap}]]
set south_y [snap $core_bottom $track up]
set north_y [snap [expr {$core_top - $bank_height}] $track]

# Banks 0 to 3 hold material 1 along the south edge, banks 4 to 7 material 2 along the north edge.
foreach inst $banks {
  set index [bank_index $inst]
  set y [expr {$index < 4 ? $south_y : $north_y}]
  set slot [expr {$index % 4}]
  set x [expr {$core_left + $west_strip + [lindex $pair_offsets [expr {$slot / 2}]]}]
  if {$slot % 2 == 0} {
    set orientation MY
  } else {
    set orientation R0
    set x [expr {$x + $bank_width + $pin_channel}]
  }
  place_macro -macro_name [$inst getName] -location [list [snap $x $track] $y] -orientation $orientation
}

# TABLE
set table [lindex $tables 0]
set x [snap [expr {$core_right - $table_width}] $track]
place_macro -macro_name [$table getName] -location [list $x $south_y] -orientation R0

set east_end [expr {$core_left + $west_strip + 2 * $pair_width + $pair_gap}]
if {$east_end > $x - 10.0} {
  utl::error FLW 912 "Bank rows end at $east_end um, too close to the table at $x um."
}
