# Synthesis of the top: flow/synth.tcl, with the exact unit's prefix adders mapped as written.
# ABC's own script rewrites a prefix adder into a ripple of majority cells, whatever the delay
# target: the exact unit's 33-bit adder came out at 903 ps at SS against 325 ps mapped without
# restructuring ('strash; &get -n; &nf'). The adders are kept apart through the flattening and
# mapped first, then flattened into their parents. The tile has no such adder and keeps
# flow/synth.tcl unchanged. The two commands below stand in for Yosys's own, which
# 'yosys -import' in flow/synth.tcl then leaves in place.

proc keep_hierarchy {args} {
  yosys setattr -mod -set keep_hierarchy 1 rti_exact_adder*
  yosys keep_hierarchy {*}$args
}

proc abc {args} {
  # the same cell libraries and cells left out, with the adders' own script in place of -D
  set map_args {}
  foreach {option value} $args {
    if {$option ne "-D"} {
      lappend map_args $option $value
    }
  }
  set adder_script $::env(OUT_DIR)/adder.abc
  set script [open $adder_script w]
  puts $script "strash; &get -n; &nf -D $::env(PERIOD_PS); &put"
  close $script
  yosys abc -script $adder_script {*}$map_args rti_exact_adder*
  yosys abc {*}$args
  yosys setattr -mod -unset keep_hierarchy rti_exact_adder*
  yosys flatten
}

source flow/synth.tcl
