source [file join [file dirname [info script]] .. place_checks.tcl]

# each bank read data pin drives one capture register; the register goes to the pin, in the two rows beyond the
# pin edge's keep-out, so that the pin's load stays within the bank's 64 fF
set block [ord::get_db_block]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set row_height 3.78
set site_width 0.48
set keepout 10.0

proc row_orient {block y} {
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == [ord::microns_to_dbu $y]} {
      return [$row getOrient]
    }
  }
  error "no row at y $y"
}

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]

  # pins face south in R0 and north in MX
  if {[$inst getOrient] eq "R0"} {
    set edge [ord::dbu_to_microns [$box yMin]]
    set first [expr {$core_bottom + floor(($edge - $keepout - $row_height - $core_bottom) / $row_height) * $row_height}]
    set rows [list $first [expr {$first - $row_height}]]
  } else {
    set edge [ord::dbu_to_microns [$box yMax]]
    set first [expr {$core_bottom + ceil(($edge + $keepout - $core_bottom) / $row_height) * $row_height}]
    set rows [list $first [expr {$first + $row_height}]]
  }

  set registers {}
  foreach iterm [$inst getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]]} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
    if {[llength $loads] != 1 || ![[[lindex $loads 0] getMaster] isSequential]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] drives [llength $loads] loads, expected one capture register"
    }
    lappend registers [list [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]] [lindex $loads 0]]
  }
  if {[llength $registers] != 64} {
    error "[$inst getName]: found [llength $registers] read data pins, expected 64"
  }

  # alternate rows in pin order, each register centred on its pin where its neighbour leaves room
  set next [list -1e9 -1e9]
  set index 0
  foreach item [lsort -real -index 0 $registers] {
    lassign $item pin_x register
    set row [expr {$index % 2}]
    set width [ord::dbu_to_microns [[$register getMaster] getWidth]]
    set x [expr {round(($pin_x - $width / 2) / $site_width) * $site_width}]
    set x [expr {max($x, [lindex $next $row])}]
    set y [lindex $rows $row]
    $register setOrient [row_orient $block $y]
    $register setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $register setPlacementStatus PLACED
    lset next $row [expr {$x + $width}]
    incr index
    incr placed
  }
}
puts "capture registers placed at the bank read data pins: $placed"
