# Placement settings

# Global placement target and the cells that no chain may end on
set place_density 0.62
set synchronizer_first_stages {*sync*stage0* *sync*first*}

# Scan chains
set scan_chains 16
