# top floorplan geometry, shared by the pin and macro stages

# Tiles sit flush with the west and east core edges from the north edge down, four to a column.
# The 4.32 um channels between them are keep-outs, crossed by the top on M6 and M7.
# Each SRAM column stands 4.32 um inside its tile column, pair 0 north and pair 3 south.
set tile_channel 4.32
set sram_gap 4.32
set macro_grid 2.16
set halo 2.16

proc micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value} {
  global macro_grid
  return [expr {floor($value / $macro_grid + 1e-6) * $macro_grid}]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [micron [$core xMin]] [micron [$core yMin]] [micron [$core xMax]] [micron [$core yMax]]]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [micron [$master getWidth]] [micron [$master getHeight]]]
}

# lower left corner of tile row 0 to 3, column 0 (west) or 1 (east)
proc tile_origin {row column} {
  global tile_channel
  lassign [core_box] x0 y0 x1 y1
  lassign [master_size rti_tile] width height
  set y [snap_down [expr {$y1 - ($row + 1) * $height - $row * $tile_channel}]]
  set x [expr {$column == 0 ? $x0 : $x1 - $width}]
  return [list $x $y]
}

# lower left corner of the SRAM of a bank (0 is A, west) and pair
proc sram_origin {bank pair} {
  global sram_gap
  lassign [core_box] x0 y0 x1 y1
  lassign [master_size rti_tile] tile_width tile_height
  lassign [master_size fakeram_256x128] width height
  set y [snap_down [expr {$y1 - ($pair + 1) * $height - $pair * $sram_gap}]]
  if {$bank == 0} {
    set x [expr {$x0 + $tile_width + $sram_gap}]
  } else {
    set x [expr {$x1 - $tile_width - $sram_gap - $width}]
  }
  return [list [expr {round($x / 0.054) * 0.054}] $y]
}
