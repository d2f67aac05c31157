# Global placement and scan chains

source flow/open.tcl
open_stage pdn
set block [ord::get_db_block]

# Place globally for timing
global_placement -timing_driven -density $place_density
join_loop_cluster

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Stop on a cell whose supply pins are not on the supply nets
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "gplace: $open_supplies supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "gplace: every supply pin connected"

# Report setup timing at the slow corner
estimate_parasitics -placement
puts "gplace: setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"

save_stage gplace
