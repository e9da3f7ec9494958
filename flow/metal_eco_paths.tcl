source $::env(FLOW_DIR)/load.tcl
read_db $::env(PATHS_DB)
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(PATHS_SPEF)
set_propagated_clock [all_clocks]

# worst setup and hold path through each output of a spare cell that the change uses, and through each moved pin
set delay [expr {$::env(CORNER) eq "ss" ? "max" : "min"}]
set report [open $::env(REPORT_FILE) w]
puts $report "pin,check,slack_ps,startpoint,endpoint"
set points {}
set spares [open $::env(SPARES_CSV)]
gets $spares
while {[gets $spares line] >= 0} {
    lassign [split $line ,] gate kind spare
    lappend points "$spare/[expr {$kind eq "DFF" ? "QN" : "Y"}]"
}
close $spares
foreach pin $::env(MOVED_PINS) {
    lappend points $pin
}
foreach point $points {
    set paths [find_timing_paths -through [get_pins $point] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $report "$point,$delay,,,"
        continue
    }
    set path [lindex $paths 0]
    puts $report [join [list $point $delay [format %.1f [expr {[get_property $path slack] * 1.0}]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] ,]
}
close $report
report_checks -through [get_pins [lindex $points 0]] -path_delay $delay -digits 1 > $::env(REPORTS_DIR)/first_point.rpt
