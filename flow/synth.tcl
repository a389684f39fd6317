yosys -import
source flow/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set period $::env(PERIOD_PS)
set libs [corner_libs SS]

# cell views, hardened blocks by their own liberty
foreach lib [concat $libs [list $sram_lib] $::env(BLOCK_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
# Register arrays stay flops, because per-entry clock gates would give a memory of many write clocks.
set slang_args [list --top $design --keep-hierarchy --ignore-assertions --no-implicit-memories -j 4]
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# coarse synthesis, then keep the larger modules
# Pipeline registers that are equal across lanes would be merged by a flat run, and the modules
# give the cell report by unit.
synth -top $design -booth -run :fine
# The prefix adders are kept apart until they are mapped (below).
setattr -mod -set keep_hierarchy 1 rti_exact_adder*
setattr -mod -set gate_cost_equivalent 4 =A:blackbox
keep_hierarchy -min_cost 2000
synth -top $design -flatten -booth -run coarse:fine
synth -top $design -noabc -run fine:check
opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops and gates
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
dfflibmap {*}$lib_args {*}$dont_use_args
opt

set gate_args {}
foreach lib [gate_libs SS] {
  lappend gate_args -liberty $lib
}
# Mapping is timed without port constraints, so ABC adds no buffers; fanout and drive are
# repaired after placement, where the loads are known.
# ABC's own script rewrites a prefix adder into a ripple of majority cells, whatever the delay
# target: the exact unit's 33-bit adder came out at 903 ps at SS against 325 ps mapped as written.
# The adders are therefore mapped without restructuring, then flattened into their parents.
set adder_script $out_dir/adder.abc
set script [open $adder_script w]
puts $script "strash; &get -n; &nf -D $period; &put"
close $script
abc -script $adder_script {*}$gate_args {*}$dont_use_args rti_exact_adder*
abc -D $period {*}$gate_args {*}$dont_use_args
setattr -mod -unset keep_hierarchy rti_exact_adder*
flatten

setundef -zero
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# reports
tee -o $out_dir/reports/synth_check.rpt check -mapped -assert
set stat_args [concat $lib_args [list -liberty $sram_lib]]
foreach lib $::env(BLOCK_LIBS) {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/reports/synth_cells.rpt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
