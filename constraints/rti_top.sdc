# modes: func and shift as sign-off names them, flow when the flow reads this file itself
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "rti_top.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
  set clk_period 10000
  set hclk_period 10000
} else {
  set clk_period 943
  set hclk_period 2500
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# scan enable
# Sign-off holds scan_en by case analysis in each mode. The flow leaves it free, so that its
# buffer tree is built and the shift paths are repaired at speed.
if {$mode eq "func"} {
  # scan_en low in functional operation
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # scan_en high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# fakeram_256x128 has a typical view only, so its arcs carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# port drive and load
# The timing views are written without the clock drivers, because write_timing_model would count
# their delay into every arc of the view.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk hclk}]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" {ray_* res_* fill_* ahb_* scan_* rst_n hresetn}]
set_load 5 [all_outputs]

# ray, result and fill ports, from the mean clock arrival
# In shift every data port gets half the 10 ns period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
foreach {pattern budget} {ray_* 377 res_* 424 fill_* 519} {
  if {$mode eq "shift"} {
    set budget 5000
  }
  set inputs [get_ports -filter "direction == input" $pattern]
  set outputs [get_ports -filter "direction == output" $pattern]
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# ahb-lite, against the hclk pin
# In shift the budget is half the 10 ns period from the mean hclk arrival, as for the other ports.
set ahb_budget [expr {$mode eq "shift" ? 5000 : 1250}]
set ahb_reference [expr {$mode eq "shift" ? [at_mean_arrival hclk] : {-clock hclk}}]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$ahb_reference -max $ahb_budget $ahb_inputs
set_input_delay {*}$ahb_reference -min 0 $ahb_inputs
set_output_delay {*}$ahb_reference -max $ahb_budget $ahb_outputs
set_output_delay {*}$ahb_reference -min 0 $ahb_outputs

# hresetn resets the slave synchronously, so it takes the AHB budget against the hclk pin
set reset_budget $ahb_budget
set_input_delay {*}$ahb_reference -max $reset_budget [get_ports hresetn]
set_input_delay {*}$ahb_reference -min 0 [get_ports hresetn]

# scan ports
# Chains 0 to 91 run on clk and 92 to 95 on hclk. In shift the tester side keeps half a cycle each
# way. At speed the chain ports are only held, and the tile chains run up to 500 um from their
# south pins, so the tester side keeps 100 ps and the wires get the rest of the cycle. Both count
# from the mean arrival like the other ports of each clock.
set clk_chains {}
set hclk_chains {}
for {set index 0} {$index < 96} {incr index} {
  if {$index < 92} {
    lappend clk_chains "scan_in\[$index\]" "scan_out\[$index\]"
  } else {
    lappend hclk_chains "scan_in\[$index\]" "scan_out\[$index\]"
  }
}
foreach {clock period chains} [list clk $clk_period $clk_chains hclk $hclk_period $hclk_chains] {
  set inputs [get_ports -filter "direction == input" $chains]
  set outputs [get_ports -filter "direction == output" $chains]
  set at_clock [at_mean_arrival $clock]
  set budget [expr {$mode eq "shift" ? $period / 2.0 : 100}]
  set_input_delay {*}$at_clock -max $budget $inputs
  set_input_delay {*}$at_clock -min 0 $inputs
  set_output_delay {*}$at_clock -max $budget $outputs
  set_output_delay {*}$at_clock -min 0 $outputs
}

# scan_en is static in each mode and changes only between shift and capture, with the clocks at
# 10 ns. The flow therefore bounds it to half a shift cycle instead of timing it at speed.
if {$mode eq "flow"} {
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
  set_max_delay 5000 -from [get_ports scan_en]
}

# resets
# rst_n is asserted asynchronously at the reset synchronizer, so it is bounded to one clk period
# instead of timed against a clock, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n] ;# asynchronous assertion, no hold check

# hresetn is an hclk input, but its copy into clk goes through a synchronizer. The bound counts
# from the hclk edge, so it is the port's input delay plus one clk period, and there is no hold check.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk] [expr {$reset_budget + $clk_period}]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk] ;# synchronized in clk, no hold check

# clock domain crossings
# The settings and snapshot handshakes cross through rti_sync pairs, and the data they qualify is
# held stable until the acknowledge returns. Each crossing is bounded to one clk period, so the data
# settles before the request can be seen two clk edges later, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period ;# same bound back to hclk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk] ;# synchronized crossing, no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk] ;# synchronized crossing, no hold check
