# Bounded setup repair, shared by the clock tree, global route and ECO stages
# A share of the failing endpoints, worst first, in rounds of a few passes each, stopping when a
# round gains less than a picosecond of WNS and 1% of TNS. An unbounded repair on 1,300 failing
# endpoints had not finished its first pass after 15 minutes (run p7). The margin (ps) is the slack
# that the repair aims at.
proc bounded_setup_repair {label {margin 0}} {
  set wns [worst_slack -max -corner ss]
  set tns [total_negative_slack -max -corner ss]
  for {set round 1} {$round <= $::env(SETUP_REPAIR_ROUNDS) && $wns < $margin} {incr round} {
    repair_timing -setup -setup_margin $margin -repair_tns $::env(SETUP_REPAIR_TNS_PCT) \
      -max_passes $::env(SETUP_REPAIR_PASSES) -skip_last_gasp
    set new_wns [worst_slack -max -corner ss]
    set new_tns [total_negative_slack -max -corner ss]
    puts [format "%s setup repair round %d: wns %.1f -> %.1f ps, tns %.1f -> %.1f ps" $label $round \
      $wns $new_wns $tns $new_tns]
    set gained [expr {$new_wns - $wns > 1.0 || $new_tns - $tns > 0.01 * abs($tns)}]
    set wns $new_wns
    set tns $new_tns
    if {!$gained} {
      break
    }
  }
}

# Hold repair of both modes at FF
# The func constraints hold scan_en low, which leaves the scan paths untimed. Hold is repaired with
# scan_en free, so that the shift paths through SI are repaired too; setup is repaired with the
# mode's own constraints only.
# The kit's hold cells (HB1 to HB4) give more delay for their area than a buffer. The don't-use
# list bars them everywhere else, since they are slow drivers.
proc hold_repair {} {
  unset_case_analysis [get_ports scan_en]
  set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
  set_dont_use $hold_cells
  set_case_analysis 0 [get_ports scan_en]
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  puts "hold cells by master: $counts"
}

# Hold endpoints at FF with scan_en free, by the pin that captures (SI, D or another) and by
# whether the launching and capturing registers hang on the same clock net (leaf buffer or gate)
proc hold_endpoint_table {file} {
  unset_case_analysis [get_ports scan_en]
  set paths [find_timing_paths -path_delay min -corner ff -slack_max 0 -group_path_count 200000 \
    -endpoint_path_count 1]
  set table {}
  foreach path $paths {
    set end_pin [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    set pin [lindex [split [get_full_name $end_pin] /] end]
    if {$pin ni {SI D}} {
      set pin other
    }
    set branch "port"
    if {![llength [get_ports -quiet [get_full_name $start_pin]]] && ![llength [get_ports -quiet [get_full_name $end_pin]]]} {
      set launch_clock [get_nets -quiet -of_objects [get_pins -quiet -of_objects [get_cells -of_objects $start_pin] -filter "name == CLK"]]
      set capture_clock [get_nets -quiet -of_objects [get_pins -quiet -of_objects [get_cells -of_objects $end_pin] -filter "name == CLK"]]
      if {[llength $launch_clock] == 0 || [llength $capture_clock] == 0} {
        set branch "other clock pin"
      } elseif {[get_full_name $launch_clock] eq [get_full_name $capture_clock]} {
        set branch "same clock net"
      } else {
        set branch "different clock nets"
      }
    }
    set key [list $pin $branch]
    set slack [get_property $path slack]
    if {![dict exists $table $key]} {
      dict set table $key [list 0 $slack]
    }
    lassign [dict get $table $key] count worst
    dict set table $key [list [incr count] [expr {min($worst, $slack)}]]
  }
  set_case_analysis 0 [get_ports scan_en]
  set handle [open $file w]
  puts $handle [format "%-6s %-22s %8s %12s" pin launch/capture endpoints worst_ps]
  foreach key [lsort [dict keys $table]] {
    lassign [dict get $table $key] count worst
    puts $handle [format "%-6s %-22s %8d %12.1f" {*}$key $count $worst]
  }
  puts $handle [format "%-6s %-22s %8d" all "" [llength $paths]]
  close $handle
  puts "hold endpoints at FF: [llength $paths] ([file tail $file])"
}

# Buffer tree of a net that repair leaves alone
# scan_en is held by case analysis in func mode, so repair_design never buffers it, and it reached
# global route as one net of 17,373 pins (run p8). Its loads are cut into tiles, one buffer drives
# each tile, and the buffers are cut into larger tiles for a second level. The new buffers are
# legalized with every other cell locked. A tile with more loads than max_loads gets one buffer
# for each run of at most max_loads, in order of x: with 10 um tiles, tiles of up to 70 scan-enable
# pins went over the fanout limit of 48, and repair_design split each with a BUFx2 of 48 loads,
# whose pins reached 333 to 394 ps of slew after detailed route against 320 (run p13, 39 nets,
# 1,872 pins).
proc buffer_tree {net levels {max_loads 32}} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend kept $inst
    }
  }
  set serial 0
  set name [$net getName]
  foreach {cell tile_um} $levels {
    set tiles {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set key [list [expr {int($x / $dbu / $tile_um)}] [expr {int($y / $dbu / $tile_um)}]]
      dict lappend tiles $key [list $iterm [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    dict for {key tile} $tiles {
      if {[llength $tile] < 2} {
        continue
      }
      set runs [expr {([llength $tile] + $max_loads - 1) / $max_loads}]
      set size [expr {([llength $tile] + $runs - 1) / $runs}]
      set tile [lsort -real -index 1 $tile]
      for {set first 0} {$first < [llength $tile]} {incr first $size} {
        set members [lrange $tile $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
        incr serial
        insert_buffer -buffer_cell $cell -net [$net getName] \
          -load_pins [lmap member $members {sta::find_pin [string map {\\ {}} [[lindex $member 0] getName]]}] \
          -location [list $x $y] -buffer_name ${name}_tree_$serial -net_name ${name}_tree_net_$serial
      }
    }
    puts "buffer_tree: $name, [dict size $tiles] tiles of $tile_um um, $serial buffers so far"
  }
  foreach inst $kept {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  return $serial
}

# Cells as they stand, as {name master ...}, and a legalization of what has changed since: every
# cell that kept its master stays where it is. Legalizing 13,560 hold buffers together with the
# logic lengthened the wires by 14% and took setup from +0.7 to -115.9 ps (run p8).
proc placement_snapshot {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc legalize_changed {snapshot} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $snapshot $name] &&
        [dict get $snapshot $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
}
