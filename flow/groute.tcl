source $::env(FLOW_DIR)/corners.tcl
read_db $::env(CTS_DB)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
source $::env(FLOW_DIR)/modes.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)

# a route that leaves overflow stops the flow here, with its congestion map
if {[catch {global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose} message]} {
    puts "global route failed: $message"
    puts "congestion map: $::env(REPORTS_DIR)/congestion.rpt"
    exit 1
}

# slack on the routes as they stand
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on global-route parasitics, with the routes of the touched nets made again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(POST_CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source $::env(FLOW_DIR)/port_hold.tcl
detailed_placement
check_placement -verbose
if {[catch {global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt} message]} {
    puts "global route after repair failed: $message"
    exit 1
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/electrical.rpt

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_guides $::env(RESULTS_DIR)/$::env(DESIGN_NAME).guide
