# End-of-line keep-out on M4 to M7, as the router reads it
#
# The design rule manual (M4-M5 and M6-M7 design rules, S.4) keeps two line ends that face the same
# way on adjacent tracks at least 40 nm apart. The platform's technology LEF carries this as a
# LEF58_EOLKEEPOUT rule with a side extension of 24.25 nm on M4 and M5 and 32.25 nm on M6 and M7,
# a quarter nanometre more than the gap from a wire's edge to the wire on the adjacent track
# (pitch minus width). The database's grid is 1 nm, so the side extension is read as 24 and 32 nm.
# The keep-out then ends exactly on the near edge of the adjacent track's wire, and the router
# counts only corners strictly inside it: same-facing ends on adjacent tracks went unseen at any
# offset (run p25: 5,145 pairs on M4, 787 on M5 and 229 on M6, 2 to 39 nm apart).
#
# eol_keepout::restore sets each such side extension to the next grid point above the LEF's figure
# (pitch minus width plus 1 nm), which takes in the adjacent track's near corner and stays short of
# its far one. It stops with an error on any keep-out rule of these layers that is not in the shape
# described here, so that a changed platform is looked at again, not passed over.
namespace eval eol_keepout {
  proc restore {layers} {
    set tech [ord::get_db_tech]
    set changed 0
    foreach name $layers {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "eol_keepout: no layer $name"
      }
      set rules [$layer getTechLayerEolKeepOutRules]
      if {[llength $rules] != 1} {
        error "eol_keepout: $name has [llength $rules] end-of-line keep-out rules, 1 expected"
      }
      set rule [lindex $rules 0]
      set gap [expr {[$layer getPitch] - [$layer getWidth]}]
      set side [$rule getSideExt]
      if {![$rule isCornerOnly] || [$rule isExceptWithin] || $side < $gap - 1 || $side > $gap} {
        error "eol_keepout: $name keep-out side [$rule getSideExt], corner-only [$rule isCornerOnly],\
          except-within [$rule isExceptWithin]; a corner-only rule with side $gap is expected"
      }
      if {$side == $gap} {
        $rule setSideExt [expr {$gap + 1}]
        incr changed
      }
      puts [format "eol_keepout: %s width %d side %d forward %d backward %d (dbu)" $name \
        [$rule getEolWidth] [$rule getSideExt] [$rule getForwardExt] [$rule getBackwardExt]]
    }
    return $changed
  }
}
