source $::env(FLOW_DIR)/load.tcl
read_db $::env(PARASITICS_DB)
source $::env(SET_RC_TCL)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(PARASITICS_SPEF)
