source $::env(FLOW_DIR)/load.tcl
read_db $::env(PLACE_DB)

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
