# Trunk nets keep to their layers in the trunk's route
set_net_routing -layers $::env(TRUNK_LAYERS) [get_nets {clk clk_trunk_* clk_root clk_tap_*}]
