# clock arrival at every register of clk, the tiles' flops counted through their timing views
# Prints insertion, skew and the spread of the gate groups' means at each corner of the session.

source /opt/signoff/sdc.tcl

proc view_insertion {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    error "$lib_file has no max_clock_tree_path"
  }
  return $insertion
}

# the clock gate, clone or gate-depth buffer above a clock net through buffers, or ""
proc gate_depth_cell {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clk_ungated_* [$inst getName]]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [lindex [input_nets $inst] 0]
  }
}

# the gate group of a clock pin, clones counted with their gate
proc group_of {iterm} {
  set cell [gate_depth_cell [$iterm getNet]]
  if {$cell eq ""} {
    return "none"
  }
  return [regsub {_clone[0-9]+$} $cell ""]
}

proc clock_report {label tile_lib} {
  set block [ord::get_db_block]
  set times [dict create]
  set groups [dict create]

  # top registers
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne "clk"} continue
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set group [group_of [$inst findITerm CLK]]
      dict for {corner seconds} $corners {
        set time [expr {$seconds * 1e12}]
        dict lappend times $corner $time
        dict lappend groups $corner,$group $time
      }
    }
  }

  # tile flops at the tile pin plus the view's insertion
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rti_tile"} continue
    set vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      if {$clock ne "clk"} continue
      dict for {corner seconds} $corners {
        set lib [string map [list _SS.lib _$corner.lib] $tile_lib]
        set time [expr {$seconds * 1e12 + [view_insertion $lib]}]
        dict lappend times $corner $time
        dict lappend groups $corner,tile [expr {$seconds * 1e12 + [view_insertion $lib]}]
      }
    }
  }

  dict for {corner values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set means {}
    dict for {key group_values} $groups {
      lassign [split $key ,] group_corner group
      if {$group_corner ne $corner} continue
      lappend means [expr {[tcl::mathop::+ {*}$group_values] / [llength $group_values]}]
    }
    puts [format "clock %s %s: %d sinks, insertion %.1f ps, earliest %.1f ps, skew %.1f ps, %d groups, group means %.1f to %.1f ps" \
      $label $corner [llength $values] $high $low [expr {$high - $low}] [llength $means] \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  }
}
