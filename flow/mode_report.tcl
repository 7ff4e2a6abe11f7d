# Timing of one mode at both corners on a stage's database
#   STAGE=cts SDC=constraints/shift.sdc MODE=shift openroad -no_init -exit flow/mode_report.tcl
# Clocks are ideal at placement and propagated from the tree on. Routed stages read their SPEF,
# the others estimate wires from placement.
set stage $::env(STAGE)
set stage_dir $::env(BUILD)/$stage
if {$stage eq "place"} {
  set input_db $stage_dir/$::env(DESIGN)_gpl.odb
  if {[file exists $stage_dir/$::env(DESIGN).odb]} {
    set input_db $stage_dir/$::env(DESIGN).odb
  }
} else {
  set input_db $stage_dir/$::env(DESIGN).odb
  set ::clock_tree_built 1
}
source flow/setup.tcl
set reports $stage_dir/reports
file mkdir $reports

# From the tree on, clock wires are estimated on the layer that the tree was sized for, as the
# tree stage does; the platform's default is three times as resistive.
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
set spef $stage_dir/$::env(DESIGN).spef
if {$stage in {route eco final} && [file exists $spef]} {
  read_extracted $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

set summary [open $reports/$::env(MODE)_summary.rpt w]
foreach corner {ss ff} {
  puts $summary [format "%s %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f (%s parasitics)" \
    $stage $::env(MODE) $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $parasitics]
}
close $summary
report_checks -path_delay max -corner ss -group_path_count 5 > $reports/$::env(MODE)_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 > $reports/$::env(MODE)_hold_ff.rpt
report_checks -path_delay min -corner ss -group_path_count 5 > $reports/$::env(MODE)_hold_ss.rpt
