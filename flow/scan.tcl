# Scan flops and chains

# Swap every DFFHQN for the SDFH of the same drive and flavour. The kit's flops have no scan
# twin with the same pins, so each one is rebuilt under its own name. SE and SI stay open until
# the stitch, which keeps the 19,000 loads of scan_en out of timing-driven placement.
proc scan_swap {} {
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
      continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "scan: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $term] connect $net
      }
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# Stitch the placed scan flops into balanced chains. The core is cut into as many vertical strips
# of equal flop count as there are chains, and each chain runs down the west half of its strip and
# back up the east half, so it starts and ends near the north edge where its ports are.
proc scan_stitch {chain_count chain_file} {
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm SE] connect $scan_enable
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set total [llength $flops]
  if {$total < $chain_count} {
    error "scan: $total scan flops for $chain_count chains"
  }
  set flops [lsort -integer -index 1 $flops]

  set handle [open $chain_file w]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set half [expr {$length / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $strip $half end]]
    set order [concat $west $east]

    # Port buffers at both ends; each QN feeds the next SI
    set previous [scan_port_buffer in $chain [$block findNet "scan_in\[$chain\]"]]
    set names {}
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      lappend names [$inst getName]
    }
    scan_port_buffer out $chain $previous
    puts $handle "chain $chain scan_in\[$chain\] [join $names] scan_out\[$chain\]"
  }
  close $handle
  puts "scan: $total flops in $chain_count chains of [expr {$total / $chain_count}] to [expr {($total + $chain_count - 1) / $chain_count}]"
}

# A buffer at a scan port, between it and its chain. On the output side it replaces the tie that
# holds scan_out low in the RTL. Returns the net that the buffer drives.
proc scan_port_buffer {side chain net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::vt_tag]
  set buffer [odb::dbInst_create $block $master scan_${side}_buffer_$chain]
  set port [$block findBTerm "scan_${side}\[$chain\]"]
  set core [$block getCoreArea]
  set box [$port getBBox]
  set x [expr {max([$core xMin], min([$core xMax], [$box xCenter]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yCenter]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$side eq "in"} {
    set driven [odb::dbNet_create $block scan_${side}_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $driven
    return $driven
  }
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIELO* [[$inst getMaster] getName]]} {
      error "scan: scan_out\[$chain\] also drives [$inst getName]"
    }
    odb::dbInst_destroy $inst
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  return $port_net
}

# Restitch each chain by clock branch once the tree is built. A chain keeps its flops, so the
# lengths stay balanced, but the flops of one leaf net or gate follow each other, so a shift path
# crosses between branches only where the chain moves to the next branch. Stitched by location
# alone, nearly every link joined two branches, and hold repair put 13,560 buffers on the shift
# and functional paths (run p8). Branches are taken in the order in which the old chain first
# reached them, and each branch's flops in nearest-neighbour order from where the chain stands.
proc scan_restitch {old_file new_file} {
  set block [ord::get_db_block]
  set handle [open $old_file]
  set lines [split [string trim [read $handle]] \n]
  close $handle

  set crossings_before 0
  set crossings_after 0
  set out [open $new_file w]
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set chain [lindex $words 1]
    set flops {}
    foreach name [lrange $words 3 end-1] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan: chain $chain flop $name is not in the database"
      }
      lappend flops $inst
    }

    # Branches in order of first reach
    set branches {}
    set previous_net ""
    foreach inst $flops {
      set clock_net [[$inst findITerm CLK] getNet]
      if {$previous_net ne "" && $clock_net ne $previous_net} {
        incr crossings_before
      }
      set previous_net $clock_net
      dict lappend branches $clock_net $inst
    }

    set in_buffer [$block findInst scan_in_buffer_$chain]
    lassign [$in_buffer getLocation] x y
    set order {}
    dict for {clock_net members} $branches {
      while {[llength $members]} {
        set best 0
        set best_distance inf
        set index 0
        foreach inst $members {
          lassign [$inst getLocation] mx my
          set distance [expr {abs($mx - $x) + abs($my - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
          }
          incr index
        }
        set inst [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend order $inst
        lassign [$inst getLocation] x y
      }
    }
    incr crossings_after [expr {[dict size $branches] - 1}]

    # Reconnect the scan inputs along the new order and the last flop to the port buffer
    set previous [[$in_buffer findITerm Y] getNet]
    set names {}
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      lappend names [$inst getName]
    }
    set out_input [[$block findInst scan_out_buffer_$chain] findITerm A]
    $out_input disconnect
    $out_input connect $previous
    puts $out "chain $chain scan_in\[$chain\] [join $names] scan_out\[$chain\]"
  }
  close $out
  puts "scan: restitched by clock branch, links between branches $crossings_before before, $crossings_after after"
}
