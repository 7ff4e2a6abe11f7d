# Lane buffer macros: one column per lane, one macro per band

# Clockwise lanes are mirrored so that their pin edge (the macro's left edge in R0) faces east,
# toward the switch. Counterclockwise lanes keep R0 and face west.
set macro_orientation {cw0 MY cw1 MY ccw0 R0 ccw1 R0}

lassign $::fp::macro_size macro_width macro_height
set ::fp::macro_pin_edge {}
set ::fp::keepouts {}
set placed 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master_name} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_buffer_(cw0|cw1|ccw0|ccw1)\W.*gen_slice\\?\[([0-4])\\?\]} $name -> lane slice]} {
    error "macros: cannot tell lane and slice of $name"
  }
  set band [fp::band_of_slice $slice]
  lassign [fp::band_range $band] band_bottom band_top
  set x [dict get $::fp::column_x $lane]
  set y [fp::snap_down [expr {$band_bottom + ($::fp::band_height - $macro_height) / 2.0}] $::fp::grid_y]
  set orientation [dict get $macro_orientation $lane]

  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  incr placed

  # Keep-outs: a halo all round, and a strip in front of the pin edge for the pins' wires
  # The rest of the channel takes cells. With the whole 9 um kept out, the switch column held
  # nearly every cell at 90 to 110% local density and global route overflowed there (run p8).
  set lx [expr {$x - $::fp::halo_width}]
  set ly [expr {$y - $::fp::halo_width}]
  set ux [expr {$x + $macro_width + $::fp::halo_width}]
  set uy [expr {$y + $macro_height + $::fp::halo_width}]
  set pin_strip $::env(PIN_STRIP_UM)
  if {$orientation eq "MY"} {
    set pin_edge [expr {$x + $macro_width}]
    set channel [list $pin_edge $ly [expr {$pin_edge + $pin_strip}] $uy]
  } else {
    set pin_edge $x
    set channel [list [expr {$pin_edge - $pin_strip}] $ly $pin_edge $uy]
  }
  dict set ::fp::macro_pin_edge $lane $pin_edge
  lappend ::fp::keepouts [list $lx $ly $ux $uy] $channel
}

if {$placed != 20} {
  error "macros: placed $placed of 20 macros"
}

# Keep-outs
# Each keep-out is a hard placement blockage, and the rows under it are removed, so that neither
# the placer nor tapcell puts a cell there.
foreach box $::fp::keepouts {
  create_blockage -region $box
}

proc ::fp::row_segments {row_lx row_ux row_ly row_uy boxes} {
  set segments [list [list $row_lx $row_ux]]
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {$uy <= $row_ly || $ly >= $row_uy} {
      continue
    }
    set remaining {}
    foreach segment $segments {
      lassign $segment from to
      if {$ux <= $from || $lx >= $to} {
        lappend remaining $segment
        continue
      }
      if {$lx > $from} {
        lappend remaining [list $from $lx]
      }
      if {$ux < $to} {
        lappend remaining [list $ux $to]
      }
    }
    set segments $remaining
  }
  return $segments
}

set site_dbu [$site getWidth]
set cut_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_ly [expr {[$box yMin] / double($dbu)}]
  set row_uy [expr {[$box yMax] / double($dbu)}]
  set row_lx [expr {[$box xMin] / double($dbu)}]
  set segments [fp::row_segments $row_lx [expr {[$box xMax] / double($dbu)}] \
    $row_ly $row_uy $::fp::keepouts]
  if {[llength $segments] == 1 && [lindex $segments 0 0] == $row_lx} {
    continue
  }
  set name [$row getName]
  set orientation [$row getOrient]
  set origin_y [$box yMin]
  odb::dbRow_destroy $row
  incr cut_count
  set part 0
  foreach segment $segments {
    lassign $segment from to
    # Whole sites only, counted from the core's left edge
    set first [expr {int(ceil((round($from * $dbu) - round($core_lx * $dbu)) / double($site_dbu)))}]
    set last [expr {int(floor((round($to * $dbu) - round($core_lx * $dbu)) / double($site_dbu)))}]
    if {$last - $first < 1} {
      continue
    }
    odb::dbRow_create $block ${name}_$part $site \
      [expr {round($core_lx * $dbu) + $first * $site_dbu}] $origin_y $orientation HORIZONTAL \
      [expr {$last - $first}] $site_dbu
    incr part
  }
}
puts "macros: 20 macros placed, $cut_count rows cut at [llength $::fp::keepouts] keep-outs"
