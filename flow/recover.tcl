source $::env(FLOW_DIR)/load.tcl
read_db $::env(ECO_DB)

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_EQY) $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
file copy -force $::env(ECO_SPEF) $::env(RECOVER_SPEF)
