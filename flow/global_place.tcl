source flow/platform.tcl
set out_dir $::env(OUT_DIR)
set design $::env(DESIGN)

read_db $out_dir/6_scan.odb
read_timing_libs SS {*}$::env(EXTRA_LIBS)
read_constraints constraints/$design.sdc
set_wire_parasitics
set_dont_use $repair_dont_use_cells

# input stage below its pins
# The registers of an input stage are held in a region at the north end of the spine channel,
# as deep as their area at half density, so that no input pin drives a long wire.
if {$::env(INPUT_STAGE) ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  set area 0
  foreach inst [$block getInsts] {
    if {![string match $::env(INPUT_STAGE).* [$inst getName]]} continue
    lappend members $inst
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  if {![llength $members]} {
    error "no instance of $::env(INPUT_STAGE)"
  }
  set west 0
  set east [[$block getCoreArea] xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    if {[regexp {g_bank\\?\[0} [$inst getName]]} {
      set west [expr {max($west, [$box xMax] + round(2.16 * $dbu))}]
    } else {
      set east [expr {min($east, [$box xMin] - round(2.16 * $dbu))}]
    }
  }
  set top [[$block getCoreArea] yMax]
  set depth [expr {round($area / ($east - $west) / 0.5)}]
  set region [odb::dbRegion_create $block input_stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west [expr {$top - $depth}] $east $top
  set group [odb::dbGroup_create $region input_stage]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "input stage: %d cells in %.1f by %.1f um at the north end of the channel" [llength $members] \
    [expr {double($east - $west) / $dbu}] [expr {double($depth) / $dbu}]]
}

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
