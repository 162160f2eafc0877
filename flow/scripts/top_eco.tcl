# Timing ECO on the routed top, with sign-off's own parasitics. Only new and resized cells move, and only their
# nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FLOW_SCRIPTS)/hold_branches.tcl

# The fillers go before any parasitics are read: removed later, they left the estimator with changes that it
# had not taken in, and a repair that came next with nothing inserted before it stopped on EST-0104 (the second
# pass of a top's ECO, which found its ports buffered already).
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers

# TIMING VIEW
# The ECO repairs the top's ports with 10 ps of margin on their budgets, for the reason given in the SDC (ECO
# MARGINS AT THE PORTS).
set ::env(ECO_PORT_MARGIN_PS) 10
# Clock nets that the ECO makes are estimated on M5, as in the tree step, where the tree is routed; the
# platform's own clock wire of 51 ohm/um reads about three times the routed resistance.
set_wire_rc -clock -layer M5
source $::env(FLOW_SCRIPTS)/eco_func_view.tcl

# LANE BOUNDARY
# The lanes' views and the flat timing of both levels disagree at the lane pins, so that hold repaired on the
# views alone misses flat hold or costs setup. Each file sets the check or clock-to-output arc of every lane
# pin at one corner so that the view's slack there follows the flat one, as scripts/boundary_paths.tcl
# measured both on this database. Setup and hold are corrected at both corners.
foreach correction $::env(ECO_BOUNDARY_CORRECTIONS) {
  source $correction
}
report_worst_slack -max
report_worst_slack -min

# PORT BUFFERS
# The scan clock's port reaches its clock muxes unbuffered, and a scan chain can end on its port.
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
buffer_bare_ports BUFx4_ASAP7_75t_L {SIGNAL CLOCK}

# LANE CLOCK PINS
# The last of each lane's pad buffers is a BUFx2, and it drives the lane's clk pin at about 124 ps of slew at
# SS on the third top, over the clock pins' limit. It becomes a BUFx12f, a few ps faster.
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fp_lane"} {
    continue
  }
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUFx2_* [[$driver getMaster] getName]]} {
      $driver swapMaster $strong
      utl::info FLW 993 "[$driver getName] in front of [$inst getName]/clk is now a BUFx12f."
    }
  }
}

# APB TREE
# The tree step measures the APB tree's delay chain with its BUFx12f driver in place now (top_post_cts.tcl).
# The sixth top was built before that, and its APB registers clocked 271 ps ahead of the core's, so in the
# test modes, where scan_clk drives both trees, hold from the APB side into the core missed by up to 280 ps.
# A top built so gets the missing delay cells here, ahead of the driver.
source $::env(FLOW_SCRIPTS)/register_arrival.tcl
set apb_driver [get_cells -quiet apb_tree_driver*]
if {[llength $apb_driver] == 1} {
  set added [delay_apb_tree $apb_driver 30.0 20 0]
  utl::info FLW 994 [format "APB tree: %d more delay cells, registers at %.1f ps against the core's %.1f ps." \
    $added [register_arrival pclk] [register_arrival clk]]
}

# CLOCK TRIM
# The register groups are balanced once more on the extracted arrivals (clock_trim.tcl), before any repair,
# which then sees the clocks as they will stand. The nets that a removed delay buffer merged are listed for
# the later sessions, which estimate them, and for the route step, which routes them again.
source $::env(FLOW_SCRIPTS)/clock_trim.tcl
set trim_roots [lmap cell [get_cells {channel_*_root west_ports_root east_ports_root}] {get_full_name $cell}]
set stream [open $::env(RESULTS_DIR)/6_eco_trim_nets.txt w]
foreach name [trim_clock_tree $trim_roots 30.0 10.0 15.0 60] {
  puts $stream $name
}
close $stream
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Hold is repaired to 10 ps: the slew pass and the second route that follow moved build 1.1's hold by up to
# 7.2 ps (+5.0 ps in the ECO's view, -2.2 ps at sign-off, u_apb/request_data[3] into u_core_regs at FF).
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -sequence "vt_swap,sizeup" -skip_pin_swap -skip_gate_cloning
# Each delay cell is sized to its path's miss (hold_branches.tcl), and a cell that then misses setup steps
# down while hold through it keeps 5 ps. After each round the delay cells' nets take the placement estimate:
# left to the extracted network that no longer matches them, the placed top of the channel straps read
# -6,026.7 ps of setup after the repair, and the relief step judged on that.
repair_hold_branches $::eco_delay_cells 10 6 {
  foreach inst [get_cells -quiet hold_branch*] {
    foreach net [get_nets -of_objects $inst] {
      est::estimate_parasitic_net $net
    }
  }
}
report_worst_slack -max
relieve_hold_branches $::eco_delay_cells hold_branch* 5
report_worst_slack -max
report_worst_slack -min

# HAND-OVER
# The changes are placed here and routed after the test modes' hold repair, which needs each mode's sign-off
# constraints in a session of its own (top_eco_scan_hold.tcl). The route step reads the masters from before
# the repair.
source $::env(FLOW_SCRIPTS)/eco_hand_over.tcl
