source flow/platform.tcl
set out_dir $::env(OUT_DIR)

# Second timing ECO, its route: only the nets without wires are routed.
# A trial that kept the other nets' wires as routed wiring, each with its guides, left the detailed
# router 1.5 million violations a fifth of the way through its first pass and 15,106 nets whose
# pins it no longer reached ("pin not visited"): it takes up kept wires as its own (runs/top_eco.rst).
# Here they are fixed wiring (flow/eco_fix_def.tcl).
read_views {*}$::env(EXTRA_LEFS)
read_def $out_dir/eco_fix_kept.def
set block [ord::get_db_block]
set fixed 0
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} {
    incr open
  } else {
    incr fixed
  }
}
puts "nets read with fixed wires: $fixed; nets to route: $open"

set_level_routing_layers
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
global_route -congestion_iterations 30 -congestion_report_file $out_dir/reports/congestion_eco_fix.rpt -verbose
detailed_route -droute_end_iter 64 -output_drc $out_dir/reports/eco_fix_drc.rpt -verbose 1
puts "routing violations: [detailed_route_num_drvs]"
# a DEF carries no global connection rules, and the fill of flow/finish.tcl needs them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $out_dir/14_eco_fix.odb
