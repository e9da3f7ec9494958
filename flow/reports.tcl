source $::env(FLOW_DIR)/load.tcl
read_db $::env(TIMING_DB)
read_sdc $::env(MODE_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set name $::env(REPORTS_DIR)/$::env(MODE)_$::env(CORNER)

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
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $name.hold.rpt
check_setup -verbose > $name.check_setup.rpt
