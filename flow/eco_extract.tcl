# parasitics for the repair on the routed database, extracted the way sign-off extracts them: the flow's rules at
# nominal, capacitance scaled by 1.12 for the slow corner and 0.88 for the fast one. Extraction rewrites the router's
# patches, so it runs in a session of its own and the repair reads the SPEF.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)/6_final.odb
define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(RESULTS_DIR)/eco_$corner.spef
}
