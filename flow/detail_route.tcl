source flow/platform.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/11_grt.odb

set_level_routing_layers
# a violation report after every pass (reports/route_drc.rpt-N.rpt), so that a route stopped before
# its end still shows where its violations lie; -drc_report_iter_step skips the first pass
set_debug_level DRT report 1
detailed_route \
  -droute_end_iter 64 -output_drc $out_dir/reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "routing violations: $violations"

write_db $out_dir/12_route.odb
