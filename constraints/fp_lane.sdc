set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
# In the test modes the top's mux puts scan_clk on the lane's only clock port.
if {$mode in {scan_shift scan_capture}} {
  set clock scan_clk
  create_clock -name scan_clk -period 10000 [get_ports clk]
} else {
  set clock clk
  create_clock -name clk -period 893 [get_ports clk]
}
set_clock_uncertainty -setup 27 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The fakeram views are typical only, so their arcs carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# MODE SELECTS
# The flow leaves the selects free, so that shift paths get hold repair with the functional tree.
# scan_en is held at 0 outside the test modes. In them it changes between shift and capture in every
# pattern, so it stays free there and is timed as an input (PORT BUDGETS below).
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
}

# DRIVE AND LOAD
# The top's views of the lane are written without a driver on clk, because write_timing_model adds the
# driver's delay into every arc of the view.
if {[info exists ::env(LANE_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# The top owns 60% of every cycle on both sides of the lane boundary.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]
set period [get_property [get_clocks $clock] period]
set budget [expr {0.6 * $period}]

set inputs [get_ports {rst_n ray_valid ray_data[*] tile_valid tile_addr[*] tile_data[*] res_ready mbist_start
  scan_in[*]}]
# In the test modes scan_en is data, whose change from shift to capture and back must settle at every SE pin.
if {$mode in {scan_shift scan_capture}} {
  lappend inputs {*}[get_ports scan_en]
}
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# FREE SELECTS IN THE FLOW
# The flow times the free selects from the clock edge, so that every SE pin keeps a bound.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$outside 0 [get_ports {test_mode scan_en mbist_mode}]
}
