source flow/platform.tcl
set out_dir $::env(OUT_DIR)
set design $::env(DESIGN)

read_db $out_dir/8_stitch.odb
read_timing_libs SS {*}$::env(EXTRA_LIBS)
read_constraints constraints/$design.sdc
set_wire_parasitics
set_dont_use $repair_dont_use_cells

# write registers beside their SRAM pair
# Each SRAM pair stores one part of the word, and each write register drives the data pins of one
# pair through an inverter. Global placement pulls all of them up to the input stage, whose outputs
# they read, and the stage's mux, the registers and the parts' data nets then overflowed the
# north end of the channel in global routing. Each register and its inverter are moved into the
# channel level with the data pin that they drive, before repair and legalization.
if {$::env(SRAM_WRITE_PLACE)} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bank_a_east 0
  set bank_b_west [[$block getCoreArea] xMax]
  set targets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {[regexp {g_bank\\?\[0} [$inst getName]]} {
      set bank_a_east [expr {max($bank_a_east, [[$inst getBBox] xMax])}]
    } else {
      set bank_b_west [expr {min($bank_b_west, [[$inst getBBox] xMin])}]
    }
    foreach iterm [$inst getITerms] {
      if {![string match wd_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set chain {}
      set net [$iterm getNet]
      while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        lappend chain $source
        if {[regexp {^(SDF|DFF)} $master] || ![regexp {^(BUF|INV)} $master]} break
        set net [lindex [input_nets $source] 0]
      }
      if {![llength $chain] || ![regexp {^(SDF|DFF)} [[[lindex $chain end] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      foreach cell $chain {
        dict set targets [$cell getName] [list $cell $y]
      }
    }
  }
  set middle [expr {($bank_a_east + $bank_b_west) / 2}]
  dict for {name target} $targets {
    lassign $target cell y
    set master [$cell getMaster]
    $cell setLocation [expr {$middle - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
  }
  puts "write registers and their inverters moved beside their SRAM pairs: [dict size $targets]"
  if {![dict size $targets]} {
    error "no write register drives an SRAM's data pins"
  }
}
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

set port_buffers [data_port_buffers]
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
