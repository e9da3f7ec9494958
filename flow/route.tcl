source $::env(FLOW_DIR)/corners.tcl
read_db $::env(GROUTE_DB)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
source $::env(FLOW_DIR)/modes.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# antennas on the global routes
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/antenna_global.rpt]
if {$antennas > 0} {
    repair_antennas -ratio_margin 20
    detailed_placement
}

detailed_route -output_drc $::env(REPORTS_DIR)/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
source $::env(ROUTE_CHECKS_TCL)
puts "antenna violations: [check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt]"

# the database and the DEF go out before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_EQY) $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ROUTE_SPEF)
read_spef $::env(ROUTE_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
