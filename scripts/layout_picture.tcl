# Usage: LAYOUT_DB=X.odb LAYOUT_PNG=X.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
# Options, read by layout_picture_view.tcl: LAYOUT_ROUTING=1, LAYOUT_HIDE_LAYERS="M8 V8 M9", LAYOUT_PIXELS=1200
read_db $::env(LAYOUT_DB)
gui::show "source [file dirname [info script]]/layout_picture_view.tcl" false
