# Taps and power grid

# Taps
# A tap every 25 um of each row, as the platform's tapcell script places them (signoff allows
# 30 um). The same cell closes each row segment, so the short segments beside the macros get one
# at each end. The rows are already cut at the keep-outs.
set tap_master $::env(TAP_CELL)
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x 0 \
  -halo_width_y 0

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Rails on M1 with M2 followpins, thin M5 straps every 10.752 um per net, and an M8/M9 mesh every
# 5.44 um per net with the pins on M9. The pitches are whole M5 and M8 tracks. At this M8 pitch
# every M5 strap between two macros of a column still meets an M8 strap of its net. The stacks
# from M5 to M8 are held to six rows of cuts, which keeps their M6 pads to about eight tracks.
# The cut pitches through V6 and of V8 keep the arrays at the deck's spacing, which pdngen's
# defaults break.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps
# VDD and VSS alternate every 5.376 um. Straps every 2.688 um took twice the M5 tracks of the
# switch column, and their stacks cut M6 there, where global route overflowed (run p8). The
# regular straps stop short of the east edge strip, so that both edge strips take the same
# pattern of their own below.
lassign $::fp::core_box core_lx core_ly core_ux core_uy
set macro_width [lindex $::fp::macro_size 0]
set west_strip [list $core_lx [expr {[dict get $::fp::column_x cw0] - $::fp::halo_width}]]
set east_strip [list [expr {[dict get $::fp::column_x ccw0] + $macro_width + $::fp::halo_width}] $core_ux]
set strap_offset 4.32
set strap_pairs [expr {int(([lindex $east_strip 0] - $core_lx - $strap_offset - 5.376) / 10.752) + 1}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 5.256 -pitch 10.752 -offset $strap_offset \
  -number_of_straps $strap_pairs

# Edge strips and outer channels
# The input registers and their clock gates fill the strips between the core edge and the outer
# macro halos at about 8 uA/um2. Four straps 0.816 um apart across each strip keep every rail
# within 1.4 um of a feed of its net. The rows of an outer channel, between a pin strip and the
# next column's halo, reach no regular strap of one of the nets, so they take the same pattern.
set west_channel [list [expr {[dict get $::fp::macro_pin_edge cw0] + $::env(PIN_STRIP_UM)}] \
  [expr {[dict get $::fp::column_x cw1] - $::fp::halo_width}]]
set east_channel [list [expr {[dict get $::fp::column_x ccw1] + $macro_width + $::fp::halo_width}] \
  [expr {[dict get $::fp::macro_pin_edge ccw0] - $::env(PIN_STRIP_UM)}]]
foreach strip [list $west_strip $east_strip $west_channel $east_channel] {
  lassign $strip low high
  set first [fp::snap_up [expr {($low + $high - 2.448) / 2.0}] 0.048]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.696 -pitch 1.632 \
    -offset [expr {$first - $core_lx}] -number_of_straps 2
}

# Mesh
# The M8 straps are centred in the core height, so that the M5 straps of both nets meet one
# within 4 um of the bottom and top edges, where the agent input buffers sit.
set core_height [expr {$core_uy - $core_ly}]
set mesh_steps [expr {int(($core_height - 1.6) / 2.72)}]
set mesh_first [fp::snap_up [expr {$core_ly + ($core_height - 2.72 * $mesh_steps) / 2.0}] 0.08]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.12 -pitch 5.44 -offset [expr {$mesh_first - $core_ly}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.12 -pitch 5.44 -offset 4.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro columns
# M5 straps over every macro cross its M4 supply stripes and reach up to the M8 mesh.
define_pdn_grid -macro -name macros -cells $macro_master_name -voltage_domains CORE \
  -halo [lrepeat 4 $::fp::halo_width] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.408 -spacing 1.032 -pitch 2.88 -offset 0.72
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6

pdngen

# Stacks that overhang a strap
# Where an M5 strap ends a few nanometres inside an M8 strap, pdngen puts a one-cut stack into the
# overlap, and the fixed VIA56 of that stack reaches past the strap's end, so M5 bends (ASAP7
# design rule manual, M4-M5 design rules, M5.AUX.3). A via whose metal meets a strap or pad of its
# net on some layer without lying inside it is removed, with the rest of its stack and its pads.
proc ::fp::remove_overhanging_stacks {block net_name} {
  set net [$block findNet $net_name]
  set wires {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend vias $sbox
      } else {
        dict lappend wires [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }

  set places {}
  foreach sbox $vias {
    lassign [$sbox getViaXY] x y
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
      set via [$sbox getBlockVia]
    }
    foreach box [$via getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $wires $layer]} {
        continue
      }
      set lx [expr {$x + [$box xMin]}]
      set ly [expr {$y + [$box yMin]}]
      set ux [expr {$x + [$box xMax]}]
      set uy [expr {$y + [$box yMax]}]
      set touched 0
      set enclosed 0
      foreach wire [dict get $wires $layer] {
        lassign $wire wire_lx wire_ly wire_ux wire_uy
        if {$lx < $wire_ux && $ux > $wire_lx && $ly < $wire_uy && $uy > $wire_ly} {
          set touched 1
          if {$lx >= $wire_lx && $ux <= $wire_ux && $ly >= $wire_ly && $uy <= $wire_uy} {
            set enclosed 1
            break
          }
        }
      }
      if {$touched && !$enclosed} {
        dict set places "$x $y" "[$via getName] on $layer"
      }
    }
  }

  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set place [$sbox getViaXY]
      } elseif {[$sbox getWireShapeType] eq "DRCFILL"} {
        set place [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      } else {
        continue
      }
      if {[dict exists $places [join $place " "]]} {
        odb::dbSBox_destroy $sbox
      }
    }
  }
  dict for {place what} $places {
    lassign $place x y
    puts [format "pdn: removed the %s stack at (%.3f, %.3f) um, whose %s overhangs its strap" $net_name \
      [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] $what]
  }
}
foreach net_name {VDD VSS} {
  fp::remove_overhanging_stacks $block $net_name
}

# Every supply pin must sit on its net.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
