# ECO stage: the last setup, hold and slew repair on the routed database
# First, the drivers of nets whose slew lies near its limit take a larger size, and the block is
# routed again on its guides (``resize_round``); with no such net, no cell moves and no wire changes.
# Then every change is a Vt swap, which puts a cell's other Vt flavour in its place. The flavours
# share footprint, pins and metal and differ only in their implant layers, so every wire stays as
# routed and the extraction still holds for every net. The ECO that resized cells and added hold
# buffers everywhere had its detailed route rerun the whole block (1 h 40 min), and the new wires
# left setup 14.5 ps worse than before it (run p11).
set input_db $::env(BUILD)/route/$::env(DESIGN).odb
set ::clock_tree_built 1
source flow/setup.tcl
source scripts/clock_report.tcl
source flow/route_layers.tcl
source flow/repair.tcl
source flow/steps.tcl
set eco_dir $::env(BUILD)/eco
set stage_dir $eco_dir
set reports $eco_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set summary [open $reports/summary.rpt w]
set_propagated_clock [all_clocks]

# Parasitics of the routed database, one extraction for both corners
read_extracted $::env(BUILD)/route/$::env(DESIGN).spef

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

# Flavours from the slowest to the fastest
set flavours {R L SL}
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)

# Offset of the port budgets' reference register from the mean clock arrival, in ps at each corner
# With both corners loaded, the SDC takes the register nearest the mean at both together, while
# signoff times one corner at a time from the register nearest that corner's mean. A reference
# later than the mean makes input hold read better here than in signoff, by the offset, so the
# hold margin takes it on.
proc reference_offsets {} {
  set words [at_mean_arrival clk]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "reference_offsets: no reference register for clk ($words)"
  }
  set pin [lindex $words 3]
  set rising [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
  set offsets {}
  foreach corner {ss ff} {
    set mean [mean_clock_arrival clk $corner]
    dict set offsets $corner [expr {[sta::time_sta_ui [dict get $rising $corner]] - $mean}]
  }
  return $offsets
}

set offsets [reference_offsets]
set hold_margin [expr {$hold_margin + max(0.0, [dict get $offsets ss], [dict get $offsets ff])}]
puts $summary [format "reference offset ss_ps %.2f ff_ps %.2f hold_margin_ps %.2f" \
  [dict get $offsets ss] [dict get $offsets ff] $hold_margin]

proc flavour_step {inst step} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $master -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  set cells [get_lib_cells -quiet */${base}_[lindex $::flavours $index]]
  if {[llength $cells] == 0} {
    return ""
  }
  return [lindex $cells 0]
}

proc sta_inst {inst} {
  return [sta::find_instance [string map {\\ {}} [$inst getName]]]
}

# Worst setup and hold slack over a cell's pins, in ps
proc cell_slack {inst which} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [sta_inst $inst]] {
    set slack [get_property $pin $which]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells that drive the clock network (tree buffers, inverters and gates), which no swap touches
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_cells [[$iterm getInst] getName] 1
      }
    }
  }
}

proc is_port {pin} {
  return [expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0}]
}

# The failing paths of one kind at one corner, as a list of {endpoint cells register}: the cells
# are the path's logic after its startpoint, the launching register included, the clock network
# and the capturing register not, which comes last (empty at an output port). Everything is read before the first swap changes the timing graph.
proc failing_paths {delay corner margin args} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
                      -group_path_count 20000 -endpoint_path_count 1 {*}$args] {
    set end_pin [get_property $path_end endpoint]
    set end_inst ""
    if {[is_port $end_pin]} {
      set end_name [list port [get_full_name $end_pin]]
    } else {
      set end_inst [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
      set end_name [list pin [get_cells -of_objects $end_pin] [get_property $end_pin lib_pin_name]]
    }
    set cells {}
    foreach pin [[$path_end path] pins] {
      if {[is_port $pin]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne $end_inst && ![dict exists $::clock_cells [$inst getName]] && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    lappend found [list $end_name $cells $end_inst]
  }
  return $found
}

set swaps {}
proc swap {inst lib_cell} {
  set old [[$inst getMaster] getName]
  replace_cell [sta_inst $inst] $lib_cell
  if {![dict exists $::swaps [$inst getName]]} {
    dict set ::swaps [$inst getName] $old
  }
  return $old
}

proc unswap {inst old} {
  replace_cell [sta_inst $inst] [lindex [get_lib_cells */$old] 0]
}

# An endpoint as {port name} or {pin instance lib_pin}, which stay valid when cells are swapped
proc end_slack {end_name which} {
  if {[lindex $end_name 0] eq "port"} {
    set pin [get_ports [lindex $end_name 1]]
  } else {
    set pin [get_pins -of_objects [lindex $end_name 1] -filter "lib_pin_name == [lindex $end_name 2]"]
  }
  return [get_property $pin $which]
}

# Each round swaps its cells together and then reads the timing once: a timing update after each
# single swap took over ten minutes for the first hundred paths of run p11. A cell is only a
# candidate with a headroom of its own in the other check, and a swap of the round that still
# lies on a path failing that other check is undone.
set headroom $::env(ECO_SWAP_HEADROOM_PS)

proc swap_all {insts step} {
  set done {}
  foreach inst $insts {
    set cell [flavour_step $inst $step]
    if {$cell ne "" && ![dict exists $done $inst]} {
      dict set done $inst [swap $inst $cell]
    }
  }
  return $done
}

proc undo_on_failing {done delay margin} {
  set undone 0
  foreach corner {ss ff} {
    foreach entry [failing_paths $delay $corner $margin] {
      foreach inst [lindex $entry 1] {
        if {[dict exists $done $inst]} {
          unswap $inst [dict get $done $inst]
          dict unset done $inst
          incr undone
        }
      }
    }
  }
  return [list [dict size $done] $undone]
}

proc hold_free {} {
  unset_case_analysis [get_ports scan_en]
}

proc hold_func {} {
  set_case_analysis 0 [get_ports scan_en]
}

# Setup, in func mode: the cells of each failing path at SS go one flavour faster, the launching
# and capturing registers too (a shorter clock-to-output and setup time). A faster register also
# shortens its shift path, which func mode, with scan_en held at 0, does not time; the undo step
# times hold with scan_en free.
proc setup_round {} {
  set chosen {}
  foreach entry [failing_paths max ss $::setup_margin] {
    lassign $entry end_name cells end_inst
    if {$end_inst ne ""} {
      lappend cells $end_inst
    }
    foreach inst $cells {
      if {[flavour_step $inst 1] ne "" &&
          [cell_slack $inst slack_min] >= $::hold_margin + $::headroom} {
        dict set chosen $inst 1
      }
    }
  }
  set done [swap_all [dict keys $chosen] 1]
  hold_free
  set result [undo_on_failing $done min $::hold_margin]
  hold_func
  return $result
}

# Hold, at SS and FF with scan_en free so that the shift paths count: on each failing path, the
# cells with the most setup slack go one flavour slower, one cell for each 3 ps that the path
# lacks, since one step adds about that much to a small cell at FF
# An endpoint whose path has no such cell, and none that another endpoint's path already took, is
# counted, with what stopped each of its cells (the slowest flavour already, or too little setup
# slack), and the worst five go into the summary.
proc hold_round {} {
  hold_free
  set chosen {}
  set stuck {}
  foreach corner {ff ss} {
    foreach entry [failing_paths min $corner $::hold_margin] {
      lassign $entry end_name cells
      set end_slack [end_slack $end_name slack_min]
      set lacking [expr {$::hold_margin - $end_slack}]
      set wanted [expr {max(1, int(ceil($lacking / 3.0)))}]
      set ranked {}
      set slowest 0
      set tight 0
      set taken 0
      foreach inst $cells {
        if {[flavour_step $inst -1] eq ""} {
          incr slowest
        } elseif {[dict exists $chosen $inst]} {
          incr taken
        } else {
          set slack [cell_slack $inst slack_max]
          if {$slack >= $::setup_margin + $::headroom} {
            lappend ranked [list $inst $slack]
          } else {
            incr tight
          }
        }
      }
      if {[llength $ranked] == 0 && $taken == 0 && ![dict exists $stuck $end_name]} {
        dict set stuck $end_name [list $corner $end_slack [llength $cells] $slowest $tight]
      }
      foreach candidate [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$wanted - 1}]] {
        dict set chosen [lindex $candidate 0] 1
      }
    }
  }
  if {[dict size $stuck]} {
    puts $::summary "hold: [dict size $stuck] endpoints under the hold margin without a candidate cell"
    set listed 0
    foreach {end_name entry} [lsort -real -stride 2 -index {1 1} $stuck] {
      lassign $entry corner slack count slowest tight
      if {[lindex $end_name 0] eq "port"} {
        set end_text [lindex $end_name 1]
      } else {
        set end_text "[get_full_name [lindex $end_name 1]]/[lindex $end_name 2]"
      }
      puts $::summary [format "hold: no candidate for %s at %s, %.2f ps: %d cells, %d at the slowest flavour, %d with under %.1f ps of setup slack" \
        $end_text $corner $slack $count $slowest $tight [expr {$::setup_margin + $::headroom}]]
      if {[incr listed] == 5} {
        break
      }
    }
  }
  set done [swap_all [dict keys $chosen] -1]
  hold_func
  return [undo_on_failing $done max $::setup_margin]
}

# Slew: the driver of each net with a pin over its limit takes the fastest flavour. Most of run
# p11's were repair buffers in RVT driving 60 loads or so.
proc slew_round {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set chosen {}
  foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)$} $report] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {[llength $net] == 0} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {![dict exists $::clock_cells [$inst getName]] && [flavour_step $inst 1] ne ""} {
        dict set chosen $inst 1
      }
    }
  }
  set done {}
  foreach step {1 1} {
    dict for {inst old} [swap_all [dict keys $chosen] $step] {
      if {![dict exists $done $inst]} {
        dict set done $inst $old
      }
    }
  }
  hold_free
  set result [undo_on_failing $done min $::hold_margin]
  hold_func
  return $result
}

# Useful skew: where a setup path still fails, a clock buffer on its capturing register's branch
# that the launching register does not share goes one flavour slower, which moves the capture
# edge later by a few picoseconds; and where the endpoint still lacks steps, a buffer on the
# launching branch that the capturing one does not share goes one flavour faster, if it has a
# faster flavour (an SLVT buffer has none). Only a buffer that drives other clock cells, not
# register pins, is a candidate, so that no register's clock-pin slew changes with its drive; and
# only where every register, gate and macro below it has one step to spare over the margins
# (``sinks_keep``). After the swaps the same is read again without the step, and a swap is undone
# where a margin is missed. The worst paths of run p12 lost 45 to 74 ps to the difference between
# their launch and capture branches; the one left after its ECO (-4.3 ps) had 15.1 ps of hold
# slack below its capture buffers, which a 10 ps headroom on top of the step would have refused.
set skew_step $::env(ECO_SKEW_STEP_PS)
set skew_port $::env(ECO_SKEW_PORT_PS)
set skew_sinks $::env(ECO_SKEW_MAX_SINKS)
set pass_through {^(BUF|INV|CKINV|HB)}
set register_masters {^(DFF|SDF|DHL|DLL)}

proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp $::pass_through $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
    return NULL
  }
  set iterm [$inst findITerm CLK]
  return [expr {$iterm eq "" ? "NULL" : $iterm}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock cells from a register up to the clock port, nearest first
proc clock_chain {inst} {
  set chain {}
  set iterm [clock_input $inst]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[lsearch -exact $chain $cell] >= 0} {
      error "eco: clock loop at [$cell getName]"
    }
    lappend chain $cell
    set iterm [clock_input $cell]
  }
  return $chain
}

# Every register, gate and macro below a clock cell, and whether a register pin hangs on the
# cell's own output
proc clock_sinks {inst} {
  set sinks {}
  set direct 0
  set nets [list [[output_iterm $inst] getNet]]
  set first 1
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp $::pass_through $master]} {
        set out [output_iterm $load]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
        continue
      }
      if {$first && ![string match ICG* $master]} {
        set direct 1
      }
      lappend sinks $load
      if {[string match ICG* $master]} {
        set out [output_iterm $load]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
    set first 0
  }
  return [list $sinks $direct]
}

proc pins_slack {inst direction which} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [sta_inst $inst] -filter "direction == $direction"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin $which]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A register's clock pin by the database name of its cell, which the checks below look up: the
# timer's name of a cell in an array (u_buffer_cw0.free_map[7]) lacks the escapes of the database's.
# Keyed by the timer's name, the port and spread checks passed over every register with an index:
# on run p18's routed database (trial E1) the skew rounds moved u_buffer_cw0.tail_entry[0][*]
# 35 ps later, 2.9 ps past the latest register, and the spread at SS to 52.9 ps.
proc register_name {pin} {
  return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
}

# Registers on port paths, and the registers' mean arrival at each corner
set port_registers {}
set skew_mean {}
proc measure_ports {} {
  set measured [clock_report::measure]
  foreach pin [dict get [clock_report::sinks] port_registers] {
    dict set ::port_registers [register_name $pin] $pin
  }
  foreach corner {ss ff} {
    dict set ::skew_mean $corner [clock_report::mean [dict values [clock_report::group_times $measured registers $corner]]]
  }
}

# The registers' earliest and latest arrival at each corner, read at the start of each skew round,
# and each register's clock pin. A swap may move a register no later than the later of the latest
# arrival and the earliest plus ECO_SKEW_REGISTERS_PS, and no earlier than the earlier of the
# earliest and the latest less it, so that the swaps do not widen the registers' spread past the
# specification's 50 ps. Without this bound the skew rounds of run p18 took the spread at SS from
# 50.0 to 52.9 ps.
set skew_registers $::env(ECO_SKEW_REGISTERS_PS)
set register_span {}
set register_pins {}
proc measure_span {} {
  set measured [clock_report::measure]
  foreach corner {ss ff} {
    set times [dict values [clock_report::group_times $measured registers $corner]]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    dict set ::register_span $corner [list [expr {min($least, $most - $::skew_registers)}] \
      [expr {max($most, $least + $::skew_registers)}]]
  }
  if {![dict size $::register_pins]} {
    foreach pin [dict get [clock_report::sinks] registers] {
      dict set ::register_pins [register_name $pin] $pin
    }
  }
}

# Whether the sinks below a clock cell keep their margins if the cell moves their clock by a step,
# later (direction -1, a slower flavour) or earlier (+1). A later clock costs the paths that the
# sinks launch setup slack and the paths they capture hold slack; an earlier one the reverse. The
# setup check reads func mode, the hold check is read with scan_en free, and registers on port
# paths must stay within ECO_SKEW_PORT_PS of the registers' mean at SS and FF.
proc sinks_keep {sinks which direction step} {
  foreach sink $sinks {
    switch $which {
      setup {
        set side [expr {$direction < 0 ? "output" : "input"}]
        if {[pins_slack $sink $side slack_max] < $::setup_margin + $step} {
          return 0
        }
      }
      hold {
        set side [expr {$direction < 0 ? "input" : "output"}]
        if {[pins_slack $sink $side slack_min] < $::hold_margin + $step} {
          return 0
        }
      }
      spread {
        set name [$sink getName]
        if {[dict exists $::register_pins $name]} {
          set arrivals [clock_report::arrivals [dict get $::register_pins $name]]
          foreach corner {ss ff} {
            lassign [dict get $::register_span $corner] least most
            set moved [expr {[dict get $arrivals $corner] - $direction * $step}]
            if {($direction < 0 && $moved > $most) || ($direction > 0 && $moved < $least)} {
              return 0
            }
          }
        }
      }
      port {
        set name [$sink getName]
        if {[dict exists $::port_registers $name]} {
          set arrivals [clock_report::arrivals [dict get $::port_registers $name]]
          foreach corner {ss ff} {
            set off [expr {[dict get $arrivals $corner] - [dict get $::skew_mean $corner] - $direction * $step}]
            if {abs($off) > $::skew_port && $off * $direction < 0} {
              return 0
            }
          }
        }
      }
    }
  }
  return 1
}

# Candidates on one side of a failing path: the cells of the branch, nearest the register first,
# up to the first that the other branch shares, that can take a step in the direction, until the
# endpoint has as many steps as it lacks. Fills chosen (cell -> direction) and subtrees; returns
# the steps still wanted.
proc skew_candidates {chain other direction wanted chosen_name subtrees_name} {
  upvar 1 $chosen_name chosen $subtrees_name subtrees
  foreach inst $chain {
    if {$wanted <= 0 || [lsearch -exact $other $inst] >= 0} {
      break
    }
    if {[dict exists $chosen $inst]} {
      if {[dict get $chosen $inst] == $direction} {
        incr wanted -1
      }
      continue
    }
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [flavour_step $inst $direction] eq ""} {
      continue
    }
    if {![dict exists $subtrees $inst]} {
      dict set subtrees $inst [clock_sinks $inst]
    }
    lassign [dict get $subtrees $inst] sinks direct
    if {$direct || [llength $sinks] > $::skew_sinks} {
      continue
    }
    if {[sinks_keep $sinks setup $direction $::skew_step] &&
        [sinks_keep $sinks port $direction $::skew_step] &&
        [sinks_keep $sinks spread $direction $::skew_step]} {
      dict set chosen $inst $direction
      incr wanted -1
    }
  }
  return $wanted
}

# The input pins below a clock buffer whose hold slack (scan_en free) lies under the margin plus one
# skew step, so that a later capture clock there would miss the margin. In run p18 every capture
# branch of the six endpoints left after the ECO (-12.2 ps) was refused on the shift paths into
# u_buffer_cw0.free_map (8.8 to 9.6 ps of hold, 11 needed).
proc hold_blockers {sinks} {
  set pins {}
  foreach sink $sinks {
    foreach pin [get_pins -quiet -of_objects [sta_inst $sink] -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $::hold_margin + $::skew_step} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Hold room for a later capture clock: on the worst hold path into each blocking pin, at FF and SS
# with scan_en free, the cells with the most setup slack go one flavour slower, one for each 3 ps
# that the pin lacks of the margin plus two skew steps, as the hold round does for the margin
# alone. A swap that leaves a func-mode path under the setup margin is undone, and the next skew
# round reads the capture branch again.
proc hold_room {pins} {
  if {![llength $pins]} {
    return {0 0}
  }
  set goal [expr {$::hold_margin + 2 * $::skew_step}]
  hold_free
  # Every path and its slack are read before a setup slack is asked for, which times the block
  # again and leaves the path ends of the hold search dangling
  set entries {}
  foreach corner {ff ss} {
    foreach entry [failing_paths min $corner $goal -to $pins] {
      lassign $entry end_name cells
      lappend entries [list [expr {$goal - [end_slack $end_name slack_min]}] $cells]
    }
  }
  set chosen {}
  foreach entry $entries {
    lassign $entry lacking cells
    set wanted [expr {max(1, int(ceil($lacking / 3.0)))}]
    set ranked {}
    foreach inst $cells {
      if {[dict exists $chosen $inst] || [flavour_step $inst -1] eq ""} {
        continue
      }
      set slack [cell_slack $inst slack_max]
      if {$slack >= $::setup_margin + $::headroom} {
        lappend ranked [list $inst $slack]
      }
    }
    foreach candidate [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$wanted - 1}]] {
      dict set chosen [lindex $candidate 0] 1
    }
  }
  set paths [llength $entries]
  set done [swap_all [dict keys $chosen] -1]
  hold_func
  set result [undo_on_failing $done max $::setup_margin]
  puts $::summary [format "skew: hold room for %d pins under refused capture branches, %d paths, %d cells slower, %d undone" \
    [llength $pins] $paths {*}$result]
  return $result
}

proc skew_round {} {
  if {![dict size $::skew_mean]} {
    measure_ports
  }
  measure_span
  set chosen {}
  set subtrees {}
  set endpoints 0
  foreach entry [failing_paths max ss $::setup_margin] {
    lassign $entry end_name cells end_inst
    if {$end_inst eq "" || ![regexp $::register_masters [[$end_inst getMaster] getName]]} {
      continue
    }
    incr endpoints
    # The launching register is the one register among the path's cells
    set launch {}
    foreach inst $cells {
      if {[regexp $::register_masters [[$inst getMaster] getName]]} {
        set launch [clock_chain $inst]
      }
    }
    set capture [clock_chain $end_inst]
    set lacking [expr {$::setup_margin - [end_slack $end_name slack_max]}]
    set wanted [expr {max(1, int(ceil($lacking / $::skew_step)))}]
    set wanted [skew_candidates $capture $launch -1 $wanted chosen subtrees]
    skew_candidates $launch $capture 1 $wanted chosen subtrees
  }
  # The hold check of every candidate in one timing of its own, since each change of the case
  # analysis times the whole block again
  set candidates [dict size $chosen]
  hold_free
  set blockers {}
  dict for {inst direction} $chosen {
    set sinks [lindex [dict get $subtrees $inst] 0]
    if {![sinks_keep $sinks hold $direction $::skew_step]} {
      dict unset chosen $inst
      if {$direction < 0} {
        foreach pin [hold_blockers $sinks] {
          dict set blockers $pin 1
        }
      }
    }
  }
  hold_func
  set done {}
  foreach direction {-1 1} {
    set cells [dict keys [dict filter $chosen value $direction]]
    set done [dict merge $done [swap_all $cells $direction]]
  }
  # Undo where a sink below a swapped buffer now misses a margin
  set undone 0
  foreach which {setup hold port spread} {
    if {$which eq "hold"} {
      hold_free
    }
    worst_slack -max
    dict for {inst old} $done {
      if {![sinks_keep [lindex [dict get $subtrees $inst] 0] $which [dict get $chosen $inst] 0]} {
        unswap $inst $old
        dict unset done $inst
        incr undone
      }
    }
    if {$which eq "hold"} {
      hold_func
    }
  }
  set later [llength [dict keys [dict filter $chosen value -1]]]
  set earlier [llength [dict keys [dict filter $chosen value 1]]]
  set kept_later 0
  foreach inst [dict keys $done] {
    if {[dict get $chosen $inst] < 0} {
      incr kept_later
    }
  }
  puts $::summary [format "skew: %d register endpoints, %d candidates, %d after the hold check (%d later, %d earlier), %d kept later, %d kept earlier" \
    $endpoints $candidates [dict size $chosen] $later $earlier $kept_later [expr {[dict size $done] - $kept_later}]]
  lassign [hold_room [dict keys $blockers]] slowed room_undone
  return [list [expr {[dict size $done] + $slowed}] [expr {$undone + $room_undone}]]
}

# Slew by size, ahead of the swaps: the drivers of nets with a load pin over ECO_SLEW_TARGET_PS
# (at either corner, in func mode) take a larger size of their own function and flavour, with at
# least ECO_RESIZE_DRIVE_STEP times the drive, or more where the net's slew lies further over the
# target. Only they are legalized, every other cell stays fixed, and their own nets lose their
# wires. The detailed router has no incremental mode here: on run p16's database it routed the
# whole block again on the global-route guides (pin access 6 min, routing 17.5 min at 10 threads,
# 0 violations), so the Vt swaps that follow read a new extraction of every net.
# again. Run p14 kept 7 pins of one net at 324.4 ps at SS, against the limit of 320 ps, after its
# driver (a BUFx2 to 11 loads) had taken the fastest flavour, which was all the swaps could give.
proc drive_size {master} {
  if {![regexp {^([A-Z0-9]+?)x([0-9]*)(p[0-9]+)?(f?)_ASAP7_75t_(R|L|SL)$} $master -> function whole part fast flavour]} {
    return ""
  }
  set size [expr {($whole eq "" ? 0 : $whole) + ($part eq "" ? 0 : "0.[string range $part 1 end]")}]
  return [list $function $flavour $size]
}

proc port_names {lib_cell} {
  return [lsort [lmap port [get_lib_pins -of_objects $lib_cell] {get_property $port name}]]
}

# The smallest lib cell of the same function, flavour and pins with at least the given drive
proc larger_cell {inst factor} {
  set master [[$inst getMaster] getName]
  set own [drive_size $master]
  if {$own eq ""} {
    return ""
  }
  lassign $own function flavour size
  set pins [port_names [lindex [get_lib_cells */$master] 0]]
  set best ""
  set best_size 1e30
  foreach lib_cell [get_lib_cells */${function}x*_ASAP7_75t_$flavour] {
    set other [drive_size [get_property $lib_cell name]]
    if {$other eq "" || [lindex $other 0] ne $function || [get_property $lib_cell dont_use]} {
      continue
    }
    set other_size [lindex $other 2]
    if {$other_size >= $size * $factor && $other_size < $best_size &&
        [port_names $lib_cell] eq $pins} {
      set best $lib_cell
      set best_size $other_size
    }
  }
  return $best
}

# Worst load-pin slew of each net driven by a cell outside the clock network, as driver -> ps.
# Each net is looked up once: a scan-enable net has thousands of loads.
proc slow_drivers {target} {
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $target || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
      dict set nets $name $slew
    }
  }
  set found {}
  dict for {name slew} $nets {
    foreach driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[dict exists $::clock_cells [$inst getName]]} {
        continue
      }
      if {![dict exists $found $inst] || [dict get $found $inst] < $slew} {
        dict set found $inst $slew
      }
    }
  }
  return $found
}

# The resize runs only where a load pin is over its Liberty limit at SS or FF. Its detailed route
# runs over the whole block and did not come through cleanly on run p18, which had no such pin:
# it stopped with DRT-1231 on a scan-enable pin far from the three resized cells, and once routed
# again it kept 110 violations after 64 iterations.
proc resize_round {} {
  if {[sta::max_slew_violation_count] == 0} {
    puts $::summary "resize: no pin over its slew limit, so no cell is resized"
    return 0
  }
  set target $::env(ECO_SLEW_TARGET_PS)
  set drivers [slow_drivers $target]
  puts $::summary "resize: [dict size $drivers] drivers of nets over $target ps"
  # The worst ECO_RESIZE_MAX_CELLS only, so that few cells move
  set ranked [lsort -real -decreasing -stride 2 -index 1 $drivers]
  set limit [expr {2 * $::env(ECO_RESIZE_MAX_CELLS)}]
  if {[llength $ranked] > $limit} {
    puts $::summary "resize: [expr {([llength $ranked] - $limit) / 2}] drivers beyond ECO_RESIZE_MAX_CELLS left as they are"
    set ranked [lrange $ranked 0 [expr {$limit - 1}]]
  }
  set chosen {}
  foreach {inst slew} $ranked {
    set factor [expr {max($::env(ECO_RESIZE_DRIVE_STEP), $slew / $target)}]
    set cell [larger_cell $inst $factor]
    if {$cell eq ""} {
      puts $::summary [format "resize: %s (%s, %.1f ps) has no larger size" [$inst getName] [[$inst getMaster] getName] $slew]
      continue
    }
    dict set chosen $inst [list $cell $slew]
  }
  if {[dict size $chosen] == 0} {
    return 0
  }
  set snapshot [placement_snapshot]
  set locations {}
  foreach inst [$::block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  dict for {inst entry} $chosen {
    lassign $entry cell slew
    set old [[$inst getMaster] getName]
    replace_cell [sta_inst $inst] $cell
    puts $::summary [format "resize: %s %s -> %s (%.1f ps)" [$inst getName] $old [get_property $cell name] $slew]
  }
  legalize_changed $snapshot
  # Every net on a cell that changed its master or its place loses its wires and is routed again
  set nets {}
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $chosen $inst] || [dict get $locations $name] ne [$inst getLocation]} {
      incr moved
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets $net 1
        }
      }
    }
  }
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts $::summary "resize: [dict size $chosen] cells resized, $moved changed, [dict size $nets] nets without wires"
  flush $::summary
  set reports $::env(BUILD)/eco/reports
  # A pin that the change did not touch can be left without access points beside a moved cell,
  # and the router then stops with DRT-1231 (run p18, on a scan-enable pin 70% into the first
  # iteration). The nets of that pin's cell lose their wires too and the route runs again, up to
  # three times.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/route_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -drc_report_iter_step 10 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      error $message
    }
    set inst [$::block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no cell for pin $pin ($message)"
    }
    set cleared 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts $::summary "resize: route attempt $attempt stopped on $pin without access point, $cleared nets of [$inst getName] without wires"
    flush $::summary
  }
  set violations 0
  if {[file exists $reports/route_drc.rpt]} {
    set stream [open $reports/route_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $stream]]
    close $stream
  }
  puts $::summary "router_violations $violations"
  if {![design_is_routed]} {
    error "eco: detailed route left unrouted nets"
  }
  if {$violations > 0} {
    error "eco: the resize step's detailed route left $violations violations"
  }
  # The extraction runs in a session of its own on a copy of the database: extract_parasitics
  # drops the router's patches from the database it reads, and this one is written later.
  set copy $::env(BUILD)/eco/resized.odb
  set spef $::env(BUILD)/eco/resized.spef
  write_db $copy
  exec env EXTRACT_DB=$copy EXTRACT_SPEF=$spef [info nameofexecutable] -no_init -exit flow/extract.tcl \
    >& $::env(BUILD)/eco/extract.log
  read_extracted $spef
  return [dict size $chosen]
}

proc vt_rounds {} {
  for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set kept 0
    foreach kind {setup skew hold slew} {
      lassign [${kind}_round] swapped undone
      puts $::summary "round $round $kind: $swapped swaps kept, $undone undone"
      incr kept $swapped
      timing_summary "round$round"
    }
    step_record round$round cells
    if {$kept == 0} {
      break
    }
  }
}

timing_summary routed
# Drivers of pins over their slew limit first take a faster flavour, which moves no cell, and only
# pins still over the limit then resize their drivers. The resize's detailed route stopped with
# DRT-1231 on scan-enable pins beside the moved cells on runs p18 and p22.
lassign [slew_round] swapped undone
puts $summary "slew swaps before the resize: $swapped kept, $undone undone"
set resized [resize_round]
if {$resized} {
  timing_summary resized
  step_record resize def
} else {
  puts $summary "router_violations unchanged: no cell moved and no wire changed"
}
vt_rounds

# Cells that end in another flavour, by the flavour they left and the one they took
set moves {}
dict for {name old} $swaps {
  set new [[[$block findInst $name] getMaster] getName]
  if {$new ne $old} {
    regexp {_(R|L|SL)$} $old -> from
    regexp {_(R|L|SL)$} $new -> to
    dict incr moves "$from->$to"
  }
}
puts $summary "vt_swapped_cells [tcl::mathop::+ 0 {*}[dict values $moves]] $moves"
write_db $eco_dir/$::env(DESIGN).odb
step_record eco def

# Timing after the ECO on a new extraction of the same wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/$::env(DESIGN).spef
read_extracted $eco_dir/$::env(DESIGN).spef
timing_summary eco

# Reach against the margins on that extraction: setup at SS in func mode against the setup margin,
# hold at SS and FF with scan_en free (as the hold rounds time it) against the hold margin. A
# check that falls short is printed as ECO SHORT, here and on make's output; the stage goes on,
# since signoff judges the layout against the specification's limits, not the ECO's margins.
set reach [list setup ss [worst_slack -max -corner ss] $setup_margin]
hold_free
foreach corner {ss ff} {
  lappend reach hold $corner [worst_slack -min -corner $corner] $hold_margin
}
hold_func
foreach {check corner slack margin} $reach {
  if {$slack >= $margin} {
    puts $summary [format "ECO MET %s %s %.2f >= %.2f" $check $corner $slack $margin]
  } else {
    puts $summary [format "ECO SHORT %s %s %.2f < %.2f" $check $corner $slack $margin]
  }
}
# Register skew and the port registers' arrival after the ECO at SS and FF, against the
# specification's 50 ps between any two registers and 30 ps from the registers' mean for a port
# register: the skew is read on registers only, the macros apart, and the skew rounds change clock
# buffers. Printed as ECO MET or ECO SHORT beside the margins above.
set clock_report::limit_ps $::env(PORT_OFFSET_PS)
set clock_figures [clock_report::write $reports/clock.rpt]
foreach corner {ss ff} {
  puts $summary [format "clock %s registers skew_ps %.1f off_mean_ps %.1f mean_ps %.1f" $corner \
    [dict get $clock_figures $corner registers skew_ps] [dict get $clock_figures $corner registers off_mean_ps] \
    [dict get $clock_figures $corner mean_ps]]
}
foreach corner {ss ff} {
  foreach {check group figure limit} [list register_skew registers skew_ps $::env(REGISTER_SKEW_PS) \
    port_offset port_registers off_mean_ps $::env(PORT_OFFSET_PS)] {
    set value [dict get $clock_figures $corner $group $figure]
    if {$value <= $limit} {
      puts $summary [format "ECO MET %s %s %.2f <= %.2f" $check $corner $value $limit]
    } else {
      puts $summary [format "ECO SHORT %s %s %.2f > %.2f" $check $corner $value $limit]
    }
  }
}
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded > $reports/setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded > $reports/hold_ff.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt
close $summary
