source flow/platform.tcl
set out_dir $::env(OUT_DIR)
set design $::env(DESIGN)

read_db $out_dir/6_scan.odb
read_timing_libs SS {*}$::env(EXTRA_LIBS)
read_constraints constraints/$design.sdc
set_wire_parasitics
set_dont_use $repair_dont_use_cells

set mode_args [list -routability_driven]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend mode_args -timing_driven
}
global_placement {*}$mode_args -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# every supply pin on a supply net
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not connected"
}

write_db $out_dir/7_global.odb
