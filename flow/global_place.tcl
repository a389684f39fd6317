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

  # write registers beside their SRAM pair
  # Each pair stores one part of the word, and each write register drives the data pins of one
  # pair, through an inverter since the scan flops have only QN. Left free, the placer pulls all of them up to the input stage, whose outputs they read,
  # and the mux, the registers and the part's data nets then crowd the north end of the channel.
  # Each pair's write registers are held in the channel beside the pair instead, so that the word
  # runs down the channel once and each part's data nets stay short.
  set stage_bottom [expr {$top - $depth}]
  set parts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    set key [list [$box yMin] [expr {min([$box yMax], $stage_bottom)}]]
    foreach iterm [$inst getITerms] {
      if {![string match wd_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          dict set parts $key [$source getName] $source
          break
        }
        if {![regexp {^(BUF|INV)} $master]} break
        set net [lindex [input_nets $source] 0]
      }
    }
  }
  set index 0
  dict for {key registers} $parts {
    lassign $key bottom part_top
    set region [odb::dbRegion_create $block write_part_$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west $bottom $east $part_top
    set group [odb::dbGroup_create $region write_part_$index]
    dict for {name register} $registers {
      $group addInst $register
    }
    puts [format "write registers: %d beside the SRAM pair at y %.1f to %.1f um" [dict size $registers] \
      [expr {double($bottom) / $dbu}] [expr {double($part_top) / $dbu}]]
    incr index
  }
  if {$index == 0} {
    error "no write register drives an SRAM's data pins"
  }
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
