source [file join [file dirname [info script]] clock_layers.tcl]

# the partitions' clk pins leave the tree builder's net for a net of their own, which the trunk drives once the
# tree is built (clock_trunk.tcl)
set block [ord::get_db_block]
set band_clock [odb::dbNet_create $block band_clock]
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bbr_band"} {
    continue
  }
  set pin [$inst findITerm clk]
  $pin disconnect
  $pin connect $band_clock
  incr detached
}
if {$detached != 4} {
  error "pre_cts: expected four partitions, found $detached"
}
