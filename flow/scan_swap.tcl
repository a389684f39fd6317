source flow/platform.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/5_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}

# swap each flop for its scan twin under the same name
# SDFH has two more pins than DFFHQN, so odb cannot swap the master in place.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[[$inst getMaster] isSequential]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

set report [open $out_dir/reports/scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "not scanned [llength $kept]"
foreach line $kept {
  puts $report "  $line"
}
close $report
puts "scan swap: $swapped flops, [llength $kept] sequential cells left as they are"

write_db $out_dir/6_scan.odb
