# top clock structure
# The trunk, branches, taps and gate level are placed here from the floorplan. The tree builder
# then builds only the local trees below the gates and the ungated buffers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc to_um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc box_center {box} {
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# one clock cell at X Y, driven from INPUT_NET, with a new output net of its own name
proc clock_cell {name master_name x y input_net} {
  global block db
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set width [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {[to_dbu $x] - $width / 2}] [expr {[to_dbu $y] - $height / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [to_um [expr {$sum_x / $count}]] [to_um [expr {$sum_y / $count}]]]
}

# sink clusters of at most SPREAD um on each side, by halving the longer side
proc clusters {iterms spread} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs [to_um $x]
    lappend ys [to_um $y]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($width <= $spread && $height <= $spread) || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set values [expr {$width >= $height ? $xs : $ys}]
  set middle [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
  set low {}
  set high {}
  foreach iterm $iterms value $values {
    if {$value < $middle} {
      lappend low $iterm
    } else {
      lappend high $iterm
    }
  }
  if {![llength $low] || ![llength $high]} {
    return [list $iterms]
  }
  return [concat [clusters $low $spread] [clusters $high $spread]]
}

proc is_register {iterm} {
  return [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]
}

# floorplan
set clk_bterm [$block findBTerm clk]
set clk_net [$clk_bterm getNet]
set pin_box [[lindex [$clk_bterm getBPins] 0] getBBox]
lassign [box_center $pin_box] pin_x pin_y

set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]

set row_y {}
set stack_bottom 1e9
foreach row {0 1 2 3} {
  set box [[$block findInst u_tile$row] getBBox]
  lappend row_y [lindex [box_center $box] 1]
  set stack_bottom [expr {min($stack_bottom, [to_um [$box yMin]])}]
}

set bank_a_east 0.0
set bank_b_west 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  if {[regexp {g_bank\\?\[0} [$inst getName]]} {
    set bank_a_east [expr {max($bank_a_east, [to_um [$box xMax]])}]
  } else {
    set bank_b_west [expr {min($bank_b_west, [to_um [$box xMin]])}]
  }
}
set spine_x [expr {($bank_a_east + $bank_b_west) / 2}]
puts [format "clock pin %.1f %.1f, spine at x %.1f, tile stack down to y %.1f" $pin_x $pin_y $spine_x $stack_bottom]

# sinks of clk, before the structure moves them
set tile_pins {}
set sram_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "rti_tile"} {
    lappend tile_pins $iterm
  } elseif {$master eq "fakeram_256x128"} {
    lappend sram_pins $iterm
  } elseif {[string match ICG* $master]} {
    lappend gate_pins $iterm
  } elseif {[is_register $iterm]} {
    lappend register_pins $iterm
  } elseif {[$iterm isInputSignal]} {
    error "clk drives [$inst getName]/[[$iterm getMTerm] getName], which is no tile, sram, gate or register"
  }
}
puts "clk sinks: [llength $tile_pins] tile pins, [llength $sram_pins] sram pins, [llength $gate_pins] gates, [llength $register_pins] ungated registers"

# trunk: pin to the root tap at the same height, with the first buffer beside the pin
set trunk_cell BUFx16f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set trunk_x [expr {$core_x0 + 3.0}]
set net [clock_cell clk_trunk $trunk_cell $trunk_x $pin_y $clk_net]
set trunk_nets [list $clk_net $net]
set root_net [clock_cell clk_root $trunk_cell $spine_x $pin_y $net]
lappend trunk_nets $root_net

# north branch: a two-level split over the four tile rows, in the spine channel
set north_y [expr {([lindex $row_y 0] + [lindex $row_y 3]) / 2}]
set north_net [clock_cell clk_north $trunk_cell $spine_x $north_y $root_net]
lappend trunk_nets $north_net
set row_tap_nets {}
set channel_tap_nets {}
foreach pair {{0 1} {2 3}} {
  lassign $pair upper lower
  set split_y [expr {([lindex $row_y $upper] + [lindex $row_y $lower]) / 2}]
  set split_net [clock_cell clk_north_$upper$lower $trunk_cell $spine_x $split_y $north_net]
  lappend trunk_nets $split_net
  foreach row $pair {
    set y [lindex $row_y $row]
    lappend row_tap_nets [clock_cell clk_row_tap_$row $tap_cell [expr {$spine_x - 3.0}] $y $split_net]
    lappend channel_tap_nets [clock_cell clk_channel_tap_$row $tap_cell [expr {$spine_x + 3.0}] $y $split_net]
  }
}

# south branch: an H-tree over the south region to a four by four grid of area taps
set south_top [expr {$stack_bottom - 2.0}]
set south_width [expr {$core_x1 - $core_x0}]
set south_height [expr {$south_top - $core_y0}]
set center_x [expr {$core_x0 + $south_width / 2}]
set center_y [expr {$core_y0 + $south_height / 2}]
set south_net [clock_cell clk_south $trunk_cell $center_x $center_y $root_net]
lappend trunk_nets $south_net
set area_taps {}
foreach half {0 1} {
  set half_x [expr {$core_x0 + ($half + 0.5) * $south_width / 2}]
  set half_net [clock_cell clk_south_$half $trunk_cell $half_x $center_y $south_net]
  lappend trunk_nets $half_net
  foreach quarter {0 1} {
    set quarter_y [expr {$core_y0 + ($quarter + 0.5) * $south_height / 2}]
    set quarter_net [clock_cell clk_south_$half$quarter $tap_cell $half_x $quarter_y $half_net]
    lappend trunk_nets $quarter_net
    foreach column {0 1} {
      foreach row {0 1} {
        set x [expr {$core_x0 + (2 * $half + $column + 0.5) * $south_width / 4}]
        set y [expr {$core_y0 + (2 * $quarter + $row + 0.5) * $south_height / 4}]
        set name clk_area_tap_[expr {2 * $half + $column}][expr {2 * $quarter + $row}]
        lappend area_taps [list [clock_cell $name $tap_cell $x $y $quarter_net] $x $y]
      }
    }
  }
}

# the tap for a point: the channel tap of its row in the spine channel or level with the tile
# stack, else the nearest area tap
# A register that the placer left in a gap beside the tile stack went to the nearest area tap; the
# tree builder then spread that tap's tree over 140 um and moved the tap to the middle of it, onto
# the lowest tile, and the groups on that tap became the latest of the tree (runs/top_clock.rst).
set channel_west [expr {$bank_a_east - 2.0}]
set channel_east [expr {$bank_b_west + 2.0}]
proc tap_for {x y} {
  global channel_west channel_east stack_bottom row_y channel_tap_nets area_taps
  if {$y > $stack_bottom || ($x > $channel_west && $x < $channel_east && $y > $stack_bottom - 10.0)} {
    set best 0
    foreach row {0 1 2 3} {
      if {abs($y - [lindex $row_y $row]) < abs($y - [lindex $row_y $best])} {
        set best $row
      }
    }
    return [lindex $channel_tap_nets $best]
  }
  set best ""
  set best_distance 1e9
  foreach tap $area_taps {
    lassign $tap net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# tiles and srams on the row tap of their row
foreach iterm [concat $tile_pins $sram_pins] {
  lassign [box_center [[$iterm getInst] getBBox]] x y
  set best 0
  foreach row {0 1 2 3} {
    if {abs($y - [lindex $row_y $row]) < abs($y - [lindex $row_y $best])} {
      set best $row
    }
  }
  move_pins [list $iterm] [lindex $row_tap_nets $best]
}

# gate level: each gate at the centroid of its sinks, cloned where they spread, on its nearest tap
set gate_spread 50.0
set local_nets {}
set clone_count 0
foreach gate_pin $gate_pins {
  set gate [$gate_pin getInst]
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [clusters $sinks $gate_spread]
  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    if {$index == 0} {
      set inst $gate
      set net $gated_net
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$index]
      foreach pin {ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_clone$index]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      move_pins $group $net
      incr clone_count
    }
    set master [$inst getMaster]
    $inst setLocation [expr {[to_dbu $x] - [$master getWidth] / 2}] [expr {[to_dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    move_pins [list [$inst findITerm CLK]] [tap_for $x $y]
    lappend local_nets $net
    incr index
  }
}
puts "gate level: [llength $gate_pins] gates, $clone_count clones"

# ungated registers: a buffer at gate depth for each cluster of each tap
set ungated {}
foreach iterm $register_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend ungated [tap_for [to_um $x] [to_um $y]] $iterm
}
set index 0
dict for {tap_net iterms} $ungated {
  foreach group [clusters $iterms $gate_spread] {
    lassign [centroid $group] x y
    set net [clock_cell clk_ungated_$index BUFx4_ASAP7_75t_L $x $y $tap_net]
    move_pins $group $net
    lappend local_nets $net
    incr index
  }
}
puts "ungated registers: $index buffers"

# the tree builder also spreads each channel and area tap over its gates, so that a crowded tap
# gets buffer levels instead of one long star
foreach net $channel_tap_nets {
  lappend local_nets $net
}
foreach tap $area_taps {
  lappend local_nets [lindex $tap 0]
}

# double spacing for the trunk and branches, at the minimum width
# The kit's width table on M6 and M7 allows 32 nm and then 160 nm, and its rule deck forbids every
# even multiple of 32 nm (M6.W.3, M7.W.3): twice the width left a marker at each free end of an M6
# piece of the trunk (runs/top_signoff.rst).
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net [concat $trunk_nets $row_tap_nets $channel_tap_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach tap $area_taps {
  assign_ndr -ndr clock_trunk -net [[lindex $tap 0] getName]
}

# other clocks keep the stock tree, with their gates' nets listed so that they get one below
foreach clock_port {hclk} {
  set net [[$block findBTerm $clock_port] getNet]
  lappend local_nets $net
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend local_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
}
set local_net_names {}
foreach net $local_nets {
  lappend local_net_names [$net getName]
}
