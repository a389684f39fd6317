# Steps shared by the routes of the ECOs that keep every other net's wires (flow/eco_fix_def.tcl,
# flow/eco_open_route.tcl).

# Pins where an earlier try of the route stopped with DRT-1231 (no access point), one "instance pin"
# a line (flow/route_tries.sh): their nets lose their wires and are routed with the changed ones.
# Returns the count of nets whose wires were removed; a line of another form stops the script.
proc eco_reopen_pins {block pins_file} {
  if {![file exists $pins_file]} {
    return 0
  }
  set reopened 0
  set file [open $pins_file]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\S+)\s+(\S+)$} [string trim $line] -> inst_name pin_name]} {
      error "cannot read the line '$line' of $pins_file"
    }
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
  puts "nets routed again for pins without an access point: $reopened"
  return $reopened
}
