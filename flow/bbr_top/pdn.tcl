add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bbr_band"} {
    lappend bands [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]] \
      [ord::dbu_to_microns [[$inst getBBox] yMax]]]
  }
}
set bands [lsort -real -index 0 $bands]
lassign [lindex $bands 0] first_left first_right band_top
set band_pitch [expr {[lindex $bands 1 0] - $first_left}]

# TopMetal1 pairs at an eighth of the partition pitch, placed so that one pair runs down each channel and margin;
# over the partitions the abstracts' obstructions cut them, so they stay in the strip there
set tm1_width 6.0
set tm1_spacing 4.48
set tm1_pitch [expr {$band_pitch / 8}]
set channel_middle [expr {($first_right + [lindex $bands 1 0]) / 2}]
set tm1_start [expr {$channel_middle - $tm1_width - $tm1_spacing / 2}]
set tm1_offset [expr {fmod($tm1_start - $core_left, $tm1_pitch)}]

# TopMetal2 pairs through the strip; the southmost pair lies across the partitions' north ends and joins them
set tm2_width 12.0
set tm2_spacing 4.0
set tm2_pitch 61.0
set tm2_start [expr {$band_top - 2.0 - 2 * $tm2_width - $tm2_spacing}]
set tm2_count [expr {int(($core_top - $tm2_start - 2 * $tm2_width - $tm2_spacing) / $tm2_pitch) + 1}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing -pitch $tm2_pitch \
  -offset [expr {$tm2_start - $core_bottom}] -number_of_straps $tm2_count
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# correlator macros: Metal5 across their upright Metal4 supply pins
define_pdn_grid -name spectra -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid spectra -layer Metal5 -width 3.0 -spacing 4.5 -pitch 15.0 -offset 2.0
add_pdn_connect -grid spectra -layers {Metal4 Metal5}
add_pdn_connect -grid spectra -layers {Metal5 TopMetal1}

# partitions: their TopMetal1 supply pins meet the joining TopMetal2 strap, and nothing else
define_pdn_grid -name bands -macro -cells bbr_band
add_pdn_connect -grid bands -layers {TopMetal1 TopMetal2}
