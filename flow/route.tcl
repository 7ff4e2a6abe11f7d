# Routing stages: ROUTE_STEP=global (groute) or ROUTE_STEP=detailed (route)
set step $::env(ROUTE_STEP)
if {$step eq "global"} {
  set input_db $::env(BUILD)/cts/$::env(DESIGN).odb
  set stage_dir $::env(BUILD)/groute
} elseif {$step eq "detailed"} {
  set input_db $::env(BUILD)/groute/$::env(DESIGN).odb
  set stage_dir $::env(BUILD)/route
} else {
  error "ROUTE_STEP must be global or detailed, not $step"
}
set ::clock_tree_built 1
source flow/setup.tcl
source scripts/clock_report.tcl
source flow/repair.tcl
set reports $stage_dir/reports
file mkdir $reports
set summary [open $reports/summary.rpt w]

# Layers
# Clock nets stay on M4 and above, where the tree was sized (M5). M8 and M9 carry only the grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_propagated_clock [all_clocks]

proc timing_summary {label} {
  foreach corner {ss ff} {
    puts $::summary [format "%-10s %s wns_ps %.1f tns_ps %.1f whs_ps %.1f ths_ps %.1f" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  flush $::summary
}

# Global route with its overflow, as the router's final table gives it
proc route_globally {args} {
  utl::teeStringBegin
  set failed [catch {global_route {*}$args} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  if {![regexp -line {^Total\s.*\s(\d+)\s*$} $output -> overflow]} {
    error "global_route: no total overflow in its report"
  }
  return $overflow
}

# Congested global-route cells listed in a congestion report; the router writes none without congestion
proc congested_cells {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

# Every global route allows congestion, so that the database and the congestion report are
# written; the stage fails on any overflow left after them.
if {$step eq "global"} {
  # Scan enable tree
  set port_buffer [[lindex [[[ord::get_db_block] findNet scan_en] getITerms] 0] getInst]
  set scan_enable [[$port_buffer findITerm Y] getNet]
  buffer_tree $scan_enable [list BUFx4_ASAP7_75t_$vt_tag 10 BUFx12_ASAP7_75t_$vt_tag 50]
  global_connect
  estimate_parasitics -placement

  # Global route, judged before any repair
  pin_access
  set overflow [route_globally -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $reports/congestion.rpt]
  puts $summary "overflow_first $overflow"
  set ::env(CONGESTION) $reports/congestion.rpt
  set ::env(TABLE) $reports/demand_first.rpt
  if {[catch {source scripts/route_demand.tcl} message]} {
    puts $summary "demand table not written: $message"
  }
  estimate_parasitics -global_routing
  timing_summary global_route

  # Electrical and timing repair on global-route parasitics
  set before_repair [placement_snapshot]
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
  global_route -start_incremental
  legalize_changed $before_repair
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair_design.rpt
  estimate_parasitics -global_routing
  set before_repair [placement_snapshot]
  if {!$::env(SKIP_REPAIR_TIMING)} {
    bounded_setup_repair global_route
    hold_repair
  }
  global_route -start_incremental
  legalize_changed $before_repair
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair_timing.rpt
  set congested [congested_cells $reports/congestion_repair_timing.rpt]
  puts $summary "congested_cells_after_repair $congested"
  check_placement -verbose
  global_connect
  check_supplies

  estimate_parasitics -global_routing
  timing_summary repaired
  write_db $stage_dir/$::env(DESIGN).odb

  # Congestion map: usage of every global-route cell, for a plot or a look in the GUI
  gui::dump_heatmap Routing $reports/congestion_map.csv
  clock_report::write $reports/clock.rpt
  report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/setup_ss.rpt
  report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded > $reports/hold_ff.rpt
  set ::env(CONGESTION) $reports/congestion_repair_timing.rpt
  set ::env(TABLE) $reports/demand.rpt
  if {[catch {source scripts/route_demand.tcl} message]} {
    puts $summary "demand table not written: $message"
  }
  close $summary
  if {$overflow > 0 || $congested > 0} {
    error "global route overflows ($overflow before repair, $congested congested cells after it)"
  }
  return
}

# Detailed route
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $stage_dir/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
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
if {![design_is_routed]} {
  error "detailed route left unrouted nets"
}

# Extraction, after the database is written: extract_parasitics drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$::env(DESIGN).spef
foreach corner {ss ff} {
  read_spef -corner $corner $stage_dir/$::env(DESIGN).spef
}
timing_summary routed
clock_report::write $reports/clock.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded > $reports/hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
close $summary
