# Detailed route stage: detailed route, antennas, extraction and routed timing
set input_db $::env(BUILD)/groute/$::env(DESIGN).odb
set stage_dir $::env(BUILD)/route
set ::clock_tree_built 1
source flow/setup.tcl
source scripts/clock_report.tcl
source flow/steps.tcl
set reports $stage_dir/reports
file mkdir $reports
set summary [open $reports/summary.rpt w]

source flow/route_layers.tcl
# The line-end rules that the technology LEF misses or loses, when ROUTE_LINE_END_RULES is 1
if {$::env(ROUTE_LINE_END_RULES)} {
  source flow/eol_keepout.tcl
  source flow/tip_spacing.tcl
  eol_keepout::restore {M4 M5 M6 M7}
  tip_spacing::add {M1 M3}
}
puts $summary "line_end_rules $::env(ROUTE_LINE_END_RULES)"

# Detailed route
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $stage_dir/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# Antennas
# The technology LEF of the platform has no antenna rules today, so this normally finds nothing.
set antenna_rounds 0
while {[check_antennas -report_file $reports/antenna.rpt] && $antenna_rounds < 3} {
  repair_antennas -iterations 3
  detailed_route {*}$route_args
  incr antenna_rounds
}
puts $summary "antenna_rounds $antenna_rounds"

# Violations left by the router
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set stream [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $stream]]
  close $stream
}
puts $summary "router_violations $violations"
write_db $stage_dir/$::env(DESIGN).odb
step_record detailed_route def
if {![design_is_routed]} {
  error "detailed route left unrouted nets"
}

# Extraction, after the database is written: extract_parasitics drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$::env(DESIGN).spef
read_extracted $stage_dir/$::env(DESIGN).spef
timing_summary routed
clock_report::write $reports/clock.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded > $reports/hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
close $summary
