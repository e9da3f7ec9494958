source $::env(FLOW_DIR)/corners.tcl
read_db $::env(ECO_DB)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
source $::env(FLOW_DIR)/modes.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_spef $::env(ECO_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# power recovery of the router on every path with slack, at the margins of the leakage recovery stage
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN) -hold_margin $::env(RECOVER_HOLD_MARGIN)

# the recovery also resizes cells, so new and changed cells are placed, the rest keep their place
set new_insts {}
set kept_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept_insts $inst
        }
    } else {
        lappend new_insts $inst
    }
}
puts "recover_tool: [llength $new_insts] new or changed cells"
detailed_placement
foreach inst $kept_insts {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets at new and changed cells are routed again
# the recovery strips the wires of every net that it tried, also when it takes the repair back, so the route
# runs even when no cell changed
set touched [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "recover_tool: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
source $::env(ROUTE_CHECKS_TCL)

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_EQY) $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
read_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
