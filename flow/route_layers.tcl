# Routing layers and the timing summary line shared by the global and detailed route stages

# Layers
# Clock nets stay on M4 and above, where the tree was sized (M5). M8 and M9 carry only the grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_propagated_clock [all_clocks]

proc timing_summary {label} {
  foreach corner {ss ff} {
    puts $::summary [format "%-10s %s wns_ps %.1f tns_ps %.1f whs_ps %.1f ths_ps %.1f" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  flush $::summary
}
