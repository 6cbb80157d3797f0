add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# the partition is fed only at its north end, so the TopMetal1 straps carry the whole current down its length:
# six straps per rail take 15% of the width each
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set pitch [expr {round($core_width / 6 / 0.01) * 0.01}]
set strap [expr {round(0.15 * $core_width / 6 / 0.01) * 0.01}]

# the straps are shifted so that both bank edges fall midway between strap centres, where no strap straddles an
# edge and the bank grid's via arrays stay apart from the rails' via stacks
set bank_west {}
set bank_east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    set bank_west [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set bank_east [ord::dbu_to_microns [[$inst getBBox] xMax]]
  }
}
if {$bank_west eq ""} {
  error "no bank macro placed before the power grid"
}
set half [expr {$pitch / 2}]
set phase [expr {($half - fmod($bank_east - $bank_west, $half)) / 2}]
set offset [expr {fmod($bank_west - $phase - $core_left, $half)}]
if {$offset < $strap / 2} {
  set offset [expr {$offset + $half}]
}
set offset [expr {round($offset / 0.01) * 0.01}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap -spacing [expr {$half - $strap}] -pitch $pitch \
  -offset $offset -extend_to_boundary
# sixteen cuts a level where a rail meets a strap: with eight, half of the worst VSS drop (1.77 of 3.71 mV at
# clkbuf_leaf_448_clk_regs) lay in the rail's via stack under its strap
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 16

# the banks' supply pins run upright on Metal4, and Metal5 straps over each bank cross them and reach the
# TopMetal1 straps. Metal5 runs parallel to the Metal1 rails in this kit and pdngen joins only crossing layers, so
# the rails rise to TopMetal1 outside the banks. The bank straps end at the macro edge, so that their TopVia1 arrays
# never share a cut area with a rail's via stack.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist
add_pdn_stripe -grid banks -layer Metal5 -width 3.0 -spacing 4.5 -pitch 15.0 -offset 2.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# no TopMetal1 strap may straddle a bank edge, where the two kinds of via array would meet
foreach edge [list $bank_west $bank_east] {
  for {set centre [expr {$core_left + $offset}]} {$centre < $core_left + $core_width} {set centre [expr {$centre + $half}]} {
    if {abs($centre - $edge) < $strap / 2 + 5.0} {
      error "TopMetal1 strap centred at $centre um lies across the bank edge at $edge um"
    }
  }
}
