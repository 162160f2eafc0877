gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# ROUTED DATABASES
if {[info exists ::env(LAYOUT_ROUTING)]} {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible true
}
# LAYOUT_HIDE_LAYERS hides layers by name, such as a top's supply straps over its blocks
if {[info exists ::env(LAYOUT_HIDE_LAYERS)]} {
  foreach layer $::env(LAYOUT_HIDE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible false
  }
}
gui::set_display_controls "Misc/Scale bar" visible true

# LAYOUT_PIXELS across the die, 600 unless set
set pixels [expr {[info exists ::env(LAYOUT_PIXELS)] ? $::env(LAYOUT_PIXELS) : 600}]
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / double($pixels)}] $::env(LAYOUT_PNG)
