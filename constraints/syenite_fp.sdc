set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set test_mode [expr {$mode in {scan_shift scan_capture}}]

# ECO MARGINS AT THE PORTS
# Only the top's ECO sessions set ECO_PORT_MARGIN_PS (top_eco.tcl, top_eco_scan_hold.tcl), and everything else
# reads the ports' budgets as written. The budgets count from the mean clock arrival at the block's registers
# (integration notes, Timing budgets), which flat timing measures over both levels' registers and this file,
# with the lanes as views, over the top's own. The two references part by about 10 ps: in build 1.1 the flat
# one came 10.0 ps earlier at FF in scan_capture (flat hold -9.7 ps at ray_data ports that sign-off passed at
# +0.3 ps), in build 1.3 flat hold missed by 4.4 ps at FF in scan_shift at five apb_prdata outputs, and in
# build 1.4 the flat one came later at SS, so that flat setup missed by 4.4 ps at five ray_data and tile_data
# inputs that sign-off passed at +5.6 ps. The ECO therefore repairs each input's hold as if it came that much
# earlier and the ray and tile inputs' setup as if they came that much later, and in the test modes the
# outputs' hold as if each were captured that much later.
set input_hold 0
set input_setup 0
set output_hold 0
if {[info exists ::env(ECO_PORT_MARGIN_PS)]} {
  set input_hold [expr {-1.0 * $::env(ECO_PORT_MARGIN_PS)}]
  set input_setup $::env(ECO_PORT_MARGIN_PS)
  set output_hold [expr {-1.0 * $::env(ECO_PORT_MARGIN_PS)}]
}

# CLOCKS
# In the test modes both clock roots select scan_clk, so it is the only clock.
if {$test_mode} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
} else {
  create_clock -name clk -period 893 [get_ports clk]
  create_clock -name pclk -period 10000 [get_ports pclk]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MODE SELECTS
# The flow leaves the selects free, so that shift paths get hold repair with the functional tree.
# In sign-off test_mode steers the muxes u_clk_mux and u_pclk_mux, so each mode sees only its own clocks.
# scan_en is held at 0 outside the test modes. In them it changes between shift and capture in every
# pattern, so it stays free there and is timed as an input against scan_clk (TEST MODES below).
if {[info exists ::env(SIGNOFF_MODE)]} {
  set selects [dict create \
    func         {0 0 0} \
    scan_shift   {1 - 0} \
    scan_capture {1 - 0} \
    mbist        {0 0 1}]
  foreach port {test_mode scan_en mbist_mode} value [dict get $selects $mode] {
    if {$value eq "-"} {
      continue
    }
    # Select held for the whole mode.
    set_case_analysis $value [get_ports $port]
  }
  # An ICG whose SE is held at 1 passes no rising edge in OpenSTA, so a constant scan_en would leave every
  # register behind a clock gate untimed in shift. The shift value goes on the scan flops' SE pins instead,
  # which are timed on their SI inputs, and the gates' SE pins take scan_en as data, open in shift.
  if {$mode eq "scan_shift"} {
    set scan_selects {}
    foreach pin [get_pins -quiet -hierarchical */SE] {
      if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend scan_selects $pin
      }
    }
    # Shift on every scan flop, held for the whole mode. A netlist before scan insertion has none.
    if {[llength $scan_selects] > 0} {
      set_case_analysis 1 $scan_selects
    }
  }
} else {
  # test_mode steers both clock roots, so the flow holds it at 0 and leaves only scan_en and mbist_mode free.
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVE AND LOAD
# The top's timing views are written without a driver on the clock ports, because write_timing_model adds
# the driver's delay into every arc of the view.
if {[info exists ::env(TOP_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# LANE INPUTS
# The lanes' timing views carry no slew limit, so a lane's input pin took any slew: in release 1.0 the top
# drove 22 lane inputs, scan_in pins from the west edge among them, at up to 2.4 ns at SS, while each lane
# was signed off behind a BUFx4. Every pin is held to the kit cells' own limit of 320 ps.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl

# TEST MODES
# Every port except the clocks, test_mode and mbist_mode is timed against scan_clk with 4.0 ns outside,
# scan_en too, whose change from shift to capture and back must settle at every SE pin before the next edge.
if {$test_mode} {
  set outside [at_mean_arrival scan_clk]
  set inputs [get_ports {rst_n presetn ray_valid ray_data[*] tile_valid tile_addr[*] tile_data[*] scan_in[*]
    scan_en apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
  set_input_delay {*}$outside -max 4000 $inputs
  set_input_delay {*}$outside -min $input_hold $inputs
  set_output_delay {*}$outside -max 4000 [all_outputs]
  set_output_delay {*}$outside -min $output_hold [all_outputs]
  return
}

# RAY PORT
# The setup engine abuts the west edge and leaves 360 ps, which ray_ready also gets outside.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {360 + $input_setup}] [get_ports {ray_valid ray_data[*]}]
set_input_delay {*}$outside -min $input_hold [get_ports {ray_valid ray_data[*]}]
set_output_delay {*}$outside -max 360 [get_ports ray_ready]
set_output_delay {*}$outside -min 0 [get_ports ray_ready]

# TILE PORT
set_input_delay {*}$outside -max [expr {400 + $input_setup}] [get_ports {tile_valid tile_addr[*] tile_data[*]}]
set_input_delay {*}$outside -min $input_hold [get_ports {tile_valid tile_addr[*] tile_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports tile_ready]
set_output_delay {*}$outside -min 0 [get_ports tile_ready]

# RESULT PORT
set_output_delay {*}$outside -max 450 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# SCAN PORTS
# Outside the test modes the chains only load their capture muxes, so each scan port gets the clock of its
# chain with the result budget. The stitching puts the top's pclk chain on the last scan port pair, and
# every other chain, the lanes' included, runs on clk.
set apb_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 450 [get_ports $core_scan_in]
set_input_delay {*}$outside -min $input_hold [get_ports $core_scan_in]
set_output_delay {*}$outside -max 450 [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]

# Outside shift, scan_in reaches only SI pins that scan_en holds deselected, so no core-speed setup applies.
set_false_path -setup -from [get_ports scan_in*]

# Outside shift, scan_out follows a functional flop that nothing samples at core speed.
set_false_path -setup -to [get_ports scan_out*]

# APB PORT
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$outside -min $input_hold [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$outside -max 4500 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# SCAN PORTS OF THE PCLK CHAIN
set_input_delay {*}$outside -max 450 [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$outside -min $input_hold [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$outside -max 450 [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$apb_chain\]"]

# FREE SELECTS IN THE FLOW
# The flow times the free selects from the clock edge, so that every SE pin keeps a bound. Its check_setup
# also counts a synchronizer fed only by a port without input delay as unconstrained, so the resets get a
# zero delay there too. Sign-off keeps them asynchronous, with the bound below alone.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports {scan_en mbist_mode rst_n presetn}]
  set_input_delay {*}[at_mean_arrival pclk] 0 -add_delay [get_ports presetn]
}

# CROSSINGS
# Core and APB requests, acknowledges and held data pass two-flop synchronizers, so each crossing needs
# only a bound of one core period, with the tree latencies left out.
set_max_delay 893 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from the APB side to the core.
set_max_delay 893 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between asynchronous clocks, APB side to core.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESETS
# rst_n and presetn are asynchronous and land only on their reset synchronizers, bounded like a crossing.
set_max_delay 893 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# No hold check on an asynchronous reset input.
set_false_path -hold -from [get_ports {rst_n presetn}]
