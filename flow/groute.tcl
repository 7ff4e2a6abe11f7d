# Global route stage: scan enable tree, global route judged before repair, repair on its parasitics
set input_db $::env(BUILD)/cts/$::env(DESIGN).odb
set stage_dir $::env(BUILD)/groute
set ::clock_tree_built 1
source flow/setup.tcl
source scripts/clock_report.tcl
source flow/repair.tcl
source flow/clock_balance.tcl
source flow/steps.tcl
set reports $stage_dir/reports
file mkdir $reports
set summary [open $reports/summary.rpt w]

source flow/route_layers.tcl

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

# Register skew and the port registers' offset from the registers' mean at SS and FF after a step,
# into the summary: the specification holds them to 50 and 30 ps (REGISTER_SKEW_PS, PORT_OFFSET_PS)
set clock_report::limit_ps $::env(PORT_OFFSET_PS)
proc clock_line {label figures} {
  foreach corner {ss ff} {
    puts $::summary [format "clock %-11s %s mean_ps %.1f register_skew_ps %.1f port_offset_ps %.1f port_over %d" \
      $label $corner [dict get $figures $corner mean_ps] [dict get $figures $corner registers skew_ps] \
      [dict get $figures $corner port_registers off_mean_ps] [dict get $figures $corner port_registers over]]
  }
  flush $::summary
}

# Scan enable tree
set port_buffer [[lindex [[[ord::get_db_block] findNet scan_en] getITerms] 0] getInst]
set scan_enable [[$port_buffer findITerm Y] getNet]
buffer_tree $scan_enable [list BUFx4_ASAP7_75t_$vt_tag 10 BUFx12_ASAP7_75t_$vt_tag 50]
global_connect
step_record scan_enable_tree def
estimate_parasitics -placement

# Global route, judged before any repair
# Every global route allows congestion, so that the database and the congestion report are
# written; the stage fails on any overflow left after them.
pin_access
set overflow [route_globally -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion.rpt]
puts $summary "overflow_first $overflow"
step_record first_route segments
# The router writes no congestion report when nothing overflows: the table then counts none
set ::env(CONGESTION) [expr {$overflow == 0 && ![file exists $reports/congestion.rpt] ? "/dev/null" : "$reports/congestion.rpt"}]
set ::env(TABLE) $reports/demand_first.rpt
if {[catch {source scripts/route_demand.tcl} message]} {
  puts $summary "demand table not written: $message"
}
estimate_parasitics -global_routing
timing_summary global_route

# Clock tree balanced again on global-route parasitics
# The tree stage balances on placement estimates. On the global route of run p10 the register
# skew rose from 56.8 / 49.6 ps to 65.8 / 68.6 ps at SS / FF, and 60 port registers at SS lay more
# than 30 ps from the mean. Gates whose branch is late are hung again, and early leaves get delay
# buffers, with every arrival read on global-route parasitics. One delay buffer adds about 22 ps
# there, nearly three tolerances, so only leaves early by two tolerances get one in the first
# pass, and no leaf is delayed beyond the tolerance after the target.
clock_line first_route [clock_report::write $reports/clock_first.rpt]
set block [ord::get_db_block]
set clock_balance::parasitics global_routing
set clock_balance::first_pass_gaps 2
set clock_balance::stay_within_tolerance 1
set clock_balance::setup_keep_ps $::env(BALANCE_SETUP_KEEP_PS)
set clock_balance::early_limit_ps $::env(BALANCE_EARLY_LIMIT_PS)
set clock_balance::spare_late_leaves $::env(BALANCE_SPARE_LATE_LEAVES)
global_route -start_incremental
set target [clock_balance::target 0.95 [clock_balance::leaf_nets [$block findNet clk]]]
puts $summary [format "balance_target_ss_ps %.1f" $target]
# The late leaves are read at FF too, against the arrival that the same share of pins reaches there
set targets [dict create ss $target ff [clock_balance::target 0.95 [clock_balance::leaf_nets [$block findNet clk]] ff]]
puts $summary [format "balance_target_ff_ps %.1f" [dict get $targets ff]]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set late_gates {}
worst_slack -max
foreach gate $gates {
  if {[clock_balance::branch_mean [[$gate findITerm GCLK] getNet]] > $target + $::env(BALANCE_TOLERANCE_PS)} {
    lappend late_gates $gate
  }
}
set moved 0
if {[llength $late_gates]} {
  set moved [clock_balance::hang_gates $late_gates [clock_balance::gate_delays $late_gates] $target \
    $::env(GATE_TAP_REACH_UM) 4]
}
puts $summary "balance_late_gates [llength $late_gates] moved $moved kept $clock_balance::gates_kept"
if {$::env(BALANCE_UNDELAY_LATE)} {
  lassign [clock_balance::undelay_late_leaves $::env(BALANCE_BUFFER) $targets $::env(BALANCE_TOLERANCE_PS)] \
    late_leaves undelayed
  puts $summary "balance_late_leaves $late_leaves delay_buffers_removed $undelayed"
}
# The cells that legalization keeps where they stand, listed after the buffers' return: a list
# taken before it held the removed buffers, whose database slots the delay passes' new buffers
# then took, so that four new buffers were locked unlegalized over clock buffers (DPL-0033 in
# trial Ta)
set before_balance [clock_balance::placed_cells]
set serial_before $clock_balance::serial
set history [clock_balance::delay_early_leaves $::env(BALANCE_BUFFER) $target \
  $::env(BALANCE_TOLERANCE_PS) $::env(BALANCE_PASSES)]
# Leaves that the passes left late give back their buffers again. The cells that legalization
# keeps are then found again by name, so that the list holds no removed buffer. Parasitics are
# estimated from placement after the removals, as after the first removals, where the delay
# passes do it: with the removals right before the end of the incremental route instead, the
# electrical repair stopped with EST-0104 (inconsistent parasitics state) in trial t1.
if {$::env(BALANCE_UNDELAY_LATE)} {
  set kept_names [lmap inst $before_balance {$inst getName}]
  lassign [clock_balance::undelay_late_leaves $::env(BALANCE_BUFFER) $targets $::env(BALANCE_TOLERANCE_PS)] \
    late_leaves undelayed
  puts $summary "balance_late_leaves_after_passes $late_leaves delay_buffers_removed $undelayed"
  set before_balance {}
  foreach name $kept_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend before_balance $inst
    }
  }
  estimate_parasitics -placement
}
clock_balance::legalize_new $before_balance
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_balance.rpt
step_record balance {def segments}
estimate_parasitics -global_routing
foreach step $history {
  puts $summary [format "balance_pass %d early %d late %d least_ps %.1f" {*}$step]
}
puts $summary "balance_buffers [expr {$clock_balance::serial - $serial_before}]"
clock_line balanced [clock_report::write $reports/clock_balanced.rpt]
timing_summary balanced

# Electrical and timing repair on global-route parasitics
# scan_en is free for the electrical repair, so that its buffer tree is repaired too: with the func
# constraints' case analysis, 9,891 scan-enable pins reached the routed database over the 320 ps
# slew limit at SS (run p9b).
set before_repair [placement_snapshot]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
legalize_changed $before_repair
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair_design.rpt
step_record repair_design {def segments}
estimate_parasitics -global_routing
set before_repair [placement_snapshot]
if {!$::env(SKIP_REPAIR_TIMING)} {
  bounded_setup_repair global_route $::env(GROUTE_SETUP_MARGIN_PS)
  hold_repair
}
global_route -start_incremental
legalize_changed $before_repair
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair_timing.rpt
set congested [congested_cells $reports/congestion_repair_timing.rpt]
step_record repair_timing {def segments}

# Repair again on the routes of the last repair's changes. The repair's own figure is read with
# its new and moved cells' nets estimated, not routed: in run p13 it ended at +3.6 ps, and after
# those cells were legalized and their nets routed, setup at SS was -42.7 ps with a TNS of -4.09 ns.
for {set cycle 2} {$cycle <= $::env(GROUTE_REPAIR_CYCLES) && !$::env(SKIP_REPAIR_TIMING)} {incr cycle} {
  estimate_parasitics -global_routing
  timing_summary "cycle[expr {$cycle - 1}]"
  clock_line "cycle[expr {$cycle - 1}]" [clock_report::write $reports/clock_cycle[expr {$cycle - 1}].rpt]
  if {[worst_slack -max -corner ss] >= $::env(GROUTE_SETUP_MARGIN_PS) && [worst_slack -min -corner ff] >= 0} {
    break
  }
  set before_repair [placement_snapshot]
  bounded_setup_repair "global_route cycle $cycle" $::env(GROUTE_SETUP_MARGIN_PS)
  hold_repair
  global_route -start_incremental
  legalize_changed $before_repair
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair_timing.rpt
  set congested [congested_cells $reports/congestion_repair_timing.rpt]
  step_record repair_cycle$cycle {def segments}
}

# Electrical repair once more, after the timing repair
# The timing repair resizes, buffers and moves cells after the first electrical repair, and
# nothing read their nets' slew again: in run p14 a placement buffer (BUFx2 to 11 loads) reached
# 347.8 ps at SS after detailed route, against the limit of 320 ps. Its own legalization and
# routes follow, as for the repairs above.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
puts $summary "electrical_before_last_repair slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
set before_repair [placement_snapshot]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
legalize_changed $before_repair
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_last_repair.rpt
set congested [expr {$congested + [congested_cells $reports/congestion_last_repair.rpt]}]
step_record last_repair {def segments}
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
puts $summary "electrical_after_last_repair slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
set_case_analysis 0 [get_ports scan_en]
puts $summary "congested_cells_after_repair $congested"
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
timing_summary repaired
write_db $stage_dir/$::env(DESIGN).odb

clock_line repaired [clock_report::write $reports/clock.rpt]
report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded > $reports/hold_ff.rpt
set ::env(CONGESTION) [expr {$congested == 0 && ![file exists $reports/congestion_repair_timing.rpt] ? "/dev/null" : "$reports/congestion_repair_timing.rpt"}]
set ::env(TABLE) $reports/demand.rpt
if {[catch {source scripts/route_demand.tcl} message]} {
  puts $summary "demand table not written: $message"
}
close $summary
if {$overflow > 0 || $congested > 0} {
  error "global route overflows ($overflow before repair, $congested congested cells after it)"
}
