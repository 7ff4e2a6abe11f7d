# Floorplan check case: signal routing allowed up to M8 (the check must fail on routing_settings)
export CORE_UTILIZATION := 48
export DIE_ASPECT := 1.25
export PIN_STRIP_UM := 3.0
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M8
export SCAN_CHAINS := 16
