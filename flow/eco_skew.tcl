source flow/platform.tcl
source flow/input_stage.tcl
source flow/eco_lib.tcl
set out_dir $::env(OUT_DIR)
set design $::env(DESIGN)
set target $::env(ECO_SKEW_TARGET)
set buffer_cell $::env(ECO_SKEW_BUFFER)

# Skew ECO on the routed top, after the slew ECO: the clk flops of the top whose clock arrives at SS
# more than ECO_SKEW_TARGET before the latest top flop's, on the extracted wires of that route, get
# one clock buffer behind the clock gate that they sit behind, beside the gate, which delays every
# flop behind that gate alike. Only the new buffers are placed (every other cell is locked), and only
# the gate's output net and the new net lose or lack wires; flow/eco_open_route.tcl routes them
# around every other wire, which stays as routed. Arrivals are taken as scripts/flat_timing.tcl
# takes them (the late arrival of the rising clk edge at each flop clock pin). On the final layout of
# the slew ECO the skew over both levels read 100.4 ps at SS, from the input registers of the ray
# setup behind the third clone of its input gate, whose tree of BUFx12 cells reaches its 57 flops
# at 418 to 426 ps, to 518.8 ps in the candidate queue; the next earliest group reads 426.7 ps and
# the tiles' earliest flop 428.5 ps (runs/top_skew_eco.rst).
read_db $out_dir/14_eco_slew.odb
read_corner_libs {SS} {*}$::env(EXTRA_LIBS)
set ::clock_tree_built 1
read_constraints constraints/$design.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# the extracted wires of the route, from a session of its own (flow/eco_fix_extract.tcl)
read_spef $out_dir/eco_skew_routed.spef
puts "routed, before the skew ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# arrivals of the rising clk edge at the top's flops, in ps, earliest first
proc top_arrivals {} {
  set clock [sta::find_clock clk]
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    # as in scripts/flat_timing.tcl, a flop whose latest arrival is not of clk is not counted
    if {$path eq "NULL" || ![regexp {clk ([v^]) \(clock prop\)} [$path tag] -> edge]} continue
    set edge_time [$clock time [expr {$edge eq "^" ? "rise" : "fall"}]]
    lappend arrivals [list [expr {([$path arrival] - $edge_time) * 1e12}] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  puts [format "top flops at SS: %d, earliest %.1f ps at %s, latest %.1f ps at %s, skew %.1f ps" \
    [llength $arrivals] $earliest $earliest_pin $latest $latest_pin [expr {$latest - $earliest}]]
  return $arrivals
}
set arrivals [top_arrivals]
set latest [lindex $arrivals end 0]
set bound [expr {$latest - $target}]

# the clock gate above each early flop: the clock net is followed up through buffers and inverters
proc gate_above {pin_name} {
  set block [ord::get_db_block]
  set pin [get_pins $pin_name]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "skew ECO: the clock net [$net getName] above $pin_name has no driving cell"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list $inst $net]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      error "skew ECO: [$inst getName] ($master) above $pin_name is neither a buffer nor a clock gate"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "skew ECO: no clock gate within 20 cells above $pin_name"
}

set gates [dict create]
set early 0
foreach arrival $arrivals {
  lassign $arrival time pin_name
  if {$time >= $bound} break
  incr early
  lassign [gate_above $pin_name] inst net
  dict set gates [$inst getName] $net
}
puts [format "flops before %.1f ps: %d, behind %d clock gates: %s" $bound $early [dict size $gates] \
  [join [dict keys $gates] {, }]]

eco_snapshot $block
set dbu [$block getDbUnitsPerMicron]
set count 0
set gate_nets {}
set master [[ord::get_db] findMaster $buffer_cell]
if {$master eq "NULL"} {
  error "skew ECO: no cell $buffer_cell"
}
dict for {gate_name net} $gates {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    error "skew ECO: the gate's net [$net getName] has a port"
  }
  lassign [$driver getAvgXY] found dx dy
  if {!$found} {
    error "skew ECO: no position for $gate_name"
  }
  set location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
  set type [$net getSigType]
  # the buffer drives the gate's loads on a new net; odb's edits reach the timer through its callbacks
  set buffer [odb::dbInst_create $block $master eco_skew_buf$count]
  set buffer_out [odb::dbNet_create $block eco_skew_net$count]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $buffer_out
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_out
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  # both nets of the buffer are clock nets, as the gate's net was
  set buffer_nets {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set buffer_net [$iterm getNet]
      $buffer_net setSigType $type
      lappend buffer_nets [$buffer_net getName]
      lappend gate_nets $buffer_net
    }
  }
  puts "skew ECO: [$net getName] ($type), [llength $loads] loads behind eco_skew_buf$count at $location um;\
    nets [join $buffer_nets {, }]"
  incr count
}

set changed [eco_place_changed $block]
# eco_remove_wires takes signal nets; the gates' nets are clock nets, so their wires go here
lassign [eco_remove_wires $block $changed] touched destroyed
foreach net $gate_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "skew ECO: [llength $changed] new cells, $touched signal nets changed, $destroyed wires removed"
if {[llength $changed] != $count} {
  error "skew ECO: $count buffers inserted but [llength $changed] cells changed"
}
puts "after the skew ECO, the new nets without wires:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
top_arrivals
file delete $out_dir/eco_skew_routed.spef
write_db $out_dir/15_eco_skew_repair.odb
