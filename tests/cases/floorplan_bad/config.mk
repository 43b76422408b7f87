# Flow settings that break the targets
export MACRO_PLACE_HALO = 2.16 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
export SCAN_CHAINS = 6
export SCAN_CHAIN_LIMIT = 1500
