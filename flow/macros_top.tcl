source flow/platform.tcl
source flow/top_plan.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/3_pins.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_dbu [expr {round($halo * $dbu)}]

# tiles 0 to 3 west facing east, 4 to 7 east, mirrored to face west
# place_macro stops the stage on a macro outside the core or over another one.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rti_tile"} continue
  if {![regexp {^u_tile([0-7])$} [$inst getName] -> index]} {
    error "tile instance [$inst getName] is not u_tile0 to u_tile7"
  }
  set column [expr {$index / 4}]
  place_macro -macro_name [$inst getName] -location [tile_origin [expr {$index % 4}] $column] \
    -orientation [expr {$column == 0 ? "R0" : "MY"}]
  lappend macros $inst
}

# srams: bank A west and mirrored with pins east, bank B east with pins west, pair 3 southmost
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {![regexp {g_bank\\?\[([01])\\?\]\.g_part\\?\[([0-3])\\?\]} [$inst getName] -> bank pair]} {
    error "sram [$inst getName] has no bank and pair in its name"
  }
  place_macro -macro_name [$inst getName] -location [sram_origin $bank $pair] \
    -orientation [expr {$bank == 0 ? "MY" : "R0"}]
  lappend macros $inst
}
if {[llength $macros] != 16} {
  error "expected 8 tiles and 8 srams, found [llength $macros] macros"
}

# halos, then rows cut around them and taps
foreach inst $macros {
  $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu 0
  $inst setPlacementStatus FIRM
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo -halo_width_y $halo

foreach inst $macros {
  puts [format "%-40s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] [micron [[$inst getBBox] xMin]] [micron [[$inst getBBox] yMin]]]
}

write_db $out_dir/4_macros.odb
