# Compact derivative: floorplan settings

# The fixed core of the derivative's specification: 6,200 sites of 0.054 um by 620 rows of 0.27 um,
# the largest exact 2:1 core on a four-site step whose die stays under 59,000 um2
set core_fixed {334.8 620}

# The pins on the revision's edges and in its order along each edge, spread over the smaller outline
set pin_order_reference views/ipred.lef

# Spread the loop cluster to a density of 0.55. With the queue of beats at reconstruction in the
# cluster, the router left 101 violations at 0.6 after an overflow of 7,043 tracks along the south
# edge at x 218 to 230 um, among the reference builder's and the lanes' small cells.
set loop_cluster_density 0.55
