source flow/platform.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/9_placed.odb
set block [ord::get_db_block]

# keep the signal nets that reach an SRAM pin
# Every other net is removed from this copy, so the trial routes only the SRAM pins and their
# neighbours in the channel. The clock is left to the clock tree stage.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set kept 0
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set sram_pin 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x128"} {
      set sram_pin 1
      break
    }
  }
  if {$sram_pin && [llength [$net getITerms]] <= 64} {
    incr kept
  } else {
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "sram access trial: $kept nets kept, $removed removed"

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30 -congestion_report_file $out_dir/reports/sram_access_congestion.rpt -verbose
detailed_route -output_drc $out_dir/reports/sram_access_drc.rpt -droute_end_iter 20 -verbose 1

set violations 0
if {[file exists $out_dir/reports/sram_access_drc.rpt]} {
  set file [open $out_dir/reports/sram_access_drc.rpt]
  set violations [regexp -all {violation type} [read $file]]
  close $file
}
puts "sram access trial: $kept nets, $violations routing violations"
if {$violations} {
  error "the SRAM pins are not reached cleanly: $violations violations"
}
write_db $out_dir/sram_access.odb
