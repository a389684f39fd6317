source flow/platform.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/2_floorplan.odb
set block [ord::get_db_block]

proc bits {name msb lsb} {
  set names {}
  for {set i $msb} {$i >= $lsb} {incr i -1} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# spine edge order, north to south
# Both tiles of a row see the same order, because the east column is a mirror image about the y axis.
set order [concat \
  ray_load [bits ray_in 75 0] \
  tri_valid [bits tri_in 227 146] \
  clk \
  [bits tri_in 145 0] \
  [bits verdict 1 0] tile_enable rst_n scan_en [bits scan_in 3 0] [bits scan_out 3 0]]

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
if {[lsort $ports] ne [lsort $order]} {
  error "tile ports differ from the pin order: [lsort $ports]"
}

# pins on M4 tracks of the east edge
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set track 0.048
set margin 1.0
set step [expr {floor(($height - 2 * $margin) / ([llength $order] - 1) / $track) * $track}]
set top [expr {$margin + ([llength $order] - 1) * $step + ($height - 2 * $margin - ([llength $order] - 1) * $step) / 2}]
set top [expr {round(($top - 0.012) / $track) * $track + 0.012}]

set y $top
foreach name $order {
  place_pin -pin_name $name -layer M4 -location [list [expr {$width - 0.096}] $y] -pin_size {0.192 0.024} -force_to_die_boundary
  set y [expr {$y - $step}]
}

write_db $out_dir/3_pins.odb
