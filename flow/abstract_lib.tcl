source flow/platform.tcl
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)

# one corner per session
# With several corners loaded, every view would take the slow clock-to-output and hide hold at the top.
read_db $out_dir/9_placed.odb
read_timing_libs $corner
set ::timing_view 1
read_constraints constraints/rti_tile.sdc
set_wire_parasitics
estimate_parasitics -placement

write_timing_model -library_name rti_tile_$corner -cell_name rti_tile $out_dir/rti_tile_$corner.lib
