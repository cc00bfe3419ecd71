# Layout settings that break the floorplan rules
export RWF_UTILIZATION = 0.48
export RWF_SCAN_CHAINS = 16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
