source flow/platform.tcl
set level $::env(LEVEL)
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)

# kit warnings that every ASAP7 read gives
suppress_msg 1212

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $sram_lib
foreach lib $::env(BLOCK_LIBS) {
  read_liberty [string map [list _SS.lib _$corner.lib] $lib]
}

# a view is read with every warning fatal, since OpenSTA reads past much that it cannot use
proc read_view {command file} {
  sta::redirect_string_begin
  set failed [catch {$command $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "$file: $message"
  }
  if {[regexp -line {^(Warning|Error).*$} $text line]} {
    error "$file: $line"
  }
}

# the netlist
read_view read_verilog $views/$level.v
link_design $level
set instances [llength [get_cells *]]
set ports [llength [get_ports *]]

# the mode's constraints
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  read_view read_sdc $views/${level}_$mode.sdc
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_full_name $clock]
  }
  puts "VIEW sdc $mode: clocks [lsort $clocks], read on the netlist of $instances instances and $ports ports"
  if {$mode ne "func"} {
    exit
  }

  # the scan chain list, once, on the same netlist
  set chains $views/${level}_scan_chains.txt
  set file [open $chains]
  set lengths {}
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
      dict set lengths $index $length
      set listed($index) 0
      continue
    }
    set name [string trim $line]
    if {[llength [get_cells -quiet $name]] != 1} {
      error "$chains: chain $index names $name, which the netlist does not have"
    }
    incr listed($index)
  }
  close $file
  if {![dict size $lengths]} {
    error "$chains lists no chain"
  }
  set odd 0
  dict for {index length} $lengths {
    if {$listed($index) != $length} {
      error "$chains: chain $index gives $length flops and lists $listed($index)"
    }
    incr odd [expr {$length % 2}]
  }
  set longest [tcl::mathfunc::max {*}[dict values $lengths]]
  puts "VIEW scan chains: [dict size $lengths] chains, longest $longest flops, $odd of odd length and so inverting"
  exit
}

# the corner's timing model
set liberty $views/${level}_$corner.lib
read_view read_liberty $liberty
if {[get_lib_cells -quiet ${level}_$corner/$level] eq ""} {
  error "$liberty has no cell $level in library ${level}_$corner"
}
set model_pins [llength [get_lib_pins -quiet ${level}_$corner/$level/*]]
set file [open $liberty]
if {![regexp {comment\s*:\s*"([^"]+)"} [read $file] -> note]} {
  set note "no comment"
}
close $file
puts "VIEW liberty $corner: cell $level with $model_pins pins and buses, $note"

# the corner's parasitics
# A driver whose net has no load has no wire and so no parasitics: the unused input ports, the
# unused SRAM outputs and cells left without loads. Every driver with a load must be annotated.
set spef $views/${level}_$corner.spef
read_view read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "no annotation report for $spef"
}
set listed 0
set loaded {}
set unloaded 0
foreach line [split $text "\n"] {
  if {![regexp {^ +(\S+)$} $line -> name]} continue
  incr listed
  # an input port's net carries the port's name
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "$spef: the annotation report names $name, which the netlist does not have"
  }
  set loads {}
  if {$net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
if {$listed != $unannotated + $partial} {
  error "$spef: the annotation report counts [expr {$unannotated + $partial}] drivers and lists $listed"
}
if {[llength $loaded]} {
  puts [join [lrange $loaded 0 19] "\n"]
  error "$spef leaves [llength $loaded] drivers with loads unannotated in whole or in part"
}
puts "VIEW spef $corner: every driver with a load of $instances instances annotated, $unloaded drivers without a load"
