# a tile with one signal pin moved to its west edge, for the floorplan check to reject
source flow/platform.tcl
read_db $::env(ODB)

set block [ord::get_db_block]
set pin [$block findBTerm tri_valid]
set box [[lindex [$pin getBPins] 0] getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
place_pin -pin_name tri_valid -layer M4 -location [list 0 $y] -pin_size {0.072 0.288} -force_to_die_boundary

write_db $::env(BAD_ODB)
