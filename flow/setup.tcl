# Libraries, views, corners and parasitics shared by the OpenROAD stages
set design $::env(DESIGN)
set platform_dir $::env(PLATFORM_DIR)
set vt_tag [lindex $::env(VT_FLAVOURS) 0]
set_thread_count $::env(THREADS)

# Corners: slow for setup, fast for hold
define_corners ss ff
foreach {corner suffix} {ss SS ff FF} {
  foreach vt $::env(VT_FLAVOURS) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_2*.lib*]
      read_liberty -corner $corner [lindex [lsort $found] 0]
    }
  }
  read_liberty -corner $corner $::env(MACRO_LIB)
}

# Design: the previous stage's database, or the netlist with its views
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VT_FLAVOURS) {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(MACRO_LEF)
  read_verilog $input_netlist
  link_design $design
}

set_dont_use $::env(DONT_USE)

# Constraints and parasitics
# A name in the SDC that matches nothing is an error here, not a warning.
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp -line {^.*(not found|no valid objects).*$} $sdc_messages unmatched]} {
  error "$::env(SDC): $unmatched"
}
source $platform_dir/setRC.tcl

# Extracted parasitics of both corners, and the SDC again on them: the port budgets count from the
# register that the SDC finds at the mean clock arrival when it is read, and read before the SPEF,
# that register is picked on wires that the SPEF then changes. On run p13's ECO database, hold at
# SS on ring_e_ccw0_flit[15] to u_input_ccw0.arrive_target[2] reads +9.1 ps with the SDC first and
# +2.0 ps with it read again (both corners loaded); signoff, and the views' session of one corner,
# find -2.45 and -2.3 ps. What is left of the difference is under the ECO's hold margin of 5 ps.
proc read_extracted {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# Fanout limit of the flow's own repair, not of the SDC: nets that placement's repair buffers
# drove to 71 to 124 loads came out of detailed route with up to 342 ps of slew against the
# 320 ps limit at pins far from the driver, although global route's estimate had passed them
# (run p11, trial p11e).
set_max_fanout $::env(MAX_FANOUT) [current_design]
set routing_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists input_db]} {
  set_routing_layers -signal $routing_layers -clock $routing_layers
}

# Legality of the macros: placed and fixed, inside the core, on the manufacturing grid, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name: status [$inst getPlacementStatus]"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name: outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "macro $name: origin off the manufacturing grid"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macro $name: overlaps $other"
        incr faults
      }
    }
    lappend boxes $name $box
  }
  if {$faults} {
    error "check_macros: $faults faults"
  }
  puts "check_macros: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin of every instance on a supply net
proc check_supplies {} {
  set faults 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr count
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$faults < 20} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected to a $type net"
        }
        incr faults
      }
    }
  }
  if {$faults} {
    error "check_supplies: $faults unconnected supply pins"
  }
  puts "check_supplies: $count supply pins connected"
}
