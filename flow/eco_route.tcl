source flow/platform.tcl
set out_dir $::env(OUT_DIR)

# Timing ECO on the routed database, second half: the top is routed again in full.
# Routing only the changed nets around the kept wires left 1.2 million violations a fifth of the way
# through the router's first pass, at 44 GB, so every signal wire is removed and the guides are new.
# Keeping only the clock nets' wires went wrong too: the global router left those nets alone, and the
# detailed router took them up with the first route's guides, failed to reach their pins ("pin not
# visited") and ended its first pass with 483,982 violations, against 30,867 with every wire removed
# (runs/top_eco.rst). The clock nets are therefore routed again with the rest.
read_db $out_dir/13_eco_repair.odb
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "wires removed from $removed nets"
set_level_routing_layers
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
global_route -congestion_iterations 30 -congestion_report_file $out_dir/reports/congestion_eco.rpt -verbose
detailed_route \
  -droute_end_iter 64 -output_drc $out_dir/reports/eco_route_drc.rpt -verbose 1
puts "routing violations: [detailed_route_num_drvs]"

write_db $out_dir/13_eco.odb
