# leaf balancing after the tree
# The tree builder hangs clock gates on a tree of their own and leaves their branches up to about
# 100 ps apart, which breaks hold on most scan paths. Each group of registers is therefore measured
# at every corner of the session and brought up to the latest group of its clock by buffers ahead
# of its driver. A branch of delay buffers scales with the cells and a branch of wire does not, so a
# group gets only as many buffers as every corner asks for. A hardened block counts with its own
# insertion delay from its timing view at each corner.

source /opt/signoff/sdc.tcl

# {cell {corner insertion}} of each hardened block's timing views, named for the slow corner
proc block_insertion {lib_files corners} {
  set found [dict create]
  foreach lib_file $lib_files {
    foreach corner $corners {
      set file [open [string map [list _SS.lib _$corner.lib] $lib_file]]
      set text [read $file]
      close $file
      if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]
          || ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
        error "$lib_file at $corner has no cell with a max_clock_tree_path"
      }
      dict set found $cell $corner $insertion
    }
  }
  return $found
}

# the clock gate above a clock net through buffers, or NULL
proc gate_above {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return NULL
    }
    set net [lindex [input_nets $inst] 0]
  }
}

# {clock {group {{corner arrivals} pins}}} over the register and block clock pins, in ps
# A group is the clock gate above its registers, else their leaf net. Each arrival is the mean of
# the early and late latency at the pin, at each corner.
proc group_arrivals {block_insertion} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set groups [dict create]
  set arrivals [dict create]
  set pins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      if {![dict exists $block_insertion $name]} continue
      set iterm [$inst findITerm clk]
      set extra [dict get $block_insertion $name]
    } elseif {[regexp {^(SDF|DFF)} $name]} {
      set iterm [$inst findITerm CLK]
      set extra {}
    } else {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set clock [clock_root $iterm]
    if {$clock eq ""} continue
    set gate [gate_above $net]
    if {$gate ne "NULL"} {
      set group [list gate [$gate getName]]
    } else {
      set group [list leaf [$net getName]]
    }
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set latencies [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $latencies $clock]} {
      error "$pin has no latency of $clock"
    }
    dict for {corner seconds} [dict get $latencies $clock] {
      set offset [expr {[dict exists $extra $corner] ? [dict get $extra $corner] : 0.0}]
      dict lappend arrivals [list $clock $group $corner] [expr {$seconds * 1e12 + $offset}]
    }
    dict lappend pins [list $clock $group] $pin
  }
  dict for {key group_pins} $pins {
    lassign $key clock group
    set by_corner [dict create]
    dict for {corner_key values} $arrivals {
      if {[lrange $corner_key 0 1] eq $key} {
        dict set by_corner [lindex $corner_key 2] $values
      }
    }
    dict set groups $clock $group [list $by_corner $group_pins]
  }
  return $groups
}

proc drives_block {pins} {
  set block [ord::get_db_block]
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# gates whose registers mostly take input ports
# An input is timed from the register nearest the mean arrival with no minimum delay, so these
# groups are balanced to PORT_LEAD ahead of the others, inside the port window, instead of
# padding every input for hold.
proc input_port_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set registers 0
    set port_registers 0
    foreach register [registers_below [[$inst findITerm GCLK] getNet]] {
      incr registers
      set data [$register findITerm D]
      if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
      set driver [driver_of [$data getNet]]
      if {$driver ne "NULL" && [string match input* [[$driver getInst] getName]]} {
        incr port_registers
      }
    }
    if {$registers > 0 && $port_registers * 2 >= $registers} {
      lappend gates [$inst getName]
    }
  }
  return $gates
}
set ::early_gates {}
set ::port_lead 0.0

# one round: returns the number of buffers added
# An early gate gets its delay ahead of its clock pin, and an early leaf ahead of its own clock pins
# alone, so that no other group on the same net moves. Each buffer is taken a little slower than
# it is (BUFx2 into a gate about 24 ps, BUFx4 into a leaf about 30 ps at SS, and the slow figure
# times the ratio of the latest groups at the other corners), so that the rounds approach the
# latest group from below instead of passing it. A group gets the smallest count that any corner
# asks for, and a group less than one buffer early at any corner is left.
proc balance_round {block_insertion tolerance} {
  set block [ord::get_db_block]
  set added 0
  dict for {clock groups} [group_arrivals $block_insertion] {
    set means [dict create]
    dict for {group entry} $groups {
      dict for {corner values} [lindex $entry 0] {
        dict set means $corner $group [mean $values]
      }
    }
    # The latest group sets the target, and the input port gates stand PORT_LEAD ahead of it at
    # every corner, since their inputs' hold at FF needs about as much as at SS: where one of them
    # comes later than that, the others are brought up to PORT_LEAD past it, since balancing only
    # adds delay. An input's hold is timed from the mean arrival of all registers, which settles
    # below the target, so the lead against that mean is reported. Raising the target by that
    # shortfall was tried and made hold at FF worse before and after repair (runs/top_clock.rst).
    set targets [dict create]
    set leads [dict create]
    dict for {corner corner_means} $means {
      set target [tcl::mathfunc::max {*}[dict values $corner_means]]
      dict set targets $corner $target
      set spread [expr {$target - [tcl::mathfunc::min {*}[dict values $corner_means]]}]
      puts [format "%s %s: %d groups, latest %.1f ps, spread of group means %.1f ps" $clock $corner \
        [dict size $corner_means] $target $spread]
    }
    set slow ""
    dict for {corner target} $targets {
      if {$slow eq "" || $target > [dict get $targets $slow]} {
        set slow $corner
      }
    }
    dict for {corner corner_means} $means {
      set lead $::port_lead
      set latest_early ""
      dict for {group arrival} $corner_means {
        if {[lindex $group 0] eq "gate" && [lindex $group 1] in $::early_gates
            && ($latest_early eq "" || $arrival > $latest_early)} {
          set latest_early $arrival
        }
      }
      if {$latest_early ne ""} {
        set sum 0.0
        set count 0
        dict for {group entry} $groups {
          set values [dict get [lindex $entry 0] $corner]
          set sum [expr {$sum + [tcl::mathop::+ {*}$values]}]
          incr count [llength $values]
        }
        set shortfall [expr {$latest_early + $lead - $sum / $count}]
        puts [format "%s %s: latest input port gate %.1f ps, mean of all registers %.1f ps, lead short by %.1f ps" \
          $clock $corner $latest_early [expr {$sum / $count}] $shortfall]
        dict set targets $corner [expr {max([dict get $targets $corner], $latest_early + $lead)}]
      }
      dict set leads $corner $lead
    }
    dict for {group entry} $groups {
      lassign $group kind name
      set count ""
      dict for {corner target} $targets {
        set scale [expr {$target / [dict get $targets $slow]}]
        set goal $target
        if {$kind eq "gate" && $name in $::early_gates} {
          set goal [expr {$target - [dict get $leads $corner]}]
        }
        set step [expr {($kind eq "gate" ? 26.0 : 34.0) * $scale}]
        set early [expr {$goal - [dict get $means $corner $group]}]
        set corner_count [expr {$early <= $tolerance * $scale ? 0 : int($early / $step)}]
        if {$count eq "" || $corner_count < $count} {
          set count $corner_count
        }
      }
      if {$count == 0} continue

      # no delay ahead of a hardened block
      # A buffer ahead of the clock pins of a row of tiles drives their pin load over the row's
      # long wires, and it added 66 ps at SS where a step is taken as 34 ps, so that row became
      # the latest group by 28 ps and every other group was raised to it.
      if {$kind eq "leaf" && [drives_block [lindex $entry 1]]} continue

      if {$kind eq "gate"} {
        set inst [$block findInst $name]
        set loads [list $name/CLK]
        set cell BUFx2_ASAP7_75t_L
      } else {
        set loads [lindex $entry 1]
        set inst [[driver_of [$block findNet $name]] getInst]
        set cell BUFx4_ASAP7_75t_L
      }
      lassign [$inst getLocation] x y
      set x [expr {max($x, 5000)}]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $cell -load_pins $loads \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name clkdelay -net_name clkdelay_net
        incr added
      }
    }
  }
  return $added
}
