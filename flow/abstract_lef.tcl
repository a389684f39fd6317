source flow/platform.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/9_placed.odb
write_abstract_lef -bloat_occupied_layers $out_dir/rti_tile.lef
