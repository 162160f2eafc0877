read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]

# The first mirrored bank is turned back to R0 in place, which the floorplan check must reject.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "Turned [$inst getName] to R0"
    break
  }
}
write_db $::env(FLIPPED_DB)
