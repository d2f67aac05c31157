# Low-power revision: floorplan settings

# The outline of release 1.1, which the revision must fit: core 364.176 um wide in 674 rows of 0.27 um
set core_fixed {364.176 674}

# Every signal pin where the abstract of release 1.1 has it
set pin_reference views/ipred.lef
