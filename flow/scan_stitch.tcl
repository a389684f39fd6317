source flow/platform.tcl
set out_dir $::env(OUT_DIR)
set design $::env(DESIGN)

read_db $out_dir/7_global.odb
read_timing_libs SS {*}$::env(EXTRA_LIBS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_length 512
source flow/scan_lib.tcl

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

    set index [expr {$first + $chain}]
    set chain_flops [end_off_synchronizer $chain_flops $clock $index $report]
    stitch_chain $index $chain_flops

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
