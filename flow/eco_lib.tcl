# Steps shared by the ECO stages on the routed top (flow/eco_repair.tcl, flow/eco_fix.tcl).

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# the netlist before repair: each instance's master and each signal net's pins
proc eco_snapshot {block} {
  global eco_masters eco_pins_before
  set eco_masters [dict create]
  foreach inst [$block getInsts] {
    dict set eco_masters [$inst getName] [[$inst getMaster] getName]
  }
  set eco_pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set eco_pins_before [$net getName] [net_pins $net]
  }
}

# only new and resized cells move; returns them
proc eco_place_changed {block} {
  global eco_masters
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_masters $name] && [dict get $eco_masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  puts "cells joining the input stage: [join_input_stage]"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  return $changed
}

# removes the wires of nets whose pins changed and of every net on a new or resized cell;
# returns the count of such nets and of wires removed
proc eco_remove_wires {block changed} {
  global eco_pins_before
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    if {![dict exists $eco_pins_before $name] || [dict get $eco_pins_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return [list [dict size $touched] $destroyed]
}
