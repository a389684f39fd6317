source flow/platform.tcl
set out_dir $::env(OUT_DIR)
set design $::env(DESIGN)

read_db $out_dir/9_placed.odb
read_timing_libs SS {*}$::env(EXTRA_LIBS)
read_constraints constraints/$design.sdc
set_wire_parasitics
estimate_parasitics -placement

set report $out_dir/reports/timing_placed.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report

# hresetn is timed as an hclk input into the slave registers
if {[llength [get_ports -quiet hresetn]]} {
  report_checks -from [get_ports hresetn] -path_delay max -digits 1 >> $report
  report_checks -from [get_ports hresetn] -path_delay min -digits 1 >> $report
}

# failing endpoints by unit
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
set ends [sta::redirect_string_end]
set units [dict create]
set worst [dict create]
foreach line [split $ends "\n"] {
  if {![regexp {^(\S+) .* (-?[0-9.]+) \(VIOLATED\)} $line -> endpoint slack]} continue
  set unit [lindex [split $endpoint "./"] 0]
  dict incr units $unit
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
}
set file [open $out_dir/reports/failing_endpoints.rpt w]
dict for {unit count} $units {
  puts $file [format "%-24s %6d endpoints, worst %8.1f ps" $unit $count [dict get $worst $unit]]
}
close $file

puts [format "placed at SS: worst slack %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
report_design_area
