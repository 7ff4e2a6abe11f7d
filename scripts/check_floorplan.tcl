# Floorplan and scan targets of a placed ring stop database
#   ODB=... CHAINS=... SETTINGS=flow/settings.mk AREA_REPORT=build/synth/area.rpt \
#     openroad -exit scripts/check_floorplan.tcl

set failures 0
set rule_count 0

proc rule {name ok detail} {
  incr ::rule_count
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

foreach name {ODB CHAINS SETTINGS AREA_REPORT} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL inputs: $name is not set or not readable"
    puts "FLOORPLAN CHECK FAIL"
    exit 1
  }
}

# Flow settings
# Plain assignments only; a value built from other variables is not needed here.
set settings {}
foreach line [split [read_text $::env(SETTINGS)] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*([^$#]*?)\s*(?:#.*)?$} $line -> key value]} {
    dict set settings $key $value
  }
}
foreach key {CORE_UTILIZATION DIE_ASPECT PIN_STRIP_UM MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS MACRO_LIB} {
  if {![dict exists $settings $key]} {
    if {$key eq "MACRO_LIB" && [info exists ::env(MACRO_LIB)]} {
      dict set settings MACRO_LIB $::env(MACRO_LIB)
      continue
    }
    puts "FAIL inputs: $key missing from $::env(SETTINGS)"
    puts "FLOORPLAN CHECK FAIL"
    exit 1
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Routing layers
# Signals stay on M1 to M7 in the settings, on the ports and on any wire already drawn.
set top_signal_level [[$tech findLayer M7] getRoutingLevel]
set max_layer [$tech findLayer [dict get $settings MAX_ROUTING_LAYER]]
set min_layer [$tech findLayer [dict get $settings MIN_ROUTING_LAYER]]
rule routing_settings \
  [expr {$max_layer ne "NULL" && $min_layer ne "NULL" && [$max_layer getRoutingLevel] <= $top_signal_level}] \
  "signal layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], at most M7"

set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION || $opcode == $::odb::dbWireDecoder_SHORT} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_signal_level} {
        incr high_wires
        break
      }
    }
  }
}
rule routing_wires [expr {$high_wires == 0}] "$high_wires signal nets with wires above M7"

# Die ratio and utilization
# The starting utilization counts the synthesized standard-cell area of the area report (its
# Chip area less the database's macros at their Liberty area) and the macros at their LEF area.
set ratio [expr {$die_height / $die_width}]
rule die_ratio [expr {$ratio >= 1.245 && $ratio <= 1.255}] \
  [format "die %.3f x %.3f um, height/width %.4f (1.245 to 1.255)" $die_width $die_height $ratio]

set report [read_text $::env(AREA_REPORT)]
set chip_areas [regexp -all -inline {Chip area[^:]*:\s*([0-9.]+)} $report]
set lib_text [read_text [dict get $settings MACRO_LIB]]
if {![llength $chip_areas] || ![regexp {\marea\s*:\s*([0-9.]+)} $lib_text -> macro_lib_area]} {
  puts "FAIL inputs: no Chip area in $::env(AREA_REPORT) or no area in the macro Liberty"
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}
set chip_area [lindex $chip_areas end]

set macros {}
set macro_lef_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend macros $inst
    set box [$inst getBBox]
    set macro_lef_area [expr {$macro_lef_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
}
set stdcell_area [expr {$chip_area - [llength $macros] * $macro_lib_area}]
set utilization [expr {100.0 * ($stdcell_area + $macro_lef_area) / $core_area}]
set intended [dict get $settings CORE_UTILIZATION]
# Where the macro columns set the height (five macros and five 6 um gaps), the core may be larger.
set height_floor [expr {5 * (28.0 + 6.0)}]
set height_bound [expr {[microns [$core dy]] <= $height_floor + 0.3}]
rule utilization \
  [expr {abs($utilization - $intended) <= 1.0 || ($height_bound && $utilization < $intended)}] \
  [format "starting utilization %.2f%% (%s%% intended), standard cells %.0f um2 synthesized, macros %.0f um2, core %.0f um2" \
    $utilization $intended $stdcell_area $macro_lef_area $core_area]

# Macros
# Five bands of equal height over the core, slice s in band slice_band(s). Clockwise columns are
# mirrored (MY) and lie west of the middle, cw0 outermost; counterclockwise ones keep R0 to the
# east. Either way the pin edge faces the switch column.
set slice_band {0 2 1 3 2 1 3 4 4 0}
set core_lx [$core xMin]
set core_ly [$core yMin]
set band_height [expr {[$core dy] / 5.0}]
set die_mid [expr {([$die xMin] + [$die xMax]) / 2.0}]
set orientation_of {cw0 MY cw1 MY ccw0 R0 ccw1 R0}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_faults {}
set column_x {}
rule macro_count [expr {[llength $macros] == 20}] "[llength $macros] fakeregfile_64x64 instances"
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_buffer_(cw0|cw1|ccw0|ccw1)\W.*gen_slice\\?\[([0-4])\\?\]} $name -> lane slice]} {
    lappend macro_faults "$name: no lane or slice in the name"
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ne [dict get $orientation_of $lane]} {
    lappend macro_faults "$name: $orient, expected [dict get $orientation_of $lane]"
  }
  set pin_box [[$inst findITerm rclk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set faces_east [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])}]
  if {$faces_east != [string match cw* $lane]} {
    lappend macro_faults "$name: pins face [expr {$faces_east ? {east} : {west}}], away from the switch"
  }
  set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set west [expr {$center_x < $die_mid}]
  if {$west != [string match cw* $lane]} {
    lappend macro_faults "$name: on the wrong side of the middle"
  }
  set band [expr {int(($center_y - $core_ly) / $band_height)}]
  if {$band != [dict get $slice_band $slice]} {
    lappend macro_faults "$name: slice $slice in band $band, expected [dict get $slice_band $slice]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name: placement status [$inst getPlacementStatus]"
  }
  if {([$box xMin] - $core_lx) % $site_width || ([$box yMin] - $core_ly) % $row_height} {
    lappend macro_faults "$name: off the placement grid"
  }
  dict lappend column_x $lane [$box xMin]
}
foreach lane {cw0 cw1 ccw1 ccw0} {
  if {[dict exists $column_x $lane] && [llength [lsort -unique [dict get $column_x $lane]]] != 1} {
    lappend macro_faults "$lane: macros not in one column"
  }
}
if {[llength [dict keys $column_x]] == 4} {
  set order [lsort -integer -index 1 [lmap lane {cw0 cw1 ccw1 ccw0} {list $lane [lindex [dict get $column_x $lane] 0]}]]
  if {[lmap pair $order {lindex $pair 0}] ne {cw0 cw1 ccw1 ccw0}} {
    lappend macro_faults "column order [lmap pair $order {lindex $pair 0}], expected cw0 cw1 ccw1 ccw0"
  }
}
rule macros [expr {[llength $macro_faults] == 0}] \
  [expr {[llength $macro_faults] ? [join $macro_faults "; "] : "orientation, column, band, grid and status of all 20"}]

# Keep-outs
# A 1 um halo round every macro and a strip of PIN_STRIP_UM in front of its pin edge (east in MY,
# west in R0) hold no row and no standard cell. Global placement spreads cells by density alone and
# leaves some over a keep-out, so in a database that is not yet legalized only the rows are
# judged, and the cells are counted for the record.
set halo [expr {round(1.0 * $dbu)}]
set channel [expr {round([dict get $settings PIN_STRIP_UM] * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {[$box xMin] - $halo}]
  set ly [expr {[$box yMin] - $halo}]
  set ux [expr {[$box xMax] + $halo}]
  set uy [expr {[$box yMax] + $halo}]
  lappend keepouts [list $lx $ly $ux $uy]
  if {[$inst getOrient] eq "MY"} {
    lappend keepouts [list [$box xMax] $ly [expr {[$box xMax] + $channel}] $uy]
  } else {
    lappend keepouts [list [expr {[$box xMin] - $channel}] $ly [$box xMin] $uy]
  }
}

proc overlaps {box keepout} {
  lassign $keepout lx ly ux uy
  return [expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}]
}

set covered_rows 0
set row_origins {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_origins [$box yMin] 1
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      incr covered_rows
      break
    }
  }
}

set intruders {}
set off_rows 0
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $row_origins [$box yMin]] || ([$box xMin] - $core_lx) % $site_width} {
    incr off_rows
  }
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
set legalized [expr {$off_rows == 0}]
rule keepout_rows [expr {$covered_rows == 0}] "$covered_rows rows reach into a macro halo or pin channel"
if {$legalized} {
  rule keepouts [expr {[llength $intruders] == 0}] \
    "[llength $intruders] standard cells in macro halos or pin channels [lrange $intruders 0 4]"
} else {
  puts "INFO keepouts: not legalized ($off_rows cells off the rows), [llength $intruders] cells over keep-outs before detailed placement"
}

# Ports
# Ring ports on the west and east edges on M4 or M6, each west port at the height and on the
# layer of its east twin, slice s of every lane in band slice_band(s), valid and credit in band 2.
# Agent ports on M5 or M7, the core's north and the LLC's south, in bit order between the inner
# macro columns; clock, reset, scan and straps on the north edge, clk at its middle.
set pin_faults {}
set ring_pins 0
set pin_of {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne "M9"} {
      lappend pin_faults "$name: supply pins on [lsort -unique $layers], expected M9"
    }
    continue
  }
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend pin_faults "$name: not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                  [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
  dict set pin_of $name [list $side $layer $x $y]
}

set inner_west [expr {[lindex [dict get $column_x cw1] 0] + [[[lindex $macros 0] getBBox] getDX]}]
set inner_east [lindex [dict get $column_x ccw1] 0]
dict for {name pin} $pin_of {
  lassign $pin side layer x y
  if {[regexp {^ring_([we])_(\w+?)_(flit|valid|credit)(?:\[(\d+)\])?$} $name -> edge lane field bit]} {
    incr ring_pins
    set expected_side [expr {$edge eq "w" ? "west" : "east"}]
    if {$side ne $expected_side || $layer ni {M4 M6}} {
      lappend pin_faults "$name: $side $layer, expected $expected_side M4 or M6"
    }
    set band [expr {int(($y - $core_ly) / $band_height)}]
    set expected_band [expr {$field eq "flit" ? [dict get $slice_band [expr {$bit / 64}]] : 2}]
    if {$band != $expected_band} {
      lappend pin_faults "$name: band $band, expected $expected_band"
    }
    if {$edge eq "w"} {
      set twin [string replace $name 5 5 e]
      if {![dict exists $pin_of $twin]} {
        lappend pin_faults "$name: no twin $twin"
      } else {
        lassign [dict get $pin_of $twin] twin_side twin_layer twin_x twin_y
        if {$twin_y != $y || $twin_layer ne $layer} {
          lappend pin_faults "$name: at [microns $y] um $layer, $twin at [microns $twin_y] um $twin_layer"
        }
      }
    }
    continue
  }
  if {[string match core_* $name] || [string match llc_* $name]} {
    set expected_side [expr {[string match core_* $name] ? "north" : "south"}]
  } else {
    set expected_side north
  }
  if {$side ne $expected_side || $layer ni {M5 M7}} {
    lappend pin_faults "$name: $side $layer, expected $expected_side M5 or M7"
  }
  if {$x < $inner_west || $x > $inner_east} {
    lappend pin_faults "$name: outside the switch column"
  }
}
foreach bus {core_inj_flit core_ej_flit llc_inj_flit llc_ej_flit scan_in scan_out stop_id} {
  set last -1
  for {set bit 0} {[dict exists $pin_of "$bus\[$bit\]"]} {incr bit} {
    set x [lindex [dict get $pin_of "$bus\[$bit\]"] 2]
    if {$x <= $last} {
      lappend pin_faults "$bus\[$bit\]: out of bit order"
    }
    set last $x
  }
}
if {[dict exists $pin_of clk]} {
  set offset [microns [expr {abs([lindex [dict get $pin_of clk] 2] - $die_mid)}]]
  if {$offset > 2.0} {
    lappend pin_faults [format "clk: %.1f um from the middle of the north edge" $offset]
  }
}
rule ring_pin_count [expr {$ring_pins == 2592}] "$ring_pins ring pins"
rule pins [expr {[llength $pin_faults] == 0}] \
  [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 9] "; "] : "sides, layers, bands, twins and bit order of [dict size $pin_of] signal ports"}]

# Scan chains
# One line per chain: chain <i> scan_in[<i>] <flops> scan_out[<i>]. Every flop of the database
# is on exactly one chain, and the lengths differ by at most one.
set chain_faults {}
set lengths {}
set seen {}
foreach line [split [read_text $::env(CHAINS)] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] ne "chain" || ![string match {scan_in*} [lindex $words 2]] || ![string match {scan_out*} [lindex $words end]]} {
    lappend chain_faults "unreadable line: [string range $line 0 60]"
    continue
  }
  set flops [lrange $words 3 end-1]
  lappend lengths [llength $flops]
  foreach flop $flops {
    if {[dict exists $seen $flop]} {
      lappend chain_faults "$flop on two chains"
    }
    dict set seen $flop 1
  }
}
set flop_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    incr flop_count
    if {![dict exists $seen [$inst getName]]} {
      if {[llength $chain_faults] < 10} {
        lappend chain_faults "[$inst getName] ($master) on no chain"
      }
    }
  }
}
set chains [llength $lengths]
set expected_chains [dict get $settings SCAN_CHAINS]
if {$chains} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
} else {
  set spread 0
}
rule scan_chains [expr {$chains == $expected_chains && $chains == 16 && $spread <= 1 && [llength $chain_faults] == 0}] \
  "$chains chains (16 planned), lengths [lsort -integer -unique $lengths], $flop_count flops [join [lrange $chain_faults 0 4] {; }]"

# Placed utilization, for the record
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]]} {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
}
puts [format "INFO placed utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_lef_area) / $core_area}] $cell_area $macro_lef_area]

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures of $rule_count rules)"
  exit 1
}
puts "FLOORPLAN CHECK PASS ($rule_count rules)"
