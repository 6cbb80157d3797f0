add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# the partition is fed only at its north end, so the TopMetal1 straps carry the whole current down its length:
# six straps per rail take 15% of the width each
set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set pitch [expr {round($core_width / 6 / 0.01) * 0.01}]
set strap [expr {round(0.15 * $core_width / 6 / 0.01) * 0.01}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap -spacing [expr {$pitch / 2 - $strap}] -pitch $pitch \
  -offset [expr {$pitch / 4 - $strap / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 8

# the banks' supply pins run upright on Metal4, so Metal5 straps cross them and reach the TopMetal1 straps
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 3.0 -spacing 4.5 -pitch 15.0 -offset 2.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
