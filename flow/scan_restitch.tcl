# scan chains within clock groups, after the top's clock structure
# The stitch stage chains the flops by placement before the tree, so a link may join two registers
# whose clock paths part at the root, and the derates on the uncommon part alone cost about 30 ps
# of hold at FF. Here each clock's flops are ordered by the clock gate or buffer at gate depth
# above them, then by the leaf net below it, each as a serpentine by location, and the list is cut
# into the clock's chains. A link then parts at most at a leaf, except where one leaf, one gate or
# one chain ends and the next begins. The chain list is traced again from the database.
# gate_depth_cell comes from flow/clock_report.tcl, which the tree stage sources first.

source flow/scan_lib.tcl

# ITEMS {payload x y} as a serpentine over strips of STRIP um from north to south
proc serpentine {items strip} {
  set keyed {}
  foreach item $items {
    lassign $item payload x y
    set row [expr {int($y / $strip)}]
    lappend keyed [list $payload $row [expr {$row % 2 ? -$x : $x}]]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -decreasing -index 1 $keyed]
  set ordered {}
  foreach entry $keyed {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

proc mean_xy {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# the chains' links counted by where the clock paths of their two flops part
proc parted_links {scan_groups} {
  set parted [dict create leaf 0 gate 0 tap 0]
  foreach {clock first last} $scan_groups {
    for {set index $first} {$index <= $last} {incr index} {
      set previous ""
      foreach inst [traced_chain $index] {
        set net [[$inst findITerm CLK] getNet]
        set gate [gate_depth_cell $net]
        if {$previous ne ""} {
          lassign $previous previous_net previous_gate
          if {$net eq $previous_net} {
            dict incr parted leaf
          } elseif {$gate eq $previous_gate} {
            dict incr parted gate
          } else {
            dict incr parted tap
          }
        }
        set previous [list $net $gate]
      }
    }
  }
  return "scan links on one leaf [dict get $parted leaf], parting below a gate [dict get $parted gate], parting above a gate [dict get $parted tap]"
}

proc restitch_chains {scan_groups clocks out_dir} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $out_dir/reports/scan_restitch.rpt w]
  puts $report "before restitching: [parted_links $scan_groups]"
  puts "before restitching: [parted_links $scan_groups]"

  # flops of each clock by gate-depth cell and leaf net
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set clock [clock_root $clock_pin]
    if {$clock ni $clocks} continue
    set gate [gate_depth_cell [$clock_pin getNet]]
    if {$gate eq ""} {
      error "[$inst getName]: no clock gate or gate-depth buffer above its clock pin"
    }
    lassign [$inst getLocation] x y
    # a flat list of gate, leaf, {flop x y} for each clock
    dict lappend flops $clock $gate [[$clock_pin getNet] getName] [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  foreach {clock first last} $scan_groups {
    if {$clock ni $clocks} continue
    # nested order: gates, then leaves within a gate, then flops within a leaf
    set by_gate [dict create]
    foreach {gate leaf entry} [dict get $flops $clock] {
      dict lappend by_gate $gate [list $leaf $entry]
    }
    set gate_items {}
    dict for {gate members} $by_gate {
      set by_leaf [dict create]
      foreach member $members {
        lassign $member leaf entry
        dict lappend by_leaf $leaf $entry
      }
      set leaf_items {}
      set points {}
      dict for {leaf entries} $by_leaf {
        set leaf_points {}
        foreach entry $entries {
          lappend leaf_points [lrange $entry 1 2]
        }
        lappend leaf_items [list [serpentine $entries 2.16] {*}[mean_xy $leaf_points]]
        lappend points {*}$leaf_points
      }
      set ordered {}
      foreach leaf_flops [serpentine $leaf_items 10.0] {
        lappend ordered {*}$leaf_flops
      }
      lappend gate_items [list $ordered {*}[mean_xy $points]]
    }
    set all {}
    foreach gate_flops [serpentine $gate_items 40.0] {
      lappend all {*}$gate_flops
    }

    set count [expr {$last - $first + 1}]
    set size [expr {int(ceil(double([llength $all]) / $count))}]
    puts $report "$clock: [llength $all] flops under [dict size $by_gate] gates and gate-depth buffers, $count chains of up to $size"
    for {set chain 0} {$chain < $count} {incr chain} {
      set index [expr {$first + $chain}]
      set chain_flops [lrange $all [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
      set chain_flops [end_off_synchronizer $chain_flops $clock $index $report]
      stitch_chain $index $chain_flops
    }
  }

  puts $report [parted_links $scan_groups]
  puts "after restitching: [parted_links $scan_groups]"

  # the chain list, traced from the database
  set file [open $out_dir/scan_chains.txt w]
  foreach {clock first last} $scan_groups {
    for {set index $first} {$index <= $last} {incr index} {
      set chain_flops [traced_chain $index]
      puts $file "chain $index $clock [llength $chain_flops]"
      foreach inst $chain_flops {
        puts $file "  [$inst getName]"
      }
    }
  }
  close $file
  close $report
}
