source flow/platform.tcl
suppress_msg 1212

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "rti_top"}]
set clock_mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "propagated"}]
set view "$corner $mode"

proc result {name ok text} {
  global view failures
  if {$ok} {
    puts "PASS $name $view: $text"
  } else {
    puts "FAIL $name $view: $text"
    incr failures
  }
}
set failures 0

# a command's messages, caught to be judged
proc quietly {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "\n$message"
  }
  return [list $failed $text]
}

proc stop {name text} {
  result $name 0 $text
  exit 1
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

proc is_repeater {cell} {
  global repeaters
  set ref [get_property $cell ref_name]
  if {![info exists repeaters($ref)]} {
    set lib_cell [get_lib_cells -of_objects $cell]
    set repeaters($ref) [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
  }
  return $repeaters($ref)
}

proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set edge_name ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set edge_name [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $edge_name
}

# inputs of the level
if {$level eq "rti_top"} {
  set inputs {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF}
} elseif {$level eq "rti_tile"} {
  set inputs {TILE_NETLIST TILE_SPEF}
} else {
  stop inputs "unknown level $level"
}
foreach variable $inputs {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    stop inputs "$variable does not name a readable file"
  }
}

# libraries of every threshold flavour at this corner
foreach flavour {LVT RVT SLVT} {
  foreach lib [corner_libs $corner] {
    read_liberty [string map [list _LVT_ _${flavour}_] $lib]
  }
}
read_liberty $sram_lib

# both levels, the tile's netlist standing in for its abstract
lassign [quietly {
  read_verilog $::env(TILE_NETLIST)
  if {$level eq "rti_top"} {
    read_verilog $::env(TOP_NETLIST)
  }
  link_design $level
}] failed text
puts $text
set missing {}
foreach {line module} [regexp -all -inline {module (\S+) not found} $text] {
  if {![string match TAPCELL* $module] && ![string match FILLER* $module] && ![string match DECAP* $module]} {
    lappend missing $module
  }
}
if {$failed || [llength $missing]} {
  stop link "$level does not link ([lsort -unique $missing])"
}
set tiles {}
if {$level eq "rti_top"} {
  set tiles [get_cells -quiet -filter "ref_name == rti_tile" *]
  if {![llength $tiles]} {
    stop link "no instance of rti_tile in the top netlist"
  }
  result link 1 "rti_top linked with [llength $tiles] tiles ([lmap tile $tiles {get_full_name $tile}]) from the tile netlist"
} else {
  result link 1 "rti_tile linked alone"
}

# parasitics, the top once and the tile once for each instance
lassign [quietly {
  if {$level eq "rti_top"} {
    read_spef $::env(TOP_SPEF)
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
  } else {
    read_spef $::env(TILE_SPEF)
  }
}] failed text
set complaints [lsearch -all -inline -regexp [split $text "\n"] {Warning|Error}]
if {$failed || [llength $complaints]} {
  puts [join [lrange $complaints 0 19] "\n"]
  stop annotation "[llength $complaints] complaints while reading the SPEF files"
}

# Drivers of nets without a load (unused inputs, spare SRAM outputs, ties of floating pins) have
# no parasitics in any extraction, so only a driver with a load counts as unannotated.
lassign [quietly {report_parasitic_annotation -report_unannotated}] failed text
set unannotated {}
set partial 0
set list ""
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set list unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
    set list partial
  } elseif {[regexp {^ (\S+)$} $line -> name] && $list ne ""} {
    if {$list eq "partial"} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set port [get_ports -quiet $name]
      if {![llength $port]} {
        stop annotation "driver $name of the annotation report not found"
      }
      set pin [sta::get_port_pin $port]
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $connected finish
    if {$loads} {
      lappend unannotated $name
    }
  } elseif {[string trim $line] ne ""} {
    stop annotation "unparsed line in the annotation report: $line"
  }
}
if {$failed || $list eq ""} {
  stop annotation "report_parasitic_annotation gave no summary"
}
puts [join [lrange $unannotated 0 19] "\n"]
result annotation [expr {![llength $unannotated] && $partial == 0}] \
  "[llength $unannotated] driven nets without parasitics, $partial partly annotated"

# constraints of the mode
# With the tree built, the SDC counts the port budgets from the mean clock arrival of both levels.
set ::SIGNOFF_MODE $mode
if {$clock_mode eq "propagated"} {
  set ::clock_tree_built 1
}
read_constraints constraints/$level.sdc
if {$clock_mode eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# scan_en held at its loads in shift
# OpenSTA passes only the falling edge through an ICG whose SE is held at 1, because the condition
# (ENA) + (!ENA * SE) of its fall-only CLK to GCLK arc is then true and disables the unconditional
# arc that carries the rising edge. The constant is therefore moved from the port to the loads of
# the scan_en tree, and the gates' SE pins are left free, so their enables are also timed in shift.
if {$mode eq "shift"} {
  set scan_en [get_ports scan_en]
  if {[sta::pin_case_logic_value [sta::get_port_pin $scan_en]] eq "X"} {
    stop shift_setup "scan_en is not held by case analysis in the shift mode"
  }
  set held {0 {} 1 {}}
  set freed 0
  set drivers [list [sta::get_port_pin $scan_en]]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {![$pin is_load] || ![$pin is_leaf]} continue
      set cell [get_cells -of_objects $pin]
      if {[is_repeater $cell]} {
        lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[string match ICG* [get_property $cell ref_name]]} {
        incr freed
      } else {
        set value [sta::pin_sim_logic_value $pin]
        if {$value ni {0 1}} {
          stop shift_setup "scan_en gives [get_full_name $pin] no constant"
        }
        dict lappend held $value $pin
      }
    }
    $connected finish
  }
  unset_case_analysis $scan_en
  foreach value {0 1} {
    if {[llength [dict get $held $value]]} {
      set_case_analysis $value [dict get $held $value]
    }
  }
  puts "NOTE shift_setup $view: scan_en held at [llength [dict get $held 1]] pins at 1 and\
    [llength [dict get $held 0]] at 0, the SE pins of $freed clock gates left free"
}

if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_constraints $::env(EXTRA_SDC)
  puts "NOTE constraints $view: $::env(EXTRA_SDC) read after the mode"
}

# clock arrival at every register
# A register whose active edge never arrives is left out of setup and hold without a word, so each
# one is counted here. Those behind a clock gate are found from the gates through the buffers and
# inverters of the tree.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
set behind_gate [dict create]
foreach gate $gates {
  set drivers [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {![$pin is_load] || ![$pin is_leaf]} continue
      set cell [get_cells -of_objects $pin]
      if {[is_repeater $cell]} {
        lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        dict set behind_gate [get_full_name $pin] [get_full_name $gate]
      }
    }
    $connected finish
  }
}

sta::worst_slack_cmd max
set registers 0
set gated 0
set unclocked {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} continue
  incr registers
  set name [get_full_name $pin]
  if {[dict exists $behind_gate $name]} {
    incr gated
  }
  set edge [active_edge $pin]
  set path [expr {$edge eq "" ? "NULL" : [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]}]
  if {$path eq "NULL" || ![regexp {\(clock \w+\)} [$path tag]]} {
    lappend unclocked [expr {[dict exists $behind_gate $name] ? "$name (behind [dict get $behind_gate $name])" : $name}]
  }
}
set arrival_text "[expr {$registers - [llength $unclocked]}] of $registers registers with a clock arrival at\
  their active edge, $gated of them behind [llength $gates] clock gates"
if {[llength $unclocked]} {
  append arrival_text ". Without an arrival: [llength $unclocked], [lrange $unclocked 0 9]"
}
result clock_arrival [expr {$registers > 0 && ![llength $unclocked]}] $arrival_text

# setup and hold
foreach {check side} {setup max hold min} {
  set slack [sta::worst_slack_cmd $side]
  if {abs($slack) > 1e-3} {
    result $check 0 "no constrained path"
    continue
  }
  result $check [expr {$slack >= 0.0}] [format "worst slack %.1f ps, total negative %.1f ps" \
    [picoseconds $slack] [picoseconds [sta::total_negative_slack_cmd $side]]]
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# paths across the tile boundary, which neither level times alone
# In shift the chains cross the boundary at every tile's scan pins, so its hold is reported here too.
if {$level eq "rti_top"} {
  set boundary [get_pins -of_objects $tiles]
  foreach {check side} {setup max hold min} {
    lassign [quietly {report_checks -path_delay $side -through $boundary -format slack_only -digits 1}] failed text
    set worst ""
    foreach line [split $text "\n"] {
      if {[regexp {^\S+\s+(-?[0-9.]+)$} $line -> slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      } elseif {[string match "Warning *" $line]} {
        puts $line
      } elseif {![regexp {^Group\s+Slack$|^-+$|^\s*$|^No paths found\.$} $line]} {
        stop $check "unparsed line in the boundary report: $line"
      }
    }
    if {$failed || $worst eq ""} {
      result $check 0 "no path through the [llength $boundary] tile pins"
      continue
    }
    puts "NOTE $check $view: worst slack $worst ps across the tile boundary"
    report_checks -path_delay $side -through $boundary -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}

# insertion and skew over the clk flops of both levels
# The late arrival of the active clock edge at each flop clock pin is taken, so skew is the latest
# less the earliest arrival at this corner. Clock gates and the SRAMs are not flops, and a flop
# without an arrival has failed clock_arrival above.
if {$clock_mode ne "propagated"} {
  result insertion 0 "clocks are ideal, so there is no tree to measure"
  result skew 0 "clocks are ideal, so there is no tree to measure"
  exit 1
}
# clock_arrivals NAME: {arrival pin} of every cell flop that the clock NAME reaches, in ps
proc clock_arrivals {name} {
  set clock [sta::find_clock $name]
  set arrivals {}
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || ![regexp "$name (\[v^\]) \\(clock prop\\)" [$path tag] -> edge]} continue
    set edge_time [$clock time [expr {$edge eq "^" ? "rise" : "fall"}]]
    lappend arrivals [list [picoseconds [expr {[$path arrival] - $edge_time}]] [get_full_name $pin]]
  }
  return $arrivals
}
proc mean_arrival {arrivals} {
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + [lindex $arrival 0]}]
  }
  return [expr {$sum / [llength $arrivals]}]
}
set arrivals [clock_arrivals clk]
if {![llength $arrivals]} {
  stop insertion "no flop has a clk arrival"
}
puts [format "NOTE mean insertion %s clk: %.1f ps over %d flops" $view [mean_arrival $arrivals] [llength $arrivals]]
if {$level eq "rti_top"} {
  set hclk_arrivals [clock_arrivals hclk]
  if {![llength $hclk_arrivals]} {
    stop insertion "no flop has an hclk arrival"
  }
  puts [format "NOTE mean insertion %s hclk: %.1f ps over %d flops" $view [mean_arrival $hclk_arrivals] \
    [llength $hclk_arrivals]]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set insertion_text [format "%.1f ps at %s over %d flops" $latest $latest_pin [llength $arrivals]]
set skew [expr {$latest - $earliest}]
set skew_text [format "%.1f ps, from %.1f ps at %s to %.1f ps at %s" $skew $earliest $earliest_pin $latest $latest_pin]

# The limits hold from the top's clk pin, so the tile alone only reports its own tree.
if {$level eq "rti_top" && $corner eq "SS"} {
  result insertion [expr {$latest <= 595.0}] "$insertion_text, limit 595 ps"
} else {
  puts "NOTE insertion $view: $insertion_text"
}
if {$level eq "rti_top"} {
  result skew [expr {$skew <= 100.0}] "$skew_text, limit 100 ps"
} else {
  puts "NOTE skew $view: $skew_text"
}

puts "NOTE session $view: $level timed, $failures checks failed"
exit [expr {$failures > 0}]
