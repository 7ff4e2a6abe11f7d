# Placement stage: electrical repair, detailed placement and timing at the slow corner
set input_db $::env(BUILD)/place/$::env(DESIGN)_gpl.odb
source flow/setup.tcl
source flow/mirroring.tcl
set place_dir $::env(BUILD)/place
set reports $place_dir/reports
file mkdir $reports

# Electrical repair on placed wires
estimate_parasitics -placement
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

# Setup repair on placed wires: sizing, Vt swap and buffering of the worst paths
set repair_wns [worst_slack -max -corner ss]
set repair_tns [total_negative_slack -max -corner ss]
repair_timing -setup -setup_margin 0 -repair_tns 100
global_connect
check_supplies

# Detailed placement
detailed_placement
mirror_in_own_session $place_dir

# Legalization moves cells by up to 25 um out of the crowded switch column, which cost p5 90 ps,
# so the worst paths are repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
check_supplies
write_db $place_dir/$design.odb
write_verilog $place_dir/$design.v

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
set summary [open $reports/summary.rpt w]
set wns [worst_slack -max -corner ss]
set tns [total_negative_slack -max -corner ss]
puts $summary [format "before_repair_timing wns_ps %.1f tns_ps %.1f" $repair_wns $repair_tns]
puts $summary [format "wns_ps %.1f" $wns]
puts $summary [format "tns_ps %.1f" $tns]
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 > $reports/hold_ff.rpt

# Worst path of each pipeline stage
proc report_stage {name option objects} {
  set paths {}
  if {[llength $objects]} {
    set paths [find_timing_paths -path_delay max -corner ss -group_path_count 1 $option $objects]
  }
  if {![llength $paths]} {
    puts $::summary [format "%-14s no path" $name]
    return
  }
  set path [lindex $paths 0]
  puts $::summary [format "%-14s %8.1f  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay max -corner ss -group_path_count 1 $option $objects -fields {slew cap fanout} \
    -format full_clock_expanded > $::reports/stage_$name.rpt
}
puts $summary "stage          slack_ps  startpoint -> endpoint"
report_stage allocation -to [get_cells -quiet u_allocator.grant_reg*]
report_stage read_address -to [get_pins -quiet -hierarchical *u_macro/raddr_in*]
report_stage switch -through [get_pins -quiet -hierarchical *u_macro/rdata_out*]
report_stage head_advance -to [get_cells -quiet u_buffer_*.head*]
report_stage inputs -from [all_inputs -no_clocks]
report_stage outputs -to [all_outputs]

# Area and size
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
