source $::env(FLOW_DIR)/load.tcl
read_db $::env(RECOVER_DB)

# every gap of every row is filled, taps stay
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
report_design_area

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog -remove_cells [concat $::env(REMOVE_CELLS_FOR_EQY) $::env(FILL_CELLS)] $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
