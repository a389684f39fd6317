source flow/platform.tcl
set out_dir $::env(OUT_DIR)
set design $::env(DESIGN)

read_db $out_dir/8_stitch.odb
read_timing_libs SS {*}$::env(EXTRA_LIBS)
read_constraints constraints/$design.sdc
set_wire_parasitics
set_dont_use $repair_dont_use_cells
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Timing repair otherwise replaces an input's buffer with a large one whose pin load slows the port
# itself by about 70 ps, out of budgets that leave 400 ps inside.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(ray|res|fill|ahb)_} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend port_buffers [get_cells [$inst getName]]
    }
  }
}
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
}
puts "port buffers kept: [llength $port_buffers]"

# electrical and setup repair
# Synthesis adds no buffers, so on the top the high-fanout nets (scan_en above all) are first split
# by gain (-pre_placement), which is far faster than repair_design alone on an unbuffered netlist.
if {$::env(GAIN_BUFFERING)} {
  repair_design -pre_placement
}
repair_design
repair_timing -setup -setup_margin 10 -max_passes 200 -repair_tns 100
report_design_area

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/9_placed.odb
