source flow/platform.tcl
set out_dir $::env(OUT_DIR)

# Second timing ECO, its parasitics: the routed database extracted in a session of its own.
# Extraction takes the router's patches off the wires in memory, and the repair session writes the
# database that keeps every other net's wires.
read_db $out_dir/$::env(ROUTED)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco_fix_routed.spef
