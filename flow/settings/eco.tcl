# ECO settings

# Hold margin of the repair, as in the earlier stages
set eco_hold_margin 10

# Detailed route of the touched nets: top layer and time limit in seconds
set eco_top_layer M7
set eco_time_limit 3600
