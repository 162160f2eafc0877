set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)

# LIBRARIES
# One corner a session. With two loaded, OpenSTA mixes their clock latencies.
foreach library $::env(FLAT_LIB_FILES) {
  read_liberty $library
}

# NETLISTS
# The lane's netlist defines fp_lane, and the top's instances it eight times. With FLAT_LANE_VIEW the lanes
# are timed by that Liberty view instead, as the top's own flow times them.
set lane_view ""
if {[info exists ::env(FLAT_LANE_VIEW)]} {
  set lane_view $::env(FLAT_LANE_VIEW)
  read_liberty $lane_view
} else {
  read_verilog $::env(FLAT_LANE_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design syenite_fp

# The lanes are the instances of fp_lane; the top's own lane clock buffers share their names' start.
set lanes [lsort [lmap lane [get_cells -filter "ref_name == fp_lane" *] {get_full_name $lane}]]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}} {
  error "the top's netlist holds the lanes {$lanes}, not u_lane0 to u_lane7"
}
if {$lane_view ne ""} {
  if {[get_property [get_cells u_lane0] is_hierarchical] || [get_property [get_cells u_lane0] liberty_cell] eq ""} {
    error "u_lane0 is not linked to the lane's view"
  }
} elseif {[get_property [get_cells u_lane0] ref_name] ne "fp_lane" || [get_property [get_cells u_lane0] is_hierarchical] != 1} {
  error "u_lane0 is not linked to the lane's netlist"
}

# The link makes a black box of any cell without a view. Only taps, filler and decap may be one.
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne ""} {
    continue
  }
  set name [get_property $cell ref_name]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    lappend unknown $name
  }
}
if {[llength $unknown] > 0} {
  error "[llength $unknown] cells have no Liberty view, for example [lindex $unknown 0]"
}

# PARASITICS
# Without extracted parasitics the nets are ideal, which serves only while the layout is unfinished.
set ideal_wires [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF) == 1}]
if {$ideal_wires} {
  puts "note: FLAT_NO_SPEF=1, so every net is timed as an ideal wire"
} else {
  if {$lane_view eq ""} {
    foreach lane $lanes {
      read_spef -path $lane $::env(FLAT_LANE_SPEF)
    }
  }
  read_spef $::env(FLAT_TOP_SPEF)
}

# CONSTRAINTS
# The top's SDC holds every clock, mode select and port. The lane's SDC describes its own boundary, which
# is inner logic here, so only its 10% derate on the typical-only RAM views carries over.
set ::clock_tree_built 1

# The SDC ends early in the test modes with a return, which read_sdc refuses, so it is sourced.
source $root/constraints/syenite_fp.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# The SDC's loads on the top's ports came after its parasitics, so the top's nets are annotated again.
# OpenSTA does not join the top's and a lane's network of a net at the lane's pin, and leaves such a net's
# driver with pin loads only, so every net across a lane boundary is read once more as one network, joined by
# scripts/spef_stitch.py. The report must then find no partially annotated driver.
if {!$ideal_wires} {
  read_spef $::env(FLAT_TOP_SPEF)
  if {$lane_view eq ""} {
    set stream [file tempfile stitched flat_stitched.spef]
    close $stream
    puts [exec python3 $root/scripts/spef_stitch.py $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF) $stitched {*}$lanes]
    read_spef $stitched
    file delete $stitched
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  puts $annotation
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation gave no count of partially annotated drivers"
  }
  if {$lane_view eq "" && $partial > 0} {
    error "$partial drivers are partially annotated after the nets across the lane boundaries were joined"
  }
}
