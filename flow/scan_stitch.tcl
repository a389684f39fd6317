source flow/platform.tcl
set out_dir $::env(OUT_DIR)
set design $::env(DESIGN)

read_db $out_dir/7_global.odb
read_timing_libs SS {*}$::env(EXTRA_LIBS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_length 512

# a register that samples, within eight cells, a signal launched by another clock or an asynchronous port
proc samples_other_domain {inst clock} {
  set frontier [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        set port [$bterm getName]
        if {$port eq "rst_n" || ($port eq "hresetn" && $clock ne "hclk")} {
          return 1
        }
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[$source findITerm CLK] ne "NULL" && ![string match ICG* [[$source getMaster] getName]]} {
        if {[clock_root [$source findITerm CLK]] ne $clock} {
          return 1
        }
        continue
      }
      lappend next {*}[input_nets $source]
    }
    set frontier $next
  }
  return 0
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "[$inst getName]: clock pin not traced to a clock port"
  }
  dict lappend flops $clock $inst
}

# chains by location
# Each clock's flops are cut into equal bands from north to south, and each band is walked as a
# serpentine of 2.16 um strips, so a chain stays inside its own band.
set report [open $out_dir/reports/scan_chains.rpt w]
set order_file [open $out_dir/scan_chains.txt w]
foreach {clock first last} $::env(SCAN_GROUPS) {
  if {![dict exists $flops $clock]} {
    error "no scan flops on $clock"
  }
  set members [dict get $flops $clock]
  set count [expr {$last - $first + 1}]
  if {[llength $members] > $count * $max_length} {
    error "$clock has [llength $members] flops, more than $count chains of $max_length"
  }
  set by_y {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend by_y [list $inst $x $y]
  }
  set by_y [lsort -integer -decreasing -index 2 $by_y]
  set size [expr {int(ceil(double([llength $by_y]) / $count))}]

  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $by_y [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set keyed {}
    foreach entry $band {
      lassign $entry inst x y
      set strip [expr {int(double($y) / $dbu / 2.16)}]
      set key [expr {$strip % 2 ? -$x : $x}]
      lappend keyed [list $inst $strip $key]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -decreasing -index 1 $keyed]
    set chain_flops {}
    foreach entry $keyed {
      lappend chain_flops [lindex $entry 0]
    }

    # A chain must not end on a synchronizer's first stage, so the last other flop moves to the end.
    if {[samples_other_domain [lindex $chain_flops end] $clock]} {
      for {set i [expr {[llength $chain_flops] - 2}]} {$i >= 0} {incr i -1} {
        if {![samples_other_domain [lindex $chain_flops $i] $clock]} break
      }
      if {$i < 0} {
        error "chain $chain of $clock holds synchronizer stages only"
      }
      set moved [lindex $chain_flops $i]
      puts $report "chain [expr {$first + $chain}] would end on [[lindex $chain_flops end] getName], [$moved getName] moved to its end"
      set chain_flops [concat [lreplace $chain_flops $i $i] [list $moved]]
    }

    # stitch scan_in to SI, QN to SI, and QN to scan_out
    set index [expr {$first + $chain}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan ports of chain $index missing"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    foreach inst $chain_flops {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $net
      }
    }
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      set ties {}
      foreach iterm [$old getITerms] {
        lappend ties [$iterm getInst]
        if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          set ties {}
          break
        }
      }
      if {[llength $ties] && ![llength [$old getBTerms]]} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $net

    puts $report [format "chain %2d  %-5s  %4d flops  %4d inversions  first %s  last %s" $index $clock \
      [llength $chain_flops] [llength $chain_flops] [[lindex $chain_flops 0] getName] [[lindex $chain_flops end] getName]]
    puts $order_file "chain $index $clock [llength $chain_flops]"
    foreach inst $chain_flops {
      puts $order_file "  [$inst getName]"
    }
  }
}
close $report
close $order_file

# every endpoint constrained, now that no SI pin floats
read_constraints constraints/$design.sdc
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set text [sta::redirect_string_end]
puts -nonewline $text
if {[string trim $text] ne ""} {
  error "check_setup found unconstrained or unclocked logic"
}

write_db $out_dir/8_stitch.odb
