source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# CLOCK BUFFERS BETWEEN BANKS
# A clock buffer in the narrow channel between two banks draws its loads' current from row ends that a
# single M5 strap feeds. In two builds of the lane at its closure outline the lane's worst static drop, about
# 1.29% against 0.8%, sat at such a leaf, clkbuf_leaf_45_clk_regs at (107.352, 31.32) um between banks 2 and
# 3. Each such buffer moves just past the nearer end of the banks that lies inside the core and becomes a
# BUFx16f, whose other footprint makes the ECO's placement and routing treat it as changed. A bank's own clock
# buffer stays by its pin.
# The moves come before the parasitics are read, since an edit of the database after them stops the next
# insert_buffer on EST-0104, and each moved buffer keeps its old master in the record of changes below.
set block [ord::get_db_block]
set moved [dict create]
set microns [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend banks [$inst getBBox]
  }
}
set channel_width [expr {12 * $microns}]
set clearance [expr {int(1.5 * $microns)}]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL" \
    || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set feeds_bank 0
  foreach load [[$output getNet] getITerms] {
    if {[[[$load getInst] getMaster] getType] eq "BLOCK"} {
      set feeds_bank 1
    }
  }
  if {$feeds_bank} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach west $banks {
    foreach east $banks {
      set gap [expr {[$east xMin] - [$west xMax]}]
      if {$gap <= 0 || $gap > $channel_width || $x < [$west xMax] || $x > [$east xMin]} {
        continue
      }
      set bottom [expr {max([$west yMin], [$east yMin])}]
      set top [expr {min([$west yMax], [$east yMax])}]
      if {$y < $bottom || $y > $top} {
        continue
      }
      set height [expr {[$box yMax] - [$box yMin]}]
      set below [expr {min([$west yMin], [$east yMin]) - $clearance - $height}]
      set above [expr {max([$west yMax], [$east yMax]) + $clearance}]
      set fits_below [expr {$below >= [$core yMin]}]
      set fits_above [expr {$above + $height <= [$core yMax]}]
      set new_y [expr {$fits_below && ($y - $bottom < $top - $y || !$fits_above) ? $below : $above}]
      dict set moved [$inst getName] [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
      $inst setLocation [$box xMin] $new_y
      utl::info FLW 963 [format "Clock buffer %s moved out of a bank channel to y = %.3f um." [$inst getName] \
        [expr {$new_y / double($microns)}]]
    }
  }
}

# TIMING VIEW
source $::env(FLOW_SCRIPTS)/eco_func_view.tcl

# Scan flops are dont-use so that synthesis and placement map none, which also kept the bank's LVT voxel
# registers from their SLVT flavour on the interpolator's worst paths. The ECO only resizes cells and adds
# buffers, so it may resize them.
unset_dont_use [get_lib_cells */SDFH*]
report_wns
report_tns
report_worst_slack -min

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
dict for {name master} $moved {
  dict set before $name $master
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# PORT BUFFERS
# Each unbuffered port gets a BUFx4, the top's driver of every lane input.
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
buffer_bare_ports BUFx4_ASAP7_75t_L SIGNAL

# REPAIR
# Pins are not swapped, gates not cloned and buffers not removed, because each of these changes the nets of
# cells that keep their master, and those cells would keep their old wires.
repair_design -slew_margin 5 -cap_margin 5

# USEFUL SKEW
# A register that misses setup gets a buffer on its clock pin, where hold at its inputs and setup at its
# outputs leave room for the buffer's delay (18 ps at SS). The interpolator's partial sums are clocked about
# 35 ps before the bank registers that feed them. A new search frees the paths of the last one, so only
# the endpoints are kept.
set endpoints [lmap path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100] {
  get_property $path endpoint
}]
foreach endpoint $endpoints {
  if {[$endpoint is_top_level_port]} {
    continue
  }
  set register [get_cells -of_objects $endpoint]
  set clock_pin [get_pins -of_objects $register -filter "is_clock==1"]
  if {[get_property $register is_macro] || [llength $clock_pin] != 1} {
    continue
  }
  set hold [get_property [find_timing_paths -path_delay min -to $register] slack]
  set onward [get_property [find_timing_paths -path_delay max -from $clock_pin] slack]
  if {$hold > 25 && $onward > 25} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $clock_pin -buffer_name clock_delay
  }
}

repair_timing -setup -setup_margin 10 -sequence "vt_swap,sizeup" -skip_pin_swap -skip_gate_cloning

# Hold keeps 6 ps, because flat timing at the top reads a block's hold 4 to 6 ps worse than the block alone.
repair_timing -hold -hold_margin 6 -setup_margin 20 -skip_pin_swap -skip_gate_cloning
report_wns
report_tns
report_worst_slack -min

source $::env(FLOW_SCRIPTS)/eco_route.tcl
