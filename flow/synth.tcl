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
abc -D $period {*}$gate_args {*}$dont_use_args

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
