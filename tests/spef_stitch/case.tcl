# The joining of parasitics across a level's pins (scripts/spef_stitch.py), on a block with one net in and
# one out. Read as flat timing reads them, both nets leave their drivers partially annotated, which the flat
# sessions reject; joined, none is left so, and each driver sees the wire of both levels.
set here [file dirname [file normalize [info script]]]
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
read_verilog $here/case.v
link_design top
read_spef -path u_blk $here/blk.spef
read_spef $here/top.spef
create_clock -name clk -period 1000
set_input_delay 0 -clock clk [get_ports a]
set_output_delay 0 -clock clk [get_ports y]

proc partial {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> count]} {
    error "no count of partially annotated drivers in: $annotation"
  }
  return $count
}

# Load on a driver pin in fF, from the path report's cap column
proc load_ff {pin} {
  sta::redirect_string_begin
  report_checks -through [get_pins $pin] -fields cap -digits 2
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {[string match "* $pin (*" $line]} {
      return [lindex $line 0]
    }
  }
  error "no line for $pin in: $report"
}

set before [partial]
if {$before != 2} {
  error "SPEF_STITCH FAIL: read apart, $before drivers are partially annotated, expected 2"
}
puts "read apart: $before drivers partially annotated, u_blk/u_out/Y drives [load_ff u_blk/u_out/Y] fF"

set stitched [file join $::env(CASE_DIR) spef_stitch_case.spef]
puts [exec python3 $here/../../scripts/spef_stitch.py $here/top.spef $here/blk.spef $stitched u_blk]
read_spef $stitched
set after [partial]
# The block's 6 fF (its coupling grounded) and the top's 20 fF, and the top's load pin
set out [load_ff u_blk/u_out/Y]
set in [load_ff u_drv/Y]
puts "joined: $after drivers partially annotated, u_blk/u_out/Y drives $out fF, u_drv/Y drives $in fF"
if {$after != 0 || $out < 26.0 || $out > 28.0 || $in < 14.0 || $in > 16.0} {
  error "SPEF_STITCH FAIL: joined networks not as expected"
}
puts "SPEF_STITCH PASS"
