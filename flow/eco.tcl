# ECO stage: last setup, hold and electrical repair on the routed database
set input_db $::env(BUILD)/route/$::env(DESIGN).odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/repair.tcl
set eco_dir $::env(BUILD)/eco
set reports $eco_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set summary [open $reports/summary.rpt w]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_propagated_clock [all_clocks]

# Parasitics of the routed database, one extraction for both corners
foreach corner {ss ff} {
  read_spef -corner $corner $::env(BUILD)/route/$::env(DESIGN).spef
}

# Neither Liberty nor the SDC sets a fanout limit, and the fanout count crashes OpenSTA without
# one (a segmentation fault in CheckFanouts), so fanout is not counted.
proc misses {} {
  return [list \
    setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

proc timing_summary {label} {
  foreach corner {ss ff} {
    puts $::summary [format "%-8s %s wns_ps %.1f tns_ps %.1f whs_ps %.1f ths_ps %.1f" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts $::summary "$label [misses]"
  flush $::summary
}

timing_summary routed
set router_violations 0
set stream [open $::env(BUILD)/route/reports/summary.rpt]
regexp -line {^router_violations (\d+)} [read $stream] -> router_violations
close $stream
set before [misses]
if {[tcl::mathop::+ {*}[dict values $before]] == 0 && $router_violations == 0} {
  puts $summary "nothing to repair"
  close $summary
  write_db $eco_dir/$::env(DESIGN).odb
  return
}

# Cells as they stand, to find what the repair adds or resizes
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Repair
global_route -start_incremental
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
bounded_setup_repair eco
hold_repair

# Legalize only new and resized cells: every other cell is locked for detailed placement.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
check_supplies

# Old wires of every net on a changed cell go, so that the router connects the new pins
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {![dict exists $rerouted [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
  }
}
puts $summary "changed_cells [llength $changed] rerouted_nets [dict size $rerouted]"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set stream [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $stream]]
  close $stream
}
puts $summary "router_violations $violations"
write_db $eco_dir/$::env(DESIGN).odb

# Timing after the ECO, extracted once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/$::env(DESIGN).spef
foreach corner {ss ff} {
  read_spef -corner $corner $eco_dir/$::env(DESIGN).spef
}
timing_summary eco
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded > $reports/setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded > $reports/hold_ff.rpt
close $summary
