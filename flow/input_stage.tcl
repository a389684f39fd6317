# cells that join the input stage's region
# Buffers added after global placement join no group, so the legalizer moves the port buffers, hold
# cells and clock leaf buffers of the stage out of its region, and a deeper region then leaves them
# beyond its search (runs/top_route.rst). A buffer, inverter or delay cell inside the region, or
# within 5 um of it, joins the stage where its loads are all members or ports and one of its loads or
# its driver is a member; repeated until none joins, so that chains join whole. Returns the number
# that joined. (Without the bound, the buffers of the scan inputs whose chains start in the stage
# joined it and were moved 565 um from their pins.)
proc join_input_stage {} {
  set block [ord::get_db_block]
  set group [$block findGroup input_stage]
  if {$group eq "NULL"} {
    return 0
  }
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set joined 0
  while {1} {
    set added 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL"} continue
      set master [$inst getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} continue
      lassign [$inst getLocation] x y
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
      set output [driver_of_inst $inst]
      set inputs [input_nets $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength $inputs] != 1} continue
      set member 0
      set outside 0
      set loads 0
      foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} continue
        incr loads
        if {[[$iterm getInst] getGroup] eq "NULL"} {
          set outside 1
        } else {
          set member 1
        }
      }
      if {$outside || $loads + [llength [[$output getNet] getBTerms]] == 0} continue
      set driver [driver_of [lindex $inputs 0]]
      if {$driver ne "NULL" && [[$driver getInst] getGroup] ne "NULL"} {
        set member 1
      }
      if {!$member} continue
      $group addInst $inst
      incr added
    }
    incr joined $added
    if {$added == 0} break
  }
  return $joined
}
