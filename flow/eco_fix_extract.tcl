source flow/platform.tcl
set out_dir $::env(OUT_DIR)

# Parasitics for an ECO on the routed database (flow/eco_fix.tcl, flow/eco_slew.tcl,
# flow/eco_skew.tcl): the database ROUTED extracted in a session of its own into SPEF.
# Extraction takes the router's patches off the wires in memory, and the repair session writes the
# database that keeps every other net's wires.
read_db $out_dir/$::env(ROUTED)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$::env(SPEF)
