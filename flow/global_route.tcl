source flow/platform.tcl
source flow/input_stage.tcl
set out_dir $::env(OUT_DIR)
set design $::env(DESIGN)
set sdc constraints/$design.sdc
set corners {SS FF}

read_db $out_dir/10_cts.odb
read_corner_libs $corners {*}$::env(EXTRA_LIBS)
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use $repair_dont_use_cells

# routing
set_level_routing_layers
# ROUTE_ADJUSTMENTS lists layer ranges and the share of their tracks that the global router holds back.
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_iterations 30 -congestion_report_file $out_dir/reports/congestion.rpt -verbose

# repair on routed estimates
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {$::env(GRT_INCREMENTAL)} {
  global_route -start_incremental
}
set_dont_touch [data_port_buffers]
repair_design
repair_timing -setup -setup_margin 5 -max_passes 200 -repair_tns 100
unset_dont_touch [data_port_buffers]
if {$::env(GRT_HOLD_REPAIR)} {
  if {[catch {repair_timing -hold -hold_margin [expr {$::env(HOLD_MARGIN) * 2 / 3}] -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
    puts "hold repair stopped: $message"
  }
}
puts "cells joining the input stage: [join_input_stage]"
detailed_placement
# On the top the incremental end stopped with GRT-0228 (an edge usage of 65535 after repair), so
# the top is routed again in full instead.
if {$::env(GRT_INCREMENTAL)} {
  global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repair.rpt
} else {
  global_route -congestion_iterations 30 -congestion_report_file $out_dir/reports/congestion_repair.rpt
}
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_design_area

write_db $out_dir/11_grt.odb
