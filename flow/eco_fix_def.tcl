source flow/platform.tcl
set out_dir $::env(OUT_DIR)

# Second timing ECO, the kept wires fixed: every net that keeps its wires is written as FIXED
# wiring, so that the detailed router, which reads a net's wiring type from its first path, leaves
# them as they are. Read back in a session of its own (flow/eco_fix_route.tcl).
read_db $out_dir/14_eco_fix_repair.odb
set block [ord::get_db_block]

# Pins where an earlier try of the route stopped with DRT-1231 (no access point), one "instance pin"
# a line (flow/eco_fix_route.sh): their nets lose their wires and are routed with the changed ones.
set pins_file $out_dir/eco_fix_open_pins.txt
if {[file exists $pins_file]} {
  set reopened 0
  set file [open $pins_file]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+(\S+)$} [string trim $line] -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "no instance $inst_name in the database"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr reopened
    }
  }
  close $file
  puts "nets routed again for pins without an access point: $reopened"
}
set kept 0
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} {
    incr open
  } else {
    $net setWireType FIXED
    incr kept
  }
}
puts "nets that keep their wires, written as fixed: $kept; nets to route: $open"
write_def $out_dir/eco_fix_kept.def
