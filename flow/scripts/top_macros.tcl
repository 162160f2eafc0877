set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set channel 12.0
set spine 30.0

# Lane i stands in column i mod 4 and row i div 4, all R0.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fp_lane"} {
    continue
  }
  regexp {u_lane(\d+)} [$inst getName] -> index
  set width [expr {[$master getWidth] / double($microns)}]
  set height [expr {[$master getHeight] / double($microns)}]
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set x [expr {$channel + ($width + $channel) * $column}]
  set y [expr {$channel + ($height + $spine) * $row}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}
