source flow/platform.tcl
source flow/input_stage.tcl
set out_dir $::env(OUT_DIR)
set design $::env(DESIGN)

read_db $out_dir/8_stitch.odb
read_timing_libs SS {*}$::env(EXTRA_LIBS)
read_constraints constraints/$design.sdc
set_wire_parasitics
set_dont_use $repair_dont_use_cells

# The write registers and inverters placed beside their SRAM pairs ahead of global placement
# (flow/global_place.tcl) are legalized with the rest.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# scan enable as a tree by position (flow/scan_enable.tcl)
if {[info exists ::env(SCAN_ENABLE_TREE)] && $::env(SCAN_ENABLE_TREE)} {
  source flow/scan_enable.tcl
  scan_enable_tree
  estimate_parasitics -placement
}

set port_buffers [data_port_buffers]
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
}
puts "port buffers kept: [llength $port_buffers]"

# electrical and setup repair
repair_design
repair_timing -setup -setup_margin 10 -max_passes 200 -repair_tns 100
report_design_area

puts "cells joining the input stage: [join_input_stage]"
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/9_placed.odb
