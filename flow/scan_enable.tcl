# scan enable distribution
# Gain buffering ahead of global placement splits scan_en, whose 24,790 sinks all have the same
# required time, into a chain: each buffer takes about 30 sinks and drives the next. Placed, the
# chain of the top ran through 85 BUFx24 cells, 4.3 ns from the port to its last tile pin, and
# broke the slew limit at its end (runs/top_route.rst). Here that chain is removed after global
# placement and the sinks get a tree by position: halved twice on the longer side at each level,
# a buffer at the centroid of each part, down to leaves of at most 32 sinks within 40 um.

proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set ::scan_enable_dbu $dbu

  # the port buffer stays; the tree starts at its output
  set port_net [[$block findBTerm scan_en] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "scan_en should drive one port buffer, it drives [llength $loads] pins"
  }
  set port_buffer [[lindex $loads 0] getInst]
  set root_net [[$port_buffer findITerm Y] getNet]

  # buffers and sinks below the port buffer
  set buffers {}
  set tree_nets {}
  set sinks {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        lappend tree_nets $output
        lappend queue $output
      } else {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "scan enable sink [$inst getName]/[[$iterm getMTerm] getName] has no position"
        }
        lappend sinks [list $iterm $x $y]
      }
    }
  }
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $tree_nets {
    odb::dbNet_destroy $net
  }
  puts "scan enable: [llength $buffers] buffers of the gain-buffered net removed, [llength $sinks] sinks"

  # blocks that a buffer must not land on
  set ::scan_enable_blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set margin [expr {2 * $dbu}]
      lappend ::scan_enable_blocks [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set core [$block getCoreArea]
  set ::scan_enable_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set ::scan_enable_count 0
  set ::scan_enable_depth 0

  lassign [scan_enable_node $sinks 1] input x y
  $input connect $root_net
  puts "scan enable tree: $::scan_enable_count buffers, $::scan_enable_depth levels below the port buffer"
}

# a point moved off any block onto its nearest free side, and into the core
proc scan_enable_free_point {x y} {
  foreach pass {1 2 3} {
    set moved 0
    foreach box $::scan_enable_blocks {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set sides [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
        set moved 1
      }
    }
    lassign $::scan_enable_core cx0 cy0 cx1 cy1
    set x [expr {min(max($x, $cx0), $cx1 - 2 * $::scan_enable_dbu)}]
    set y [expr {min(max($y, $cy0), $cy1 - 2 * $::scan_enable_dbu)}]
    if {!$moved} break
  }
  return [list $x $y]
}

# one buffer at the centroid of its loads; returns its input pin and position
proc scan_enable_buffer {master_name loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  lassign [scan_enable_free_point [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]] x y
  set name scan_en_tree_[incr ::scan_enable_count]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  foreach load $loads {
    [lindex $load 0] connect $net
  }
  return [list [$inst findITerm A] $x $y]
}

# halves of LOADS on the longer side of their box, split at the median
proc scan_enable_halves {loads} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

proc scan_enable_node {sinks level} {
  set ::scan_enable_depth [expr {max($::scan_enable_depth, $level)}]
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::scan_enable_dbu)}]
  if {[llength $sinks] <= 32 && $spread <= 40.0} {
    return [scan_enable_buffer BUFx6f_ASAP7_75t_L $sinks]
  }
  set children {}
  foreach half [scan_enable_halves $sinks] {
    if {[llength $half] < 2} {
      if {[llength $half]} {
        lappend children [scan_enable_node $half [expr {$level + 1}]]
      }
      continue
    }
    foreach quarter [scan_enable_halves $half] {
      if {[llength $quarter]} {
        lappend children [scan_enable_node $quarter [expr {$level + 1}]]
      }
    }
  }
  return [scan_enable_buffer BUFx12f_ASAP7_75t_L $children]
}
