# Placement guides from the data flow

# Only registers and clock gates keep their RTL names after flat synthesis, so each guide holds
# those, and the logic between them follows by wire length. Regions of this OpenROAD are fences
# to global placement that shut every other cell out and, in this floorplan, made it diverge
# (GPL-0304, GPL-0305). So a guide is a group whose members are set in their box as FIRM anchors.
# Global placement spreads the logic around them, and the place stage releases them to PLACED
# before repair and detailed placement. A box holds its members at a density of 40%, or 60% for
# the lane state, whose links need little logic between them.
lassign $::fp::core_box core_lx core_ly core_ux core_uy
set core_height [expr {$core_uy - $core_ly}]
lassign [fp::band_range 2] band2_ly band2_uy
set guide_density 0.4
set state_density 0.6

set group_of {}
set area_of {}
set port_of {}
set taken {}
proc ::fp::add_member {guide inst} {
  upvar group_of group_of area_of area_of taken taken
  set master [$inst getMaster]
  dict lappend group_of $guide $inst
  dict incr area_of $guide [expr {[$master getWidth] * [$master getHeight]}]
  dict set taken $inst 1
}

# Members by instance name, first match wins. Names are read without the netlist's escapes, and
# flops named after a top-level wire (lane_arrive_stamp, grant_reg_valid) count too.
set members {
  cw_input  {^u_input_cw[01][./]gen_slice\[(\d)\][./]u_input_gate}
  ccw_input {^u_input_ccw[01][./]gen_slice\[(\d)\][./]u_input_gate}
  cw_bypass  {^u_input_cw[01][./]gen_slice\[\d\][./](first_bypass|second_bypass|bypass_select|u_first_gate|u_second_gate)}
  ccw_bypass {^u_input_ccw[01][./]gen_slice\[\d\][./](first_bypass|second_bypass|bypass_select|u_first_gate|u_second_gate)}
  allocator {^u_allocator[./]}
  allocator {^grant_reg_}
  allocator {^(u_input_c?cw[01][./](arrive|u_copy_gate)|lane_arrive)}
  allocator {^u_buffer_c?cw[01][./](head|second|third|count|queued|pending)\M}
  cw0_state  {^u_buffer_cw0[./](gen_entry|free_map|write_entry|tail_entry)}
  cw1_state  {^u_buffer_cw1[./](gen_entry|free_map|write_entry|tail_entry)}
  ccw0_state {^u_buffer_ccw0[./](gen_entry|free_map|write_entry|tail_entry)}
  ccw1_state {^u_buffer_ccw1[./](gen_entry|free_map|write_entry|tail_entry)}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed] || [dict exists $taken $inst]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {guide pattern} $members {
    if {[regexp $pattern $name]} {
      fp::add_member $guide $inst
      break
    }
  }
}

# Input registers by connection: a flop whose D pin is on a ring input port and that no name
# above has taken (every bit but the eject bit, which passes a gate first). Flat synthesis names
# them after top-level wires.
foreach bterm [$block getBTerms] {
  if {![regexp {^ring_([we])_(c?cw[01])_flit\[(\d+)\]$} [$bterm getName] -> edge lane bit]} {
    continue
  }
  if {($edge eq "w") != [string match cw* $lane]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] isSequential] && ![dict exists $taken $inst]} {
      fp::add_member [expr {$edge eq "w" ? "cw_input" : "ccw_input"}] $inst
      dict set port_of $inst $bterm
    }
  }
}

proc ::fp::guide_area {area_of guide density} {
  if {![dict exists $area_of $guide]} {
    return 0.0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[dict get $area_of $guide] / double($dbu * $dbu) / $density}]
}

# Guide boxes
# The bypass registers of each side stand in a strip along that side's edge of the switch column,
# where the macros' read data comes in, each slice in its band (DR-13). Each lane's state
# (per-entry links, tails, the free map and the write entry) sits in the channel in front of its
# own macro column, beside the write-address pins, centred on band 2 (DR-10). In the switch column
# that state had pushed bands 1 to 3 to 90% and more (run p8). The allocator, the VC head summaries
# and the header copies of the flits in the input registers share the middle of band 2 (DR-11).
# The rest of the switch column is left to the switch, its output registers and all the logic.
set bypass_width [expr {[fp::guide_area $area_of cw_bypass $guide_density] / $core_height}]
set west_bypass [list $::fp::switch_lx $core_ly [expr {$::fp::switch_lx + $bypass_width}] $core_uy]
set bypass_width [expr {[fp::guide_area $area_of ccw_bypass $guide_density] / $core_height}]
set east_bypass [list [expr {$::fp::switch_ux - $bypass_width}] $core_ly $::fp::switch_ux $core_uy]

# Placeable part of each lane's channel, from its pin strip to the next column
set macro_width [lindex $::fp::macro_size 0]
set pin_strip $::env(PIN_STRIP_UM)
set channel_x [dict create \
  cw0 [list [expr {[dict get $::fp::macro_pin_edge cw0] + $pin_strip}] \
    [expr {[dict get $::fp::column_x cw1] - $::fp::halo_width}]] \
  cw1 [list [expr {[dict get $::fp::macro_pin_edge cw1] + $pin_strip}] $::fp::switch_lx] \
  ccw1 [list $::fp::switch_ux [expr {[dict get $::fp::macro_pin_edge ccw1] - $pin_strip}]] \
  ccw0 [list [expr {[dict get $::fp::column_x ccw1] + $macro_width + $::fp::halo_width}] \
    [expr {[dict get $::fp::macro_pin_edge ccw0] - $pin_strip}]]]

set guides [dict create cw_bypass $west_bypass ccw_bypass $east_bypass]
set core_middle [expr {($core_ly + $core_uy) / 2.0}]
dict for {lane range} $channel_x {
  lassign $range lx ux
  set height [expr {min($core_height, [fp::guide_area $area_of ${lane}_state $state_density] / ($ux - $lx))}]
  dict set guides ${lane}_state [list $lx [expr {$core_middle - $height / 2.0}] $ux [expr {$core_middle + $height / 2.0}]]
}

set width [expr {[fp::guide_area $area_of allocator $guide_density] / $::fp::band_height}]
set width [expr {min($width, [lindex $east_bypass 0] - [lindex $west_bypass 2])}]
set allocator [list [expr {$::fp::switch_mid - $width / 2.0}] $band2_ly \
  [expr {$::fp::switch_mid + $width / 2.0}] $band2_uy]
dict set guides allocator $allocator

# Input registers beside their own pins
# Clockwise lanes enter at the west edge and counterclockwise lanes at the east. Bit i of a lane
# sits in the row of its pin, or the nearest row with room before the outer macro's halo, in the
# first free site from the edge, and a slice's clock gate beside the middle bit of the slice.
set row_height [expr {[$site getHeight] / double($dbu)}]
proc ::fp::anchor {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

set edge_offset [expr {4 * $site_width}]
set row_count [expr {int($core_height / $row_height)}]
foreach guide {cw_input ccw_input} {
  if {![dict exists $group_of $guide]} {
    continue
  }
  set row_fill {}
  set edge [expr {$guide eq "cw_input" ? "w" : "e"}]
  if {$edge eq "w"} {
    set strip_depth [expr {[dict get $::fp::column_x cw0] - $::fp::halo_width - $core_lx}]
  } else {
    set strip_depth [expr {$core_ux - [dict get $::fp::column_x ccw0] - [lindex $::fp::macro_size 0] - $::fp::halo_width}]
  }
  foreach inst [dict get $group_of $guide] {
    if {[dict exists $port_of $inst]} {
      set port [dict get $port_of $inst]
    } else {
      regexp {^u_input_(c?cw[01])[./]gen_slice\[(\d)\]} [string map {\\ {}} [$inst getName]] -> lane slice
      set port [$block findBTerm "ring_${edge}_${lane}_flit\[[expr {64 * $slice + 32}]\]"]
    }
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set pin_row [expr {min(int(($pin_y - $core_ly) / $row_height), $row_count - 1)}]
    foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
      set row [expr {max(0, min($pin_row + $offset, $row_count - 1))}]
      set used [expr {[dict exists $row_fill $row] ? [dict get $row_fill $row] : 0.0}]
      if {$edge_offset + $used + $width <= $strip_depth} {
        break
      }
    }
    dict set row_fill $row [expr {$used + $width}]
    set y [expr {$core_ly + $row * $row_height}]
    if {$edge eq "w"} {
      set x [fp::snap_up [expr {$core_lx + $edge_offset + $used}] $site_width]
    } else {
      set x [fp::snap_down [expr {$core_ux - $edge_offset - $used - $width}] $site_width]
    }
    fp::anchor $inst $x $y
  }
  set depth [expr {$edge_offset + [tcl::mathfunc::max 0.0 {*}[dict values $row_fill]]}]
  if {$edge eq "w"} {
    dict set guides $guide [list $core_lx $core_ly [expr {$core_lx + $depth}] $core_uy]
  } else {
    dict set guides $guide [list [expr {$core_ux - $depth}] $core_ly $core_ux $core_uy]
  }
}

# Other guides in name order, row by row across their box
# Bypass registers take the part of their strip in the band of their slice.
proc ::fp::fill_box {insts box} {
  lassign $box lx ly ux uy
  lassign $::fp::core_box core_lx core_ly
  set row_height $::fp::row_height
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  set rows [expr {int(($uy - $ly) / $row_height)}]
  set per_row [expr {int(ceil([llength $insts] / double($rows)))}]
  set step [expr {($ux - $lx) / $per_row}]
  set index 0
  foreach pair [lsort -dictionary -index 0 $named] {
    set row [expr {$index / $per_row}]
    set column [expr {$index % $per_row}]
    set x [fp::snap_down [expr {$lx + $column * $step}] $::fp::site_width]
    set y [expr {$core_ly + round(($ly - $core_ly) / $row_height + $row) * $row_height}]
    fp::anchor [lindex $pair 1] $x $y
    incr index
  }
}

foreach guide {cw0_state cw1_state ccw0_state ccw1_state allocator} {
  if {[dict exists $group_of $guide]} {
    fp::fill_box [dict get $group_of $guide] [dict get $guides $guide]
  }
}

foreach guide {cw_bypass ccw_bypass} {
  if {![dict exists $group_of $guide]} {
    continue
  }
  set by_slice {}
  foreach inst [dict get $group_of $guide] {
    regexp {gen_slice\\?\[(\d)\\?\]} [$inst getName] -> slice
    dict lappend by_slice $slice $inst
  }
  lassign [dict get $guides $guide] lx ly ux uy
  dict for {slice insts} $by_slice {
    lassign [fp::band_range [fp::band_of_slice $slice]] band_ly band_uy
    fp::fill_box $insts [list $lx $band_ly $ux $band_uy]
  }
}

dict for {guide box} $guides {
  if {![dict exists $group_of $guide]} {
    puts "regions: guide $guide matches no instance"
    continue
  }
  set group [odb::dbGroup_create $block $guide]
  foreach inst [dict get $group_of $guide] {
    $group addInst $inst
  }
  lassign $box lx ly ux uy
  puts [format "regions: %-9s %5d anchors in (%.1f %.1f) (%.1f %.1f)" \
    $guide [llength [dict get $group_of $guide]] $lx $ly $ux $uy]
}
