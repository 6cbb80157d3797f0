set block [ord::get_db_block]

# constraints: read the committed SDC again and reject names that match nothing, unclocked registers, loops and
# ports or endpoints left untimed; an asynchronous input, or a partition's reset pin, may be timed by a set_max_delay alone
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC_FILE)
check_setup -verbose -no_output_delay -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
puts $report
if {[regexp -line {not found|no valid objects|Warning} $report]} {
  error "constraints do not cover the design"
}
foreach {check direction} {-no_input_delay -from -unconstrained_endpoints -to} {
  sta::redirect_string_begin
  check_setup -verbose $check
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {![regexp {^  (\S+)$} $line -> name]} {
      continue
    }
    sta::redirect_string_begin
    report_checks $direction $name -format end
    set bound [sta::redirect_string_end]
    if {![string match *max_delay* $bound]} {
      puts "not timed: $name"
      error "constraints do not cover the design"
    }
  }
}

# macros: fixed, inside the core, on the manufacturing grid and apart from each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    error "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
}

# supplies: cells added since the grid (port buffers, lockup latches) join it, then every supply pin must be on its net
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# each supply net in one piece; cells are not legal yet, so only the grid and the macros are traced
foreach net {VDD VSS} {
  check_power_grid -floorplanning -net $net
}
