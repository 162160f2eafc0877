# Usage: LAYOUT_DB=X.odb LAYOUT_PNG=X.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
read_db $::env(LAYOUT_DB)
gui::show "source [file dirname [info script]]/layout_picture_view.tcl" false
