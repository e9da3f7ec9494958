source $::env(FLOW_DIR)/load.tcl
read_db $::env(FINAL_DB)
source $::env(SET_RC_TCL)
set corner $::env(VIEW_CORNER)
set name $::env(HANDOFF)/$::env(DESIGN_NAME)

# the views are timed with the routed parasitics, read again behind the constraints so that their loads count
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
report_checks -path_delay min_max -digits 1 > $::env(REPORTS_DIR)/view_$corner.rpt

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $name.$corner.lib
file copy -force $::env(ECO_SPEF) $name.$corner.spef
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $name.lef
}
