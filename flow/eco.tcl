source $::env(FLOW_DIR)/corners.tcl
read_db $::env(ROUTE_DB)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
source $::env(FLOW_DIR)/modes.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# slack on the routes as the open tool extracts them, which the sign-off's timing shares
read_spef $::env(ROUTE_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# hold is repaired to a wider margin here than before routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# a hold buffer at a data pin that a port path shares takes setup back from it, so setup is repaired once more,
# keeping the hold buffers, and hold after it
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# cells that the repair left as they were keep their place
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
puts "eco: [llength $new_insts] new or resized cells"
detailed_placement
foreach inst $kept_insts {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets at new and resized cells are routed again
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
puts "eco: [dict size $touched] nets to route again"
if {[catch {global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt} message]} {
    puts "global route of the eco failed: $message"
    exit 1
}
detailed_route -output_drc $::env(REPORTS_DIR)/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
source $::env(ROUTE_CHECKS_TCL)
puts "antenna violations: [check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt]"

# registers carry the names of their RTL bits from synthesis on, with the brackets turned into underscores,
# because the sign-off's timing and power tools find no parasitics for a register whose name holds a bracket or a '$'
foreach inst [$block getInsts] {
    if {[string first "\$" [$inst getName]] >= 0} {
        puts "eco: [$inst getName] still holds a synthesis tag"
        exit 1
    }
}

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_EQY) $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
