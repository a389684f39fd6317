source flow/platform.tcl
source flow/input_stage.tcl
set out_dir $::env(OUT_DIR)
set design $::env(DESIGN)

read_db $out_dir/6_scan.odb
read_timing_libs SS {*}$::env(EXTRA_LIBS)
read_constraints constraints/$design.sdc
set_wire_parasitics
set_dont_use $repair_dont_use_cells

# input stage below its pins
# The registers of an input stage are held in a region at the north end of the spine channel, so
# that no input pin drives a long wire. Sized at half density, the north end of the channel reached 76
# to 81% of cell area after repair, with about 2,400 pins in 10 um squares, and the detailed route
# did not converge (runs/top_route.rst); the region is sized at 35%, and the stage's port buffers,
# hold cells and clock buffers join it (flow/input_stage.tcl).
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
  set depth [expr {round($area / ($east - $west) / 0.35)}]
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

# write registers beside their SRAM pair
# Each SRAM pair stores one part of the word, and each write register drives the data pins of one
# pair through an inverter. Global placement pulls all of them up to the input stage, whose outputs
# they read, and the stage's mux, the registers and the parts' data nets then overflowed the
# north end of the channel in global routing. Moved there after global placement, they raised the
# channel beside the pairs from 57% to 75% of cell area in 10 um squares, and the detailed route
# there did not converge (runs/top_clock.rst). So each register and the inverters behind it are
# laid in the channel's rows level with the data pin that they drive, outward from the middle of
# the channel, and held (FIRM) through global placement, which spreads the other cells around them.
if {$::env(SRAM_WRITE_PLACE)} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bank_a_east 0
  set bank_b_west [[$block getCoreArea] xMax]
  set chains {}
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
      lappend chains [list $y $chain]
    }
  }
  if {![llength $chains]} {
    error "no write register drives an SRAM's data pins"
  }
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core_south [[$block getCoreArea] yMin]
  set west [expr {$bank_a_east + round(2.16 * $dbu)}]
  set east [expr {$bank_b_west - round(2.16 * $dbu)}]
  set middle [expr {($west + $east) / 2 / $site_width * $site_width}]
  # each row's extent east and west of the middle
  set extents [dict create]
  set placed 0
  foreach entry [lsort -integer -index 0 $chains] {
    lassign $entry y all
    # a register that drives both SRAMs of its pair is laid once, by its first pin
    set chain {}
    foreach cell $all {
      if {[$cell getPlacementStatus] ne "FIRM"} {
        lappend chain $cell
      }
    }
    if {![llength $chain]} continue
    set width 0
    foreach cell $chain {
      incr width [[$cell getMaster] getWidth]
    }
    set home [expr {round(double($y - $core_south - $row_height / 2) / $row_height)}]
    set done 0
    for {set step 0} {$step < 40 && !$done} {incr step} {
      foreach row [list [expr {$home + $step}] [expr {$home - $step}]] {
        if {![dict exists $extents $row]} {
          dict set extents $row [list $middle $middle]
        }
        lassign [dict get $extents $row] low high
        if {$high - $middle <= $middle - $low} {
          if {$high + $width > $east} continue
          set x $high
          dict set extents $row [list $low [expr {$high + $width}]]
        } else {
          if {$low - $width < $west} continue
          set x [expr {$low - $width}]
          dict set extents $row [list [expr {$low - $width}] $high]
        }
        foreach cell $chain {
          $cell setLocation $x [expr {$core_south + $row * $row_height}]
          $cell setPlacementStatus FIRM
          incr x [[$cell getMaster] getWidth]
          incr placed
        }
        set done 1
        break
      }
    }
    if {!$done} {
      error "no room in the channel for the write register chain of [[lindex $all end] getName]"
    }
  }
  puts "write registers and their inverters laid beside their SRAM pairs: $placed cells in [llength $chains] chains"
}

# gain buffering
# Synthesis adds no buffers, so on the top the high-fanout nets (scan_en above all) are first split
# by gain (-pre_placement), which is far faster than repair_design alone on an unbuffered netlist.
# It runs ahead of global placement, which spreads its buffers: added after it, they raised the
# channel beside the SRAM pairs by another 6% of cell area (runs/top_clock.rst).
if {$::env(GAIN_BUFFERING)} {
  repair_design -pre_placement
  puts "cells joining the input stage: [join_input_stage]"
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
