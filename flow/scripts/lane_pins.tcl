source $::env(FLOW_SCRIPTS)/port_names.tcl

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] dy] / double($microns)}]
set middle [expr {$height / 2.0}]

# WEST EDGE
# The ray and tile ports and the clock sit at mid-height, where the queue and the tile path start.
set low [expr {$middle - 20.0}]
set high [expr {$middle + 20.0}]
set_io_pin_constraint -region left:$low-$high -pin_names [port_names {clk ray_* tile_*}]

set low [expr {$middle - 34.0}]
set high [expr {$middle - 22.0}]
set_io_pin_constraint -region left:$low-$high \
  -pin_names [port_names {rst_n test_mode scan_en mbist_mode mbist_start scan_in*}]

# EAST EDGE
# Results and status leave above the table, which stands at the east edge from the floor up.
set table_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($microns)}]
set low [expr {$table_height + 4.0}]
set high [expr {$height - 4.0}]
set_io_pin_constraint -region right:$low-$high \
  -pin_names [port_names {res_* mbist_done mbist_fail* scan_out*}]
