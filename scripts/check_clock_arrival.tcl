# Own check: clock arrivals of a layout at SS and FF against the specification's clock targets
# (Clocking, Budgets): every register within REGISTER_SKEW_PS of every other (register skew, the
# macros apart), and every port register within PORT_OFFSET_PS of the registers' mean arrival, from
# which the port budgets count. The figures are those of the project's clock report
# (scripts/clock_report.tcl), read on extracted parasitics.
#
#   ODB=build/final/ringstop.odb SPEF=build/final/ringstop_ss.spef REPORT=build/checks/clock.rpt \
#     SDC=constraints/func.sdc openroad -no_init -exit scripts/check_clock_arrival.tcl
#
# Each figure is printed against its limit. The script exits non-zero on a miss, and also when a
# figure cannot be read: a missing database or SPEF, a corner or group without arrivals, or an
# error in the report.

proc fail {message} {
  puts "CLOCK ARRIVAL FAIL: $message"
  exit 1
}

foreach name {ODB SPEF REPORT REGISTER_SKEW_PS PORT_OFFSET_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {ODB SPEF} {
  if {![file exists $::env($name)] || [file size $::env($name)] == 0} {
    fail "$::env($name) is missing or empty"
  }
}
foreach name {REGISTER_SKEW_PS PORT_OFFSET_PS} {
  if {![string is double -strict $::env($name)]} {
    fail "$name is not a number: $::env($name)"
  }
}

if {[catch {
  set ::clock_tree_built 1
  set input_db $::env(ODB)
  source flow/setup.tcl
  read_extracted $::env(SPEF)
  source scripts/clock_report.tcl
  set clock_report::limit_ps $::env(PORT_OFFSET_PS)
  set figures [clock_report::write $::env(REPORT)]
} message]} {
  fail "no clock figures: $message"
}

set limits [list registers skew_ps $::env(REGISTER_SKEW_PS) "register skew" \
  port_registers off_mean_ps $::env(PORT_OFFSET_PS) "port registers off the registers' mean"]
set misses 0
foreach corner {ss ff} {
  if {![dict exists $figures $corner]} {
    fail "no arrivals at corner $corner"
  }
  foreach {group figure limit label} $limits {
    if {![dict exists $figures $corner $group $figure]} {
      fail "no figure $figure of group $group at $corner"
    }
    set value [dict get $figures $corner $group $figure]
    if {![string is double -strict $value]} {
      fail "figure $figure of group $group at $corner is not a number: $value"
    }
    set verdict [expr {$value <= $limit ? "met" : "MISSED"}]
    if {$value > $limit} {
      incr misses
    }
    set detail ""
    if {$group eq "port_registers"} {
      set detail [format " (%d of them over %.1f ps)" [dict get $figures $corner $group over] $limit]
    }
    puts [format "CLOCK ARRIVAL %s %s %.1f ps, limit %.1f ps: %s%s" $corner $label $value $limit \
      $verdict $detail]
  }
}
if {$misses} {
  puts "CLOCK ARRIVAL FAIL: $misses figures over their limits, report in $::env(REPORT)"
  exit 1
}
puts "CLOCK ARRIVAL PASS: register skew and port-register offsets within their limits at SS and FF"
exit 0
