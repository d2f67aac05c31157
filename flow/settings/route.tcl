# Routing settings

# Global route capacity held back on each layer for the detailed router
set route_layer_adjustments {M2 0.2 M3-M7 0.1}

# Accept global-route overflow, only for a first pass that proves the flow end to end
set route_allow_congestion 0

# Setup and hold repair on global routes, with the hold margin of the clock tree stage
set route_hold_margin 10

# Detailed route: top layer for signals and clocks, and its time limit in seconds
set route_top_layer M7
set route_time_limit 5400

# Repair on extracted wires after the detailed route, in rounds of repair and rerouting
set route_repair_rounds 2
