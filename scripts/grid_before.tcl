# A level's grid as it was before its hot-spot fix, on a copy of its final database, for the IR runs that
# compare both: the lane's without the second M5 and M6 straps over the exponential lanes, the top's without
# the second M7 pairs over the same place in each lane.
# Usage: GRID_LEVEL=fp_lane|syenite_fp GRID_DB=in.odb GRID_OUT=out.odb openroad -no_init -exit scripts/grid_before.tcl
read_db $::env(GRID_DB)

foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

set scripts [file dirname [info script]]/../flow/scripts
switch $::env(GRID_LEVEL) {
  fp_lane {
    set ::env(LANE_HOT_SPOT) 0
    source $scripts/lane_pdn.tcl
  }
  syenite_fp {
    set ::env(TOP_HOT_SPOT) 0
    source $scripts/top_pdn.tcl
  }
  default {
    error "GRID_LEVEL must be fp_lane or syenite_fp"
  }
}
pdngen
write_db $::env(GRID_OUT)
