source flow/platform.tcl
set out_dir $::env(OUT_DIR)

read_views
read_timing_libs SS
read_verilog $out_dir/1_synth.v
link_design rti_tile
read_constraints constraints/rti_tile.sdc

# cell area after the scan swap
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

# outline, 1:2 with the long side north to south
# The core stands 0.54 um inside the die, so the outer followpins stay inside it.
# Taps are counted by a first trial, since they take about one point of utilization.
set utilization 0.58
set margin 0.54
set tap_area 0.0
foreach trial {1 2} {
  set core_area [expr {($cell_area + $tap_area) / $utilization}]
  set width [expr {(6 * $margin + sqrt(4 * $margin * $margin + 8 * $core_area)) / 4}]
  set width [expr {round($width / $site_width) * $site_width}]
  set core_width [expr {$width - 2 * $margin}]
  set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
  set height [expr {$core_height + 2 * $margin}]
  initialize_floorplan -site $site -die_area "0 0 $width $height" \
    -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]"
  tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $tap_cell} continue
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {$trial == 1} {
      odb::dbInst_destroy $inst
    }
  }
}
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M4-M5

puts [format "outline %.3f x %.3f um, cells %.1f um2, taps %.1f um2, utilization %.2f%%" \
  $width $height $cell_area $tap_area [expr {100.0 * ($cell_area + $tap_area) / ($core_width * $core_height)}]]

write_db $out_dir/2_floorplan.odb
