source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_report.tcl
read_db $::env(TIMING_DB)
source $::env(SET_RC_TCL)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]

# behind the tree the clocks are propagated, and the port budgets count from their mean arrival
if {$parasitics ne "placement"} {
    set ::clock_tree_built 1
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
# the constraints' loads are timed only once parasitics are read after them, so the extraction is read on both sides
if {[file exists $parasitics]} {
    read_spef $parasitics
}
read_sdc $::env(MODE_SDC)
switch $parasitics {
    placement -
    tree {
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    default {
        read_spef $parasitics
    }
}
if {$parasitics ne "placement"} {
    set_propagated_clock [all_clocks]
}

set name $::env(REPORTS_DIR)/$::env(MODE)_$::env(CORNER)
if {$parasitics ne "placement"} {
    report_clock_trees $name.clocks.csv $::env(CORNER)
    report_clock_skew > $name.skew.rpt
}

# slack by clock
set summary [open $name.csv w]
puts $summary "group,setup_wns_ps,setup_tns_ps,setup_failing,hold_wns_ps,hold_tns_ps,hold_failing"
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
        continue
    }
    set line [list $group]
    foreach delay {max min} {
        set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
        if {[llength $worst] == 0} {
            lappend line - - -
            continue
        }
        set failing [find_timing_paths -path_group [list $group] -path_delay $delay -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1]
        set total 0.0
        foreach path $failing {
            set total [expr {$total + [get_property $path slack]}]
        }
        lappend line [format %.1f [get_property [lindex $worst 0] slack]] [format %.1f $total] [llength $failing]
    }
    puts $summary [join $line ,]
}
close $summary

# every failing setup endpoint with its start, for the breakdown by unit
set ends [open $name.failing.csv w]
puts $ends "slack_ps,startpoint,endpoint"
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    puts $ends "[format %.1f [get_property $path slack]],[get_full_name [get_property $path startpoint]],[get_full_name [get_property $path endpoint]]"
}
close $ends

# worst paths, and what is left unconstrained
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $name.setup.rpt
# the ten worst setup paths with their input pins, whose lines carry the wire delays, for depth and wire share
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full \
    -fields {input_pins} -digits 1 > $name.paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $name.hold.rpt
check_setup -verbose > $name.check_setup.rpt
