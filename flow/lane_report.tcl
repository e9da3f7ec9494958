source $::env(FLOW_DIR)/load.tcl
read_db $::env(CHECK_DB)
source $::env(SET_RC_TCL)
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    report_parasitic_annotation
} else {
    estimate_parasitics -placement
}

set clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# falling-edge capture flops of each forwarded clock
set falling {}
foreach clock [get_clocks {rxclk_a rxclk_b}] {
    foreach cell [all_registers -fall_clock $clock -edge_triggered] {
        dict set falling [get_full_name $cell] 1
    }
}

# data delay from the lane's launch at the port to the capture flop's data pin, late and early, so that the
# modelled driver at the pin counts as it does for the clock
proc data_delays {port pin} {
    set late {}
    set early {}
    foreach transition {rise fall} {
        lappend late [expr {[get_property $pin arrival_max_$transition] - [get_property $port arrival_max_$transition]}]
        lappend early [expr {[get_property $pin arrival_min_$transition] - [get_property $port arrival_min_$transition]}]
    }
    list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]
}

# every capture flop of every lane, with the worst setup and hold paths from the pin, in ps; data and clock
# delays are taken midway between early and late, so that the derates cancel
set report [open $::env(REPORT_FILE) w]
puts $report "corner,lane,edge,flop,setup_ps,hold_ps,data_ps,clock_ps,mismatch_ps"
foreach port [get_ports {rxa_lane* rxb_lane*}] {
    set lane [get_full_name $port]
    set setup_paths [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $setup_paths] == 0} {
        puts $report "$::env(CORNER),$lane,none,,,,,,"
        continue
    }
    foreach setup_path $setup_paths {
        set endpoint [get_property $setup_path endpoint]
        set flop [get_full_name [get_cells -of_objects $endpoint]]
        set clock [get_property $setup_path endpoint_clock]
        if {[dict exists $falling $flop]} {
            set edge fall
            set edge_time [expr {[get_property $clock period] / 2.0}]
        } else {
            set edge rise
            set edge_time 0.0
        }

        set hold_path [lindex [find_timing_paths -from $port -to $endpoint -path_delay min -group_path_count 1] 0]
        if {$hold_path eq ""} {
            puts $report "$::env(CORNER),$lane,$edge,$flop,,,,,"
            continue
        }
        lassign [data_delays $port $endpoint] late early
        set data [expr {($late + $early) / 2.0}]
        set clock_pin [get_property $setup_path endpoint_clock_pin]
        set arrival [expr {([get_property $clock_pin arrival_min_$edge] + [get_property $clock_pin arrival_max_$edge]) / 2.0}]
        set insertion [expr {$arrival - $edge_time}]

        puts $report [join [list $::env(CORNER) $lane $edge $flop [format %.1f [get_property $setup_path slack]] \
            [format %.1f [get_property $hold_path slack]] [format %.1f $data] [format %.1f $insertion] \
            [format %.1f [expr {$data - $insertion}]]] ,]
    }
}
close $report
