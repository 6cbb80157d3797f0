# Placement-estimate parasitics of a stage's database at one corner, written as SPEF, so that the flat clock check
# can time the top's tree step on the flow's own estimates beside a routed partition. Run through the flow's 'run'
# target with STAGE, CORNERS (one corner) and OUT.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(RESULTS_DIR)/$::env(STAGE).sdc
set clock_layers $::env(DESIGN_DIR)/clock_layers.tcl
if {[file exists $clock_layers]} {
  source $clock_layers
}
file mkdir $::env(OUT)
estimate_parasitics -placement -spef_file $::env(OUT)/$::env(DESIGN_NAME)_$::env(CORNERS).spef
if {![file exists $::env(OUT)/$::env(DESIGN_NAME)_$::env(CORNERS).spef]} {
  error "estimate_spef: no SPEF written for $::env(CORNERS)"
}
puts "estimate_spef: $::env(OUT)/$::env(DESIGN_NAME)_$::env(CORNERS).spef"
