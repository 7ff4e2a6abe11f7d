# Clock tree balancing after the tree builder
#
# The tree builder balances gated branches against free-running ones only coarsely. Here every
# clock pin's branch is measured at SS against one target arrival. A clock gate whose branch is
# late or far from target is hung on the tree net whose arrival, plus the gate's own delay to its
# pins, comes nearest the target. A leaf that is still early gets delay buffers in front of its
# driver, sized from the delay that one buffer was measured to add.

namespace eval clock_balance {
  variable sink_masters {^(DFF|SDF|DHL|DLL)}
  variable pass_through {^(BUF|INV|CKINV|HB)}
  variable serial 0
  # Parasitics that the arrivals are read on: placement (the tree stage) or global_routing (the
  # global-route stage, inside an incremental global route that routes each edit's new nets)
  variable parasitics placement
  # The first delay pass puts one buffer only on leaves early by at least this many tolerances
  variable first_pass_gaps 1
  # Later passes round a leaf's gap to buffers to the nearest whole one (0.5), or only as far as
  # keeps the leaf within the tolerance after the target (1), where one buffer adds more than
  # twice the tolerance
  variable stay_within_tolerance 0
  # With stay_within_tolerance, a pass closes only this share of each leaf's gap, and the unit is
  # measured again after each pass. The first pass's unit (14.5 ps) read less than what a chain's
  # buffers then added (20.9 ps), since the buffers of the first pass also unloaded the tree nets
  # above them, and the whole gaps of the second pass left 553 leaves late (trial p13t).
  variable damping 0.7
  # Setup: an early leaf whose registers launch paths with less setup slack than this (ps) is
  # lifted only as far as that slack allows, and never less than to early_limit_ps before the
  # target; empty for no such check. In run p13 the worst path after the ECO (-24.9 ps) had its
  # launch leaf lifted by 73.8 ps while its capture leaf arrived 68.9 ps earlier.
  variable setup_keep_ps ""
  variable early_limit_ps 40.0
  variable held_back 0
  # With spare_late_leaves, a gate is hung only on a tree net below which no leaf arrives later
  # than the target, since the gate's load makes every leaf below the net later still; a gate with
  # no such net within reach stays where it is. On the global route of run p19 the balance hung
  # four late gates on clknet_leaf_476_clk, whose leaf of u_buffer_cw0.free_map[*] already arrived
  # 12 ps after the target, and that leaf came out 19 ps later, 48.7 ps after the mean.
  variable spare_late_leaves 0
  variable gates_kept 0

  # Parasitics again after edits
  proc refresh {} {
    variable parasitics
    if {$parasitics eq "global_routing"} {
      global_route -end_incremental -allow_congestion
      estimate_parasitics -global_routing
      global_route -start_incremental
    } else {
      estimate_parasitics -placement
    }
  }

  # Before an edit: inserting a buffer on global-route parasitics finds its new net unrouted
  # (EST-0104), so edits are made on placement parasitics and refresh routes them
  proc before_edit {} {
    variable parasitics
    if {$parasitics eq "global_routing"} {
      estimate_parasitics -placement
    }
  }

  proc sta_pin {iterm} {
    return [sta::find_pin [string map {\\ {}} [$iterm getName]]]
  }

  proc arrival_at {iterm corner} {
    set arrivals [clock_report::arrivals [sta_pin $iterm]]
    if {![dict exists $arrivals $corner]} {
      error "clock_balance: no clock arrival at [$iterm getName] at $corner"
    }
    return [dict get $arrivals $corner]
  }

  proc arrival_ss {iterm} {
    return [arrival_at $iterm ss]
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  # Leaf nets below a net as {net {driver_input {sink ...}} ...}, where driver_input is the clock
  # input of the buffer or gate that drives the leaf. With stop_at_gates, the walk does not pass
  # clock gates.
  proc leaf_nets {root {stop_at_gates 0}} {
    variable sink_masters
    variable pass_through
    set leaves {}
    set pending [list $root NULL]
    while {[llength $pending]} {
      set pending [lassign $pending net driver_input]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp $sink_masters $name]} {
          dict lappend leaves $net $driver_input $iterm
          continue
        }
        if {[string match ICG* $name]} {
          if {$stop_at_gates || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
          }
          set next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp $pass_through $name]} {
          set next [output_net $inst]
        } else {
          continue
        }
        if {$next ne "NULL"} {
          lappend pending $next $iterm
        }
      }
    }
    set result {}
    dict for {net items} $leaves {
      set sinks {}
      foreach {driver_input sink} $items {
        lappend sinks $sink
      }
      dict set result $net [list [lindex $items 0] $sinks]
    }
    return $result
  }

  # Mean arrival at SS over up to four sinks of each leaf below a net
  proc branch_mean {root} {
    set times {}
    dict for {net leaf} [leaf_nets $root] {
      foreach sink [lrange [lindex $leaf 1] 0 3] {
        lappend times [arrival_ss $sink]
      }
    }
    return [clock_report::mean $times]
  }

  # One level of clock buffers under a gate whose flops spread wide: the flops, sorted along the
  # longer side of their box, are cut into runs of at most max_sinks and at most max_span_um
  # along that side, and one buffer at the middle of each run drives it.
  proc cluster_gate {gate cell max_sinks max_span_um} {
    variable serial
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set gated_net [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm [expr {$x / $dbu}] [expr {$y / $dbu}]]
      }
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]

    # Runs along the longer axis, cut where the span or the count would pass its limit
    # Runs of equal count, as before, left 16 flops of a lane output register over 71 um under one
    # buffer, whose far pins reached 115.6 ps of clock slew at TT (run p13).
    set runs {}
    set members {}
    foreach point $sorted {
      if {[llength $members] && ([llength $members] >= $max_sinks ||
          [lindex $point $axis] - [lindex $members 0 $axis] > $max_span_um)} {
        lappend runs $members
        set members {}
      }
      lappend members $point
    }
    lappend runs $members
    foreach members $runs {
      set x [clock_report::mean [lmap point $members {lindex $point 1}]]
      set y [clock_report::mean [lmap point $members {lindex $point 2}]]
      incr serial
      insert_buffer -buffer_cell $cell -net [$gated_net getName] \
        -load_pins [lmap point $members {sta_pin [lindex $point 0]}] -location [list $x $y] \
        -buffer_name gate_cluster_$serial -net_name gate_cluster_net_$serial
    }
    return [llength $runs]
  }

  # Tree nets below clk, driven by the tree's own buffers, as {net driver_output ...}
  proc tree_nets {} {
    set found {}
    set pending [list [[ord::get_db_block] findNet clk]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $::env(CLOCK_BUFFER) || [string match clock_balance_* [$inst getName]]} {
          continue
        }
        set next [output_net $inst]
        if {$next ne "NULL"} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend found $next $output
            }
          }
          lappend pending $next
        }
      }
    }
    return $found
  }

  # Delay from each gate's clock input to the mean of its pins, measured where it hangs now
  proc gate_delays {gates} {
    worst_slack -max
    set delays {}
    foreach gate $gates {
      set clock_pin [$gate findITerm CLK]
      set mean [branch_mean [[$gate findITerm GCLK] getNet]]
      dict set delays [$gate getName] [expr {$mean - [arrival_ss $clock_pin]}]
    }
    return $delays
  }

  # The latest arrival at SS of any leaf below each clock net, as {net_name ps ...}: each leaf's
  # arrival (over up to four sinks) counts for its own net and every net above it
  proc latest_below {} {
    set latest {}
    dict for {net leaf} [leaf_nets [[ord::get_db_block] findNet clk]] {
      set times {}
      foreach sink [lrange [lindex $leaf 1] 0 3] {
        lappend times [arrival_ss $sink]
      }
      set arrival [clock_report::mean $times]
      set seen {}
      while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
        set name [$net getName]
        dict set seen $name 1
        if {![dict exists $latest $name] || [dict get $latest $name] < $arrival} {
          dict set latest $name $arrival
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set net NULL
        foreach iterm [[$driver getInst] getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
            set net [$iterm getNet]
          }
        }
      }
    }
    return $latest
  }

  # Hang each gate on the tree net whose arrival, plus the gate's delay, comes nearest the target,
  # among the nets driven within reach of the gate (or, where a macro column keeps buffers away,
  # within half as far again as the nearest one). A net takes at most per_net gates so that its
  # own pins keep their arrival.
  proc hang_gates {gates delays target reach per_net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    worst_slack -max
    set taps {}
    foreach {net driver} [tree_nets] {
      lassign [[$driver getInst] getLocation] x y
      lappend taps $net $x $y [arrival_ss $driver]
    }
    variable spare_late_leaves
    variable gates_kept
    set latest {}
    if {$spare_late_leaves} {
      set latest [latest_below]
    }
    set taken {}
    set moved 0
    foreach gate $gates {
      set clock_pin [$gate findITerm CLK]
      set current [$clock_pin getNet]
      lassign [$gate getLocation] gate_x gate_y
      set distances {}
      foreach {net x y arrival} $taps {
        lappend distances [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      }
      set limit [expr {max($reach, 1.5 * [tcl::mathfunc::min {*}$distances])}]
      set best ""
      set best_cost 1e9
      foreach {net x y arrival} $taps distance $distances {
        if {$distance > $limit || [dict exists $taken $net] && [dict get $taken $net] >= $per_net} {
          continue
        }
        if {$spare_late_leaves && $net ne $current && [dict exists $latest [$net getName]] &&
            [dict get $latest [$net getName]] > $target} {
          continue
        }
        set cost [expr {abs($arrival + [dict get $delays [$gate getName]] - $target) + 0.05 * $distance}]
        if {$cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
      if {$best eq "" && $spare_late_leaves} {
        incr gates_kept
        continue
      }
      if {$best eq ""} {
        error "clock_balance: no free tree net within $limit um of [$gate getName]"
      }
      if {$best ne $current} {
        if {!$moved} {
          before_edit
        }
        if {$current ne "NULL"} {
          $clock_pin disconnect
        }
        $clock_pin connect $best
        incr moved
      }
      dict incr taken $best
    }
    refresh
    return $moved
  }

  # Target: the arrival that the given share of clock pins reaches at a corner, over the leaves of
  # the tree's own nets and of the gates that drive their pins directly
  proc target {share leaves {corner ss}} {
    worst_slack -max
    set weighted {}
    dict for {net leaf} $leaves {
      set sinks [lindex $leaf 1]
      set times {}
      foreach sink [lrange $sinks 0 3] {
        lappend times [arrival_at $sink $corner]
      }
      lappend weighted [list [clock_report::mean $times] [llength $sinks]]
    }
    set total [tcl::mathop::+ {*}[lmap item $weighted {lindex $item 1}]]
    set count 0
    foreach item [lsort -real -index 0 $weighted] {
      incr count [lindex $item 1]
      if {$count >= $share * $total} {
        return [lindex $item 0]
      }
    }
    return [lindex [lindex [lsort -real -index 0 $weighted] end] 0]
  }

  # Worst setup slack (ps) of the paths that a leaf's registers launch
  proc launch_slack {sinks} {
    set worst 1e30
    foreach sink $sinks {
      set inst [sta::find_instance [string map {\\ {}} [[$sink getInst] getName]]]
      foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
          set worst $slack
        }
      }
    }
    return $worst
  }

  # The delay buffers that a leaf early by gap takes, of the count wanted, where setup_keep_ps is
  # set: no more than its launch slack allows, and no fewer than keep it within early_limit_ps
  # of the target
  proc setup_count {count gap slack unit_ps} {
    variable setup_keep_ps
    variable early_limit_ps
    variable held_back
    if {$setup_keep_ps eq "" || $count == 0} {
      return $count
    }
    set allowed [expr {int(floor(($slack - $setup_keep_ps) / $unit_ps))}]
    set least [expr {int(ceil(($gap - $early_limit_ps) / $unit_ps))}]
    set capped [expr {max(0, min($count, max($least, $allowed)))}]
    if {$capped < $count} {
      incr held_back
    }
    return $capped
  }

  # Put count delay buffers in front of a leaf, beside its driver, and return 1 if they went in
  # front of the driver, 0 if the first took the leaf off a shared net. Where the driver's net holds
  # only the leaf's pins (a gate, a buffer under a gate, a leaf buffer, an earlier delay buffer),
  # they go in front of the driver's clock input, so that the driver still drives the pins. On a
  # tree net that also carries other gates or buffers, the first buffer takes the leaf's pins off
  # the net, so that those keep their arrival, and it is a tree buffer: a BUFx4 that drove the
  # 22 to 30 flops of a leaf gave them up to 104 ps of clock slew at TT against 60 (run p11).
  proc delay_leaf {driver_input sinks count cell} {
    variable serial
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set driver [$driver_input getInst]
    set loads_on_net 0
    foreach iterm [[output_net $driver] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads_on_net
      }
    }
    set in_front [expr {[string match ICG* [[$driver getMaster] getName]] || $loads_on_net == [llength $sinks]}]
    if {$in_front} {
      set loads [list $driver_input]
    } else {
      set loads $sinks
    }
    lassign [$driver getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    for {set i 0} {$i < $count} {incr i} {
      incr serial
      set net [[lindex $loads 0] getNet]
      set buffer_cell [expr {[llength $loads] > 1 ? $::env(CLOCK_BUFFER) : $cell}]
      insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
        -load_pins [lmap load $loads {sta_pin $load}] -location $location \
        -buffer_name clock_balance_$serial -net_name clock_balance_net_$serial
      set buffer [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          set loads [list $iterm]
        }
      }
    }
    return $in_front
  }

  # Late leaves give back delay buffers. The tree stage delays early leaves on placement
  # estimates; on global-route parasitics some of them come out late, and the passes below only add
  # delay, with each leaf's count taken from the delay that one buffer adds on average, so that
  # they also leave some leaves late (8 before the passes and 14 after them on the global route of
  # run p22). Targets are given for one corner or more, as {corner ps ...}. A leaf later than a
  # corner's target by more than the tolerance loses, nearest its driver first, the delay buffers
  # (cell, named clock_balance_*, each driving the next alone) in front of its driver, for as long
  # as each removal brings the leaf nearer its targets at the corner where it is farthest from
  # them, with the delay that the buffer is measured to add at each corner. Read at SS alone, the
  # leaf of u_switch.gen_slice[0].gen_lane_output[1].flit_q[*] on run p22 stayed 25 ps after the
  # target at SS and came out 31 ps after the mean at FF, which set the register skew and the port
  # registers' offset there. Returns {leaves late buffers removed}.
  proc undelay_late_leaves {cell targets tolerance_ps} {
    worst_slack -max
    set leaves [leaf_nets [[ord::get_db_block] findNet clk]]
    set corners [dict keys $targets]
    set late_leaves 0
    set removals {}
    dict for {net leaf} $leaves {
      lassign $leaf driver_input sinks
      if {$driver_input eq "NULL"} {
        continue
      }
      set late {}
      set is_late 0
      foreach corner $corners {
        set times {}
        foreach sink [lrange $sinks 0 3] {
          lappend times [arrival_at $sink $corner]
        }
        dict set late $corner [expr {[clock_report::mean $times] - [dict get $targets $corner]}]
        if {[dict get $late $corner] > $tolerance_ps} {
          set is_late 1
        }
      }
      if {!$is_late} {
        continue
      }
      incr late_leaves
      set input $driver_input
      while {1} {
        set upstream [$input getNet]
        set driver [$upstream getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ne $cell || ![string match clock_balance_* [$inst getName]]} {
          break
        }
        set loads 0
        foreach iterm [$upstream getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads != 1} {
          break
        }
        set buffer_input [$inst findITerm A]
        set after {}
        foreach corner $corners {
          set added [expr {[arrival_at $input $corner] - [arrival_at $buffer_input $corner]}]
          dict set after $corner [expr {[dict get $late $corner] - $added}]
        }
        set farthest_now [tcl::mathfunc::max {*}[lmap value [dict values $late] {expr {abs($value)}}]]
        set farthest_after [tcl::mathfunc::max {*}[lmap value [dict values $after] {expr {abs($value)}}]]
        if {$farthest_after >= $farthest_now} {
          break
        }
        set late $after
        lappend removals $inst $input
        set input $buffer_input
      }
    }
    if {[llength $removals]} {
      before_edit
      # Upstream buffers first, so that each load pin still exists when its buffer goes
      foreach {load inst} [lreverse $removals] {
        set upstream [[$inst findITerm A] getNet]
        set own [$load getNet]
        $load disconnect
        $load connect $upstream
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $own
      }
      refresh
    }
    return [list $late_leaves [expr {[llength $removals] / 2}]]
  }

  # Passes of measure and delay on every leaf below clk; the first pass puts one buffer on each
  # early leaf and measures what it adds. Returns {pass early late least} for each pass.
  proc delay_early_leaves {cell target tolerance_ps max_passes} {
    variable serial
    set first $serial
    set unit_ps 0.0
    set history {}
    for {set pass 1} {$pass <= $max_passes} {incr pass} {
      worst_slack -max
      set leaves [leaf_nets [[ord::get_db_block] findNet clk]]
      set gaps {}
      set late 0
      set least 1e9
      dict for {net leaf} $leaves {
        lassign $leaf driver_input sinks
        set times {}
        foreach sink [lrange $sinks 0 3] {
          lappend times [arrival_ss $sink]
        }
        set arrival [clock_report::mean $times]
        set least [expr {min($least, $arrival)}]
        if {$arrival > $target + $tolerance_ps} {
          incr late
        } elseif {$arrival < $target - $tolerance_ps && $driver_input ne "NULL"} {
          lappend gaps $driver_input [expr {$target - $arrival}] $net $arrival $sinks
        }
      }
      set early [expr {[llength $gaps] / 5}]
      puts [format "clock_balance: pass %d, target %.1f ps, least %.1f ps, %d leaves early, %d late" \
        $pass $target $least $early $late]
      variable held_back
      set held_back 0
      lappend history [list $pass $early $late $least]
      if {!$early} {
        break
      }
      # Launch slacks are read on the pass's own parasitics, before any edit
      variable setup_keep_ps
      set slacks {}
      foreach {driver_input gap net arrival sinks} $gaps {
        dict set slacks $net [expr {$setup_keep_ps eq "" ? 1e30 : [launch_slack $sinks]}]
      }
      set placed 0
      before_edit
      if {$unit_ps == 0.0} {
        variable first_pass_gaps
        # The unit is measured on the buffers that went in front of a driver, which is what every
        # later buffer of a leaf is: a tree buffer that takes a leaf off a shared net adds less
        # (15.3 ps measured over both kinds in a first form of trial p13t, 19.9 ps over BUFx4s
        # alone in run p12; that trial's next pass then left 486 leaves late)
        set measured {}
        set measured_off {}
        foreach {driver_input gap net arrival sinks} $gaps {
          # The first pass has no measured unit yet; one buffer is taken to add 20 ps
          if {$gap >= $first_pass_gaps * $tolerance_ps && [setup_count 1 $gap [dict get $slacks $net] 20.0]} {
            if {[delay_leaf $driver_input $sinks 1 $cell]} {
              lappend measured [lindex $sinks 0] $arrival
            } else {
              lappend measured_off [lindex $sinks 0] $arrival
            }
            incr placed
          }
        }
        if {![llength $measured]} {
          set measured $measured_off
        }
        puts [format "clock_balance: pass %d, %d leaves held back for setup" $pass $held_back]
        if {!$placed} {
          break
        }
        refresh
        worst_slack -max
        set added {}
        foreach {sink arrival} $measured {
          lappend added [expr {[arrival_ss $sink] - $arrival}]
        }
        set unit_ps [expr {max(5.0, [clock_report::mean $added])}]
        puts [format "clock_balance: one %s adds %.1f ps" $cell $unit_ps]
        continue
      }
      variable stay_within_tolerance
      variable damping
      set measured {}
      foreach {driver_input gap net arrival sinks} $gaps {
        if {$stay_within_tolerance} {
          set count [expr {int(floor(($damping * $gap + $tolerance_ps) / $unit_ps))}]
          if {$count == 0 && $gap + $tolerance_ps >= $unit_ps} {
            # A gap that one buffer closes within the tolerance gets it undamped: damped, gaps up
            # to about 18 ps were left, 357 leaves on the global route of trial p13t
            set count 1
          }
        } else {
          set count [expr {int(floor($gap / $unit_ps + 0.5))}]
        }
        set count [setup_count $count $gap [dict get $slacks $net] $unit_ps]
        if {$count > 0} {
          delay_leaf $driver_input $sinks $count $cell
          incr placed $count
          lappend measured [lindex $sinks 0] $arrival $count
        }
      }
      puts [format "clock_balance: pass %d, %d leaves held back for setup" $pass $held_back]
      refresh
      if {!$placed} {
        break
      }
      # What one buffer added in this pass, for the next
      worst_slack -max
      set added {}
      foreach {sink arrival count} $measured {
        lappend added [expr {([arrival_ss $sink] - $arrival) / $count}]
      }
      set unit_ps [expr {max(5.0, [clock_report::mean $added])}]
      puts [format "clock_balance: pass %d, one %s added %.1f ps" $pass $cell $unit_ps]
    }
    puts [format "clock_balance: %d delay buffers" [expr {$serial - $first}]]
    return $history
  }
}

namespace eval clock_balance {
  # Legalize the cells that are not in the list, with every listed cell locked where it stands
  proc legalize_new {kept} {
    foreach inst $kept {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $kept {
      $inst setPlacementStatus PLACED
    }
    refresh
  }

  proc placed_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend found $inst
      }
    }
    return $found
  }
}
