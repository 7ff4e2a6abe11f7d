# Clock-pin slew of every register at the typical corner, by the cell that drives the pin
# The requirements hold each register's clock-pin slew to 60 ps at TT. The flow's stages time SS
# and FF only, so this report reads the typical Liberty in a session of its own.
#   ODB=db [SPEF=file] REPORT=file openroad -no_init -exit scripts/clock_slew.tcl
# Without SPEF, parasitics are estimated from placement, with the clock on CLOCK_WIRE_LAYER.
# Exits with an error when the database or a library is missing, when no register clock pin is
# found, or when a slew cannot be read.
set limit_ps 60.0
set_thread_count $::env(THREADS)
define_corners tt
foreach vt $::env(VT_FLAVOURS) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib*]]
    read_liberty [lindex $found 0]
  }
}
read_liberty $::env(MACRO_LIB)
read_db $::env(ODB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}

set drivers {}
set pins 0
set over 0
set worst 0.0
set worst_pin ""
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell_name [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if {[string match ICG* $cell_name]} {
    continue
  }
  if 1 {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "clock_slew: no slew at [get_full_name $pin]: '$slew'"
    }
    incr pins
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set driver_name [expr {[llength $driver] ? [get_full_name [get_cells -of_objects $driver]] : "port"}]
    set driver_cell [expr {[llength $driver] ? [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name] : "port"}]
    if {![dict exists $drivers $driver_name]} {
      dict set drivers $driver_name [list $driver_cell 0 0 0.0]
    }
    lassign [dict get $drivers $driver_name] cell_name sinks sinks_over driver_worst
    incr sinks
    if {$slew > $limit_ps} {
      incr sinks_over
      incr over
    }
    dict set drivers $driver_name [list $cell_name $sinks $sinks_over [expr {max($driver_worst, $slew)}]]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
if {$pins == 0} {
  error "clock_slew: no register clock pin found"
}

set report [open $::env(REPORT) w]
puts $report [format "register clock pins %d, over %.0f ps at TT: %d, worst %.1f ps at %s" \
  $pins $limit_ps $over $worst $worst_pin]
set by_cell {}
dict for {name entry} $drivers {
  lassign $entry cell_name sinks sinks_over driver_worst
  if {![dict exists $by_cell $cell_name]} {
    dict set by_cell $cell_name {0 0 0 0.0}
  }
  lassign [dict get $by_cell $cell_name] count all_sinks all_over cell_worst
  dict set by_cell $cell_name [list [incr count] [incr all_sinks $sinks] [incr all_over $sinks_over] \
    [expr {max($cell_worst, $driver_worst)}]]
}
puts $report [format "%-26s %8s %8s %10s %10s" driver_cell drivers sinks sinks_over worst_ps]
foreach cell_name [lsort [dict keys $by_cell]] {
  puts $report [format "%-26s %8d %8d %10d %10.1f" $cell_name {*}[dict get $by_cell $cell_name]]
}
puts $report "\nby driver cell and sinks per driver, in steps of 8"
puts $report [format "%-26s %8s %8s %10s %10s" driver_cell sinks drivers sinks_over worst_ps]
set by_size {}
dict for {name entry} $drivers {
  lassign $entry cell_name sinks sinks_over driver_worst
  set key [list $cell_name [expr {($sinks + 7) / 8 * 8}]]
  if {![dict exists $by_size $key]} {
    dict set by_size $key {0 0 0.0}
  }
  lassign [dict get $by_size $key] count all_over size_worst
  dict set by_size $key [list [incr count] [incr all_over $sinks_over] [expr {max($size_worst, $driver_worst)}]]
}
foreach key [lsort -index 1 -integer [lsort -index 0 [dict keys $by_size]]] {
  puts $report [format "%-26s %8s %8d %10d %10.1f" [lindex $key 0] "<=[lindex $key 1]" {*}[dict get $by_size $key]]
}
puts $report "\nworst drivers"
puts $report [format "%-60s %-24s %6s %6s %8s" driver cell sinks over worst_ps]
set ranked [lsort -real -decreasing -index 4 [lmap {name entry} $drivers {list $name {*}$entry}]]
foreach entry [lrange $ranked 0 39] {
  puts $report [format "%-60s %-24s %6d %6d %8.1f" {*}$entry]
}
close $report
puts "clock_slew: $pins pins, $over over $limit_ps ps, worst $worst ps"
