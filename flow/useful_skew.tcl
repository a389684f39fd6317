# useful skew where sizing cannot mend setup
# A register whose setup slack is below BELOW ps while every path that it launches has room is
# clocked later: its clock pin moves to a BUFx2 of its own on its leaf net, one a round, as long as
# the paths that it launches keep MARGIN ps after STEP ps, the most that the buffer is taken to add.
# Returns the number of registers moved.
proc skew_round {step margin below} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $below] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  set by_net [dict create]
  foreach end $ends {
    lassign $end pin slack
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set room ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set out_slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$room eq "" || $out_slack < $room} {
        set room $out_slack
      }
    }
    if {$room eq "" || $room - $step < $margin} continue
    dict lappend by_net [[$clock_pin getNet] getName] $inst
  }
  set moved 0
  dict for {net_name insts} $by_net {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lappend pins [$inst getName]/CLK
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $insts]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins \
      -location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]] \
      -buffer_name clkskew -net_name clkskew_net
    incr moved $count
    puts "useful skew: $count registers of $net_name one buffer later"
  }
  return $moved
}
