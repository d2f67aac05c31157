# Speed grade of 833 ps: floorplan settings

# The outline of release 1.1, which the grade must fit: core 364.176 um wide in 674 rows of 0.27 um
set core_fixed {364.176 674}

# Every signal pin where the abstract of release 1.1 has it
set pin_reference views/ipred.lef

# A wider loop cluster region. Timing repair at 833 ps, with SLVT, grows the cluster's cells to 80
# to 90% of the area in places, and the routed layout of the mended RTL at a region density of 0.6
# kept 17 router violations where a patch of pin-dense AOI22xp33 cells of the reference builder
# sat under the supply via stacks at an M5 and M8 strap crossing (runs/mended-layouts.rst)
set loop_cluster_density 0.55
