# Cases of the detailed route's rule changes (flow/eol_keepout.tcl, flow/tip_spacing.tcl), on the
# platform's technology LEF alone: the keep-out is restored on M4 to M7 as described, a keep-out of
# another shape stops the route, and the line-end rule goes once onto M1 and M3.
source flow/eol_keepout.tcl
source flow/tip_spacing.tcl
set failures 0
proc expect {name condition {detail ""}} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $name"
  } else {
    puts "FAIL $name $detail"
    incr ::failures
  }
}
proc stops {script} {
  return [catch {uplevel 1 $script}]
}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
set tech [ord::get_db_tech]

# As read, the keep-out ends on the adjacent track's near edge (pitch minus width)
foreach {name side} {M4 24 M5 24 M6 32 M7 32} {
  set rule [lindex [[$tech findLayer $name] getTechLayerEolKeepOutRules] 0]
  expect "as_read_$name" {[$rule getSideExt] == $side} "side [$rule getSideExt], $side expected"
}
expect restore_changes {[eol_keepout::restore {M4 M5 M6 M7}] == 4}
foreach {name side} {M4 25 M5 25 M6 33 M7 33} {
  set rule [lindex [[$tech findLayer $name] getTechLayerEolKeepOutRules] 0]
  expect "restored_$name" {[$rule getSideExt] == $side} "side [$rule getSideExt], $side expected"
}

# Bad inputs: a keep-out of another shape, a layer without one, an unknown layer
set rule [lindex [[$tech findLayer M5] getTechLayerEolKeepOutRules] 0]
$rule setSideExt 10
expect bad_side_stops {[stops {eol_keepout::restore {M5}}]}
$rule setSideExt 24
$rule setCornerOnly 0
expect bad_corner_only_stops {[stops {eol_keepout::restore {M5}}]}
$rule setCornerOnly 1
expect no_rule_stops {[stops {eol_keepout::restore {M8}}]}
expect no_layer_stops {[stops {eol_keepout::restore {M10}}]}

# The line-end rule: added once on M1 and M3, and a second one stops
set before [llength [[$tech findLayer M3] getTechLayerSpacingEolRules]]
tip_spacing::add {M1 M3}
foreach name {M1 M3} {
  set found 0
  foreach rule [[$tech findLayer $name] getTechLayerSpacingEolRules] {
    if {[$rule getEolWidth] == 37 && [$rule getEolSpace] == 25 && [$rule getEndToEndSpace] == 31} {
      incr found
    }
  }
  expect "tip_spacing_$name" {$found == 1} "$found rules of 37, 25 and 31 dbu"
}
expect tip_spacing_kept {[llength [[$tech findLayer M3] getTechLayerSpacingEolRules]] == $before + 1}
expect second_tip_spacing_stops {[stops {tip_spacing::add {M3}}]}

if {$failures > 0} {
  puts "ROUTE RULES CASES FAIL: $failures"
  exit 1
}
puts "ROUTE RULES CASES PASS"
