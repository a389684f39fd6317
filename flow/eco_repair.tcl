source flow/platform.tcl
source flow/input_stage.tcl
source flow/eco_lib.tcl
set out_dir $::env(OUT_DIR)
set design $::env(DESIGN)
set sdc constraints/$design.sdc
set corners {SS FF}

# Timing ECO on the routed database, first half: repair on the extracted wires of the route, place
# only the new and resized cells, and remove the wires of every net whose pins changed. flow/eco_route.tcl routes those nets again in a
# session of its own, since the extracted parasitics and the router together took 46 GB.
read_db $out_dir/12_route.odb

read_corner_libs $corners {*}$::env(EXTRA_LIBS)
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set block [ord::get_db_block]

# Nets that repair changes are estimated from placement; every other net keeps its extracted wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco_routed.spef
estimate_parasitics -placement
read_corner_parasitics $corners $out_dir/eco_routed.spef
puts "routed, before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

eco_snapshot $block

# useful skew where sizing cannot mend setup
# The exact unit's carry chains end the repairs before the route up to about 23 ps short at SS: their
# launch and capture registers hang on clones of one gate under different area taps, and the 5%
# derates on the two clock paths below the common branch cost about 30 ps that reconvergence does not
# give back (runs/top_eco.rst). Such registers are clocked later where the paths that they launch
# have room (flow/useful_skew.tcl); hold repair below covers the paths into them.
source flow/useful_skew.tcl
for {set round 0} {$round < 3} {incr round} {
  if {[skew_round 25.0 5.0 5.0] == 0} break
  estimate_parasitics -placement
  read_corner_parasitics $corners $out_dir/eco_routed.spef
}
puts "after useful skew:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# The delay cells HB1xp67 to HB4xp67, barred elsewhere with the other weak cells, are freed here.
set_dont_use $repair_dont_use_cells
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
# Buffers on long nets come first, so that none is added after hold repair: at b768dc3 this repair
# ran after hold and took hold from +10.0 to +4.4 ps. It keeps a margin on slew and capacitance,
# since placement estimates read long nets short, and repeaters at most 120 um apart: a BUFx8 that
# it placed 152 um from its load read 381.8 ps of slew at SS on the rerouted wire against 320 ps
# (runs/top_eco.rst). The full reroute after this stage raised the slew of nets that it did not
# change by up to 136 ps: scan links in the broadcast unit at 203.8 to 214.0 ps on the route before
# the stage read up to 339.4 ps after it at f00ba1e, and one at 344.3 ps at 6bd013d. A margin of 40%
# (192 ps at SS) repairs such nets before the reroute.
# Setup is repaired to a margin of 25 ps: the reroute moved setup paths by 14.6 ps at f00ba1e and
# 11.8 ps at b768dc3, and at 6bd013d it took the address pins of one SRAM from above the 5 ps margin
# of the repair to -15.4 ps (runs/top_adders.rst).
set_dont_touch [data_port_buffers]
repair_design -slew_margin 40 -cap_margin 30 -max_wire_length 120
repair_timing -setup -setup_margin 25 -max_passes 100 -repair_tns 100
unset_dont_touch [data_port_buffers]

# The fill port's skid registers miss hold by about 87 ps at FF because their clock comes about
# 90 ps after the mean arrival that the port budget counts from; their setup leaves room for only
# half of that. A trial that repaired them stacked delay cells on the fill nets, and on global-route
# estimates those broke the slew limit by up to 456 ps and setup by up to 437 ps in that region. The
# fill nets are therefore left to the clock side, and are kept out of hold repair.
set fill_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match fill_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    lappend fill_nets [get_nets [[[driver_of_inst $inst] getNet] getName]]
  }
  lappend fill_nets [get_nets [[$bterm getNet] getName]]
}
# Hold is repaired to each margin of ECO_HOLD_MARGINS in turn. A single pass to 20 ps left
# u_broadcast/delay[282]_reg/D at -20.7 ps, where a pass to 10 ps repaired every endpoint to +10.0 ps
# (runs/top_eco.rst), so a pass to the smaller margin follows.
set_dont_touch $fill_nets
foreach margin $::env(ECO_HOLD_MARGINS) {
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)} message]} {
    puts "hold repair stopped: $message"
  }
  puts "after hold repair to $margin ps:"
  report_worst_slack -min -digits 1
}
unset_dont_touch $fill_nets

# setup once more, keeping the hold buffers
set_dont_touch [data_port_buffers]
repair_timing -setup -setup_margin 25 -max_passes 100 -repair_tns 100 -skip_buffer_removal
unset_dont_touch [data_port_buffers]
puts "after repair, placement estimates on the changed nets:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# cells of class CORE whose outputs drive nothing, such as buffers whose loads moved; tie cells are
# of classes CORE_TIEHIGH and CORE_TIELOW and stay (264 without a load in the exact unit at f00ba1e)
set dead 0
while {1} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst findITerm CLK] ne "NULL"} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        incr loaded
      }
    }
    if {$outputs > 0 && $loaded == 0} {
      lappend found $inst
    }
  }
  if {![llength $found]} break
  foreach inst $found {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    incr dead
  }
}
puts "cells without a load removed: $dead"

set changed [eco_place_changed $block]
report_design_area
lassign [eco_remove_wires $block $changed] touched destroyed
puts "ECO: [llength $changed] new or resized cells, $touched nets changed, $destroyed wires removed"
file delete $out_dir/eco_routed.spef

write_db $out_dir/13_eco_repair.odb
