# Power grid

source flow/open.tcl
open_stage floorplan

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw the core grid, its M9 straps the block's supply pins. M6 and M8 both run east to west, so
# the M5 straps are stacked up to M8, and the M8 straps sit between the M6 pairs.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M8 $m8_strap M9 $m9_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $m5_m8_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Draw the macro grid: M5 straps that cross the M4 supply pins, stacked up to the M8 straps
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macro_master -halo $macro_grid_halo
lassign $macro_m5_strap width spacing pitch offset
add_pdn_stripe -grid macro -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $m5_m8_max_rows

pdngen

# Stop on a supply net that does not reach every pin
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "pdn: grid built and checked on VDD and VSS"

save_stage pdn
