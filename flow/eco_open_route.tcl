source flow/platform.tcl
source flow/eco_route_lib.tcl
set out_dir $::env(OUT_DIR)
set eco $::env(ECO_NAME)

# Route of an ECO that keeps every other wire (the slew ECO, flow/eco_slew.tcl, and the skew ECO,
# flow/eco_skew.tcl): only the nets without wires in ECO_FROM are routed; every other net keeps its
# wires in the database as the route before the ECO left them. The database is written to ECO_TO;
# the stage ends with an error if the detailed route leaves a violation.
read_db $out_dir/$::env(ECO_FROM)
set block [ord::get_db_block]

# nets of pins where an earlier try stopped with DRT-1231 (flow/route_tries.sh)
eco_reopen_pins $block $out_dir/${eco}_open_pins.txt

# The detailed router takes up every net that has route guides, the kept ones too, and a kept net's
# pins have no access point: with the timing ECO's guides left on every net, it stopped with
# DRT-1231 on the scan enable pin of a kept flop twice, each time a fifth of the way into its first
# pass or later (runs/top_slew_eco.rst). The kept nets therefore lose their guides, so that their
# wires stand as they are, and the global route below gives guides to the open nets alone.
set kept 0
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  } else {
    $net clearGuides
    incr kept
  }
}
puts "nets that keep their wires, without guides: $kept; nets to route: [llength $open] ([join $open {, }])"

set_level_routing_layers
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
global_route -congestion_iterations 30 -congestion_report_file $out_dir/reports/congestion_$eco.rpt -verbose
detailed_route -droute_end_iter 64 -output_drc $out_dir/reports/${eco}_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "routing violations: $violations"
if {$violations != 0} {
  error "$eco: the route ended with $violations violations"
}
set unrouted {}
foreach name $open {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "$eco: nets left without wires: $unrouted"
}
write_db $out_dir/$::env(ECO_TO)
