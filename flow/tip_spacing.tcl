# Line-end spacing on M1 and M3, as the router reads it
#
# The design rule manual (M1-M3 design rules, S.2 to S.5) keeps a line end (an edge of 36 nm or
# less) 25 nm from the side of other metal, and 27 to 31 nm from another line end. The platform's
# technology LEF gives M1 no line-end rule at all and M3 an end-of-line spacing of 18 nm for edges
# under 25 nm, so the router placed
#   - the M1 of its V1 landings 18 to 25 nm from the tips of the cell's other M1 shapes (run p25:
#     10,427 M1 S.2, 11,704 M1 S.4 and 4,990 M1 S.5 places, all inside a cell's outline, most in
#     SDFHx1, AO21x1 and OA21x2; the cells alone carry none),
#   - M3 wires 21 nm beside the 34 nm sides of the power grid's M3 landings between the M2 rails
#     and the M5 straps (run p25: 1,935 M3 S.2 places).
#
# tip_spacing::add gives each layer one more end-of-line rule: an edge under 37 nm keeps 25 nm
# from other metal in front of it, and 31 nm from another such edge (the larger of the manual's
# S.3 to S.5 figures). The rule binds new route shapes against each other and against the cells'
# and the grid's fixed shapes; the router compares no two fixed shapes, and no two edges of one
# polygon, so a V1 landing whose M1 stands out of its own pin, beside another part of that pin,
# stays unseen (M1 S.2 and S.5).
namespace eval tip_spacing {
  proc add {layers} {
    set tech [ord::get_db_tech]
    foreach name $layers {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "tip_spacing: no layer $name"
      }
      foreach rule [$layer getTechLayerSpacingEolRules] {
        if {[$rule getEolWidth] >= 37} {
          error "tip_spacing: $name already has an end-of-line rule for edges up to [$rule getEolWidth] dbu"
        }
      }
      set rule [odb::dbTechLayerSpacingEolRule_create $layer]
      $rule setEolWidth 37
      $rule setEolSpace 25
      $rule setWithinValid 1
      $rule setEolWithin 12
      $rule setEndToEndValid 1
      $rule setEndToEndSpace 31
      puts [format "tip_spacing: %s edges under %d dbu keep %d dbu, %d dbu end to end" $name \
        [$rule getEolWidth] [$rule getEolSpace] [$rule getEndToEndSpace]]
    }
  }
}
