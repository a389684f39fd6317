source flow/platform.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/4_macros.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, followpins and M5 as in the tile, then M6 and M7 straps, M8 and M9 for power alone
# M8 and M9 carry the current from the bumps across to the tiles, so a strap pair stands every 5.4 um.
# The M6 to M7 and M8 to M9 via arrays get a cut pitch, because the default arrays break the
# cut spacing of V6 and V8.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 4.8
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 4.8
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their M5 supply pins are joined from the M6 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells rti_tile -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid tiles -layers {M5 M6}

# srams: an M5 macro grid over their M4 supply stripes
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/5_pdn.odb
