# Hold slack at FF of the same endpoints with placement-estimated and with extracted wires
#   STAGE_DB=build/route/ringstop.odb SPEF=build/route/ringstop.spef TABLE=out.rpt CLOCK_WIRE_LAYER=M5 \
#     SDC=constraints/func.sdc openroad -no_init -exit scripts/hold_drift.tcl
# The endpoints are the 2,000 with the least hold slack under the placement estimate, scan paths
# included. The change from estimated to extracted slack sizes the margin that hold repair
# keeps before routing (HOLD_MARGIN_PS).
foreach name {STAGE_DB SPEF TABLE} {
  if {![info exists ::env($name)] || ($name ne "TABLE" && ![file readable $::env($name)])} {
    error "hold_drift: $name is not set or not readable"
  }
}
set input_db $::env(STAGE_DB)
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Clock wires estimated as the tree and hold repair see them
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

proc endpoint_slacks {pins} {
  set slacks {}
  set options [list -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $pins]} {
    lappend options -to $pins
  }
  foreach path [find_timing_paths {*}$options] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

estimate_parasitics -placement
set placed {}
foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 2000 -endpoint_path_count 1] {
  dict set placed [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
if {[dict size $placed] == 0} {
  error "hold_drift: no hold paths found"
}
foreach corner {ss ff} {
  read_spef -corner $corner $::env(SPEF)
}
set routed [endpoint_slacks [get_pins [dict keys $placed]]]

set changes {}
dict for {pin slack} $placed {
  if {![dict exists $routed $pin]} {
    error "hold_drift: $pin has no hold path with extracted wires"
  }
  lappend changes [expr {[dict get $routed $pin] - $slack}]
}
set changes [lsort -real $changes]
set count [llength $changes]
set mean [expr {[tcl::mathop::+ {*}$changes] / $count}]
set out [open $::env(TABLE) w]
puts $out "endpoints $count (the least hold slack at FF with placement-estimated wires)"
puts $out [format "change in hold slack, extracted minus estimated (ps): mean %.1f, least %.1f, 1st percentile %.1f, 5th percentile %.1f, median %.1f, most %.1f" \
  $mean [lindex $changes 0] [lindex $changes [expr {$count / 100}]] [lindex $changes [expr {$count / 20}]] \
  [lindex $changes [expr {$count / 2}]] [lindex $changes end]]
close $out
puts "hold_drift: written to $::env(TABLE)"
