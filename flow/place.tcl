source $::env(FLOW_DIR)/load.tcl
read_db $::env(STITCH_DB)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# a buffer between each switching port and its logic, as the sign-off asks; constant and clock ports get none
buffer_ports -inputs -outputs

# the net between a port and its buffer is held, since a repair that rebuffers it can move logic onto the port
set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
        incr held
    }
}
puts "place: $held port nets held with their buffers"

# electrical repair, which also buffers scan_en
estimate_parasitics -placement
repair_design

# setup repair against ideal clocks, ahead of the tree
if {$::env(PLACE_REPAIR_TIMING)} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/electrical.rpt

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_EQY) $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
