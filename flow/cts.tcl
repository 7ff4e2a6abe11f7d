# Clock tree stage: register tree, macro clock gates on it, timing repair at both corners
set input_db $::env(BUILD)/place/$::env(DESIGN).odb
source flow/setup.tcl
source scripts/clock_report.tcl
source flow/repair.tcl
source flow/scan.tcl
source flow/steps.tcl
source flow/mirroring.tcl
set cts_dir $::env(BUILD)/cts
set stage_dir $cts_dir
set reports $cts_dir/reports
file mkdir $reports
set summary [open $reports/summary.rpt w]
set block [ord::get_db_block]

# Clock wires
# The platform estimates clock wires at 51 ohm/um. Trunks and leaves run on M4 to M7, so the
# tree is sized with M5 (19 ohm/um).
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

proc sta_pin {iterm} {
  return [sta::find_pin [string map {\\ {}} [$iterm getName]]]
}

# Cells placed before the tree, apart from the clock gates, which are moved below
set placed_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend placed_before $inst
  }
}

# Macro clock gates off the tree
# Each macro clock pin (wclk, rclk) is driven by an ICGx8DC beside it. The tree builder would put
# the macros on a tree of their own and clock them far from the registers, so the gates' clock
# inputs are taken off clk here and tapped from the register tree after it is built.
set macro_clock_pins {}
foreach pin [dict get [clock_report::sinks] macros] {
  dict set macro_clock_pins [get_full_name $pin] 1
}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![dict exists $macro_clock_pins [string map {\\ {}} [$iterm getName]]]} {
      continue
    }
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    set gate_clock [$gate findITerm CLK]
    if {[[$gate_clock getNet] getName] ne "clk"} {
      error "macro gate [$gate getName] is not clocked by clk"
    }
    $gate_clock disconnect
    lappend macro_gates $gate [[$gate findITerm GCLK] getNet] $iterm
  }
}
puts "macro clock gates taken off the tree: [expr {[llength $macro_gates] / 3}]"

# Clock gates sized and placed for their flops
# In the first tree (run p8a) each ICGx1 drove two levels of tree buffers under it, the tree builder
# padded the free-running registers with five delay buffers to match, and the gated branches still
# arrived 100 ps apart. Every gate is now an ICGx8DC in the clock flavour, placed at the middle of
# its flops. A gate whose flops lie close together drives them directly (64 flops and their short
# wire make about 45 fF, where its slew at TT stays near 45 ps). A gate whose flops spread wider
# drives one level of buffers, and is hung on the register tree later, like the macro gates. Every
# gated net is off its gate while the tree is built, because the builder gives every gated net a
# tree of its own, whatever -clk_nets lists.
source flow/clock_balance.tcl
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE)]
set direct_outputs {}
set wide_outputs {}
set wide_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  if {[lsearch -exact $macro_gates $inst] >= 0} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {round([clock_report::mean $xs] - [$gate_master getWidth] / 2.0)}]
  set y [expr {round([clock_report::mean $ys] - [$gate_master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set gate_output [$inst findITerm GCLK]
  $gate_output disconnect
  if {$span <= $::env(GATE_DIRECT_SPAN_UM) && [llength $xs] <= $::env(GATE_DIRECT_SINKS)} {
    lappend direct_outputs $gate_output $gated_net
  } else {
    lappend wide_outputs $gate_output $gated_net
    lappend wide_gates $inst
  }
}
puts "clock gates driving their flops directly: [expr {[llength $direct_outputs] / 2}], through buffers: [llength $wide_gates]"

# Register tree
# The gates are plain sinks of one tree. The builder's own balancing of gates as sinks with an
# insertion delay is what padded the first tree.
clock_tree_synthesis -root_buf $::env(CLOCK_BUFFER) -buf_list $::env(CLOCK_BUFFER) \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay
foreach {gate_output gated_net} [concat $direct_outputs $wide_outputs] {
  $gate_output connect $gated_net
}

# One level of buffers under each wide gate
# The tree builder's own trees under these gates were two levels deep and arrived 60 ps after the
# direct gates even when hung high on the tree (run p8c).
set cluster_buffers 0
foreach gate $wide_gates {
  incr cluster_buffers [clock_balance::cluster_gate $gate $::env(CLOCK_BUFFER) $::env(GATE_CLUSTER_SINKS) \
    $::env(GATE_CLUSTER_SPAN_UM)]
}
puts "buffers under wide gates: $cluster_buffers"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Target arrival
# The arrival that 95% of the pins of the tree's own leaves and of the direct gates reach.
set wide_leaves {}
foreach gate $wide_gates {
  dict for {net leaf} [clock_balance::leaf_nets [[$gate findITerm GCLK] getNet]] {
    dict set wide_leaves $net 1
  }
}
set own_leaves {}
dict for {net leaf} [clock_balance::leaf_nets [$block findNet clk]] {
  if {![dict exists $wide_leaves $net]} {
    dict set own_leaves $net $leaf
  }
}
set target [clock_balance::target 0.95 $own_leaves]
puts [format "clock target at SS: %.1f ps" $target]

# Gates hung on the tree
# The macro gates and the wide gates, first with a guess of their delay, then with the measured
# one; then every direct gate whose flops arrive late.
set hung_gates $wide_gates
foreach {gate gated_net macro_pin} $macro_gates {
  lappend hung_gates $gate
}
set guess {}
foreach gate $hung_gates {
  dict set guess [$gate getName] [expr {[lsearch -exact $wide_gates $gate] >= 0 ? 75.0 : 40.0}]
}
set reach $::env(GATE_TAP_REACH_UM)
clock_balance::hang_gates $hung_gates $guess $target $reach 4
clock_balance::hang_gates $hung_gates [clock_balance::gate_delays $hung_gates] $target $reach 4
set late_gates {}
worst_slack -max
foreach {gate_output gated_net} $direct_outputs {
  set gate [$gate_output getInst]
  if {[clock_balance::branch_mean $gated_net] > $target + $::env(BALANCE_TOLERANCE_PS)} {
    lappend late_gates $gate
  }
}
if {[llength $late_gates]} {
  set moved [clock_balance::hang_gates $late_gates [clock_balance::gate_delays $late_gates] $target $reach 4]
  puts "late direct gates: [llength $late_gates], moved $moved"
}

# Legalize the tree, the gates and the buffers under them alone
# Legalizing the new cells together with the logic moved cells by 1.2 um on average and lengthened
# the wires by 14%, which cost the input paths 150 ps (run p8d). Every cell placed before the tree
# stays where it is, and the new cells take the free sites near them.
clock_balance::legalize_new $placed_before
write_db $cts_dir/tree.odb

# Gates that legalizing left late are hung again
set late_gates {}
worst_slack -max
foreach gate [concat $hung_gates [lmap {gate_output gated_net} $direct_outputs {$gate_output getInst}]] {
  if {[clock_balance::branch_mean [[$gate findITerm GCLK] getNet]] > $target + $::env(BALANCE_TOLERANCE_PS)} {
    lappend late_gates $gate
  }
}
if {[llength $late_gates]} {
  set moved [clock_balance::hang_gates $late_gates [clock_balance::gate_delays $late_gates] $target $reach 4]
  puts "gates late after legalizing: [llength $late_gates], moved $moved"
}

# Early leaves delayed to the target
# Hanging moves each gate as near the target as the tree nets within reach allow, so the leaves
# are balanced to the arrival that 95% of all clock pins reach after it.
set target [clock_balance::target 0.95 [clock_balance::leaf_nets [$block findNet clk]]]
puts [format "clock target for delays at SS: %.1f ps" $target]
# One delay buffer adds about 19 ps here, more than twice the tolerance. With one on every early
# leaf in the first pass and the gaps rounded to the nearest whole buffer, late leaves rose from
# 10 to 360 and register skew was 56.8 ps at SS (run p11). The first pass now takes only leaves
# early by two tolerances, and no leaf is delayed beyond the tolerance after the target.
set clock_balance::first_pass_gaps 2
set clock_balance::stay_within_tolerance 1
set clock_balance::setup_keep_ps $::env(BALANCE_SETUP_KEEP_PS)
set clock_balance::early_limit_ps $::env(BALANCE_EARLY_LIMIT_PS)
set before_delays [clock_balance::placed_cells]
set balance_history [clock_balance::delay_early_leaves $::env(BALANCE_BUFFER) $target \
  $::env(BALANCE_TOLERANCE_PS) $::env(BALANCE_PASSES)]

# Legalize the delay buffers alone, then a last round on what legalizing moved
clock_balance::legalize_new $before_delays
set before_last_delays [clock_balance::placed_cells]
lappend balance_history {*}[clock_balance::delay_early_leaves $::env(BALANCE_BUFFER) $target \
  $::env(BALANCE_TOLERANCE_PS) 2]
clock_balance::legalize_new $before_last_delays

# Constraints again with the tree built
# Port budgets now count from the register nearest the mean arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Scan chains restitched by clock branch, with the hold endpoints before and after
hold_endpoint_table $reports/hold_endpoints_placed_chains.rpt
scan_restitch $::env(BUILD)/place/scan_chains.txt $cts_dir/scan_chains.txt
estimate_parasitics -placement
hold_endpoint_table $reports/hold_endpoints.rpt
report_clock_skew > $reports/skew_before_repair.rpt
clock_report::write $reports/clock_before_repair.rpt
clock_report::write_branches $reports/branches_before_repair.rpt $reports/branch_boxes.txt

# Timing repair at both corners
set before [list [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
  [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
set before_repair [placement_snapshot]
if {!$::env(SKIP_REPAIR_TIMING)} {
  bounded_setup_repair clock_tree
  hold_repair
}
legalize_changed $before_repair
step_record repair def
mirror_in_own_session $cts_dir
step_record mirroring def
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
write_db $cts_dir/$::env(DESIGN).odb

# Reports
set figures [clock_report::write $reports/clock.rpt]
report_clock_skew > $reports/skew.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded > $reports/hold_ff.rpt
puts $summary [format "before_repair wns_ss_ps %.1f tns_ss_ps %.1f whs_ff_ps %.1f ths_ff_ps %.1f" {*}$before]
foreach corner {ss ff} {
  puts $summary [format "%s wns_ps %.1f tns_ps %.1f whs_ps %.1f ths_ps %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  dict for {group values} [dict get $figures $corner] {
    if {$group eq "mean_ps"} {
      puts $summary [format "%s mean_insertion_ps %.1f" $corner $values]
    } else {
      dict with values {
        puts $summary [format "%s %-15s skew_ps %.1f off_mean_ps %.1f over_limit %d" $corner $group \
          $skew_ps $off_mean_ps $over]
      }
    }
  }
}
close $summary
