# Writes IMAGE_PNG from IMAGE_ODB: cells and macros, supply nets hidden.
read_db $::env(IMAGE_ODB)
gui::show "source [file join [file dirname [info script]] draw_layout.tcl]" false
