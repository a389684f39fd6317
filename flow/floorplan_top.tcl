source flow/platform.tcl
set out_dir $::env(OUT_DIR)

read_views {*}$::env(EXTRA_LEFS)
read_timing_libs SS {*}$::env(EXTRA_LIBS)
read_verilog $out_dir/1_synth.v
link_design rti_top
read_constraints constraints/rti_top.sdc

# cell area after the scan swap, and macro area
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline, 2:7 with the long side north to south
# Taps go in after the macros, so their share of the rows is measured on a trial floorplan.
set utilization 0.52
set margin 0.54
set tap_share 0.0
foreach trial {1 2} {
  set core_area [expr {($macro_area * (1 - $tap_share) + $cell_area) / ($utilization - $tap_share)}]
  set width [expr {(9 * $margin + sqrt(81 * $margin * $margin - 14 * (4 * $margin * $margin - $core_area))) / 7}]
  set width [expr {round($width / $site_width) * $site_width}]
  set core_width [expr {$width - 2 * $margin}]
  set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
  set height [expr {$core_height + 2 * $margin}]
  initialize_floorplan -site $site -die_area "0 0 $width $height" \
    -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]"
  if {$trial == 2} break
  tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $tap_cell} continue
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / 1e6}]
    odb::dbInst_destroy $inst
  }
  set tap_share [expr {$tap_area / ($core_width * $core_height)}]
}
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, taps %.2f%% of the rows" \
  $width $height $cell_area $macro_area [expr {100 * $tap_share}]]

write_db $out_dir/2_floorplan.odb
