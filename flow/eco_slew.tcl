source flow/platform.tcl
source flow/input_stage.tcl
source flow/eco_lib.tcl
set out_dir $::env(OUT_DIR)
set design $::env(DESIGN)
set target $::env(ECO_SLEW_TARGET)
set buffer_cell $::env(ECO_SLEW_BUFFER)
set near_um 10.0

# Slew ECO on the routed top, after the timing ECO's full reroute: every net with a pin whose slew
# at SS on the extracted wires of that route is over ECO_SLEW_TARGET gets a buffer beside its
# driver, which takes over the loads that lie more than 10 um from the driver; the nearer loads stay
# on the driver. Only the new buffers are placed (every other cell is locked), and only the nets
# whose pins change lose their wires; flow/eco_open_route.tcl routes them around every other wire,
# which stays as routed. The reroute of the timing ECO left the scan links of the row stage, which
# also drive the ray inputs of two tiles each, over 320 ps at SS (runs/top_margins.rst).
read_db $out_dir/13_eco.odb
read_corner_libs {SS} {*}$::env(EXTRA_LIBS)
set ::clock_tree_built 1
read_constraints constraints/$design.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# the extracted wires of the route, from a session of its own (flow/eco_fix_extract.tcl), since
# extraction takes the router's patches off the wires in memory
read_spef $out_dir/eco_slew_routed.spef
puts "routed, before the slew ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

# the pins over the target: the limit lowered to the target in this session only, and its report
# read line by line; a line of another form stops the stage
set_max_transition $target [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set text [sta::redirect_string_end]
set over {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
      || [regexp {^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin slew]} {
    error "slew ECO: cannot read the line '$line' of the slew report"
  }
  lappend over $pin
}
puts "pins over $target ps at SS: [llength $over]"

# the nets of those pins, by their driver
set nets [dict create]
foreach pin_name $over {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  if {[llength $net] != 1} {
    error "slew ECO: no single net at $pin_name"
  }
  dict set nets [get_full_name $net] $net
}

eco_snapshot $block
set dbu [$block getDbUnitsPerMicron]
set count 0
dict for {name net} $nets {
  set db_net [sta::sta_to_db_net $net]
  set driver ""
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength [$db_net getBTerms]] > 0} {
    error "slew ECO: $name has no driving cell or has a port, which this stage does not buffer"
  }
  lassign [$driver getAvgXY] found dx dy
  if {!$found} {
    error "slew ECO: no position for the driver of $name"
  }
  set far {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "slew ECO: no position for a load of $name"
    }
    set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
    if {$distance > $near_um} {
      lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $far] == 0} {
    error "slew ECO: $name has no load farther than $near_um um from its driver"
  }
  set location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
  insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $far -location $location \
    -buffer_name eco_slew_buf$count -net_name eco_slew_net$count
  puts "slew ECO: $name, [llength $far] of [llength $loads] loads behind eco_slew_buf$count at $location um"
  incr count
}

set changed [eco_place_changed $block]
lassign [eco_remove_wires $block $changed] touched destroyed
puts "slew ECO: [llength $changed] new cells, $touched nets changed, $destroyed wires removed"
if {[llength $changed] != $count} {
  error "slew ECO: $count buffers inserted but [llength $changed] cells changed"
}
file delete $out_dir/eco_slew_routed.spef
write_db $out_dir/14_eco_slew_repair.odb
