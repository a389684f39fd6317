source flow/platform.tcl
read_db $::env(ODB)
gui::show "source flow/picture_view.tcl" false
