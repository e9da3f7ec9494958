source $::env(FLOW_DIR)/load.tcl
read_db $::env(CHECK_DB)
source $::env(SET_RC_TCL)
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    report_parasitic_annotation
} else {
    estimate_parasitics -placement
}

# port budgets follow the built tree
set clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# insertion of the active edge at every register and memory clock pin, midway between early and late so that
# the derates cancel, in ps from the clock pin of the block
set report [open $::env(REPORT_FILE) w]
puts $report "corner,clock,sinks,macros,insertion_min_ps,insertion_max_ps,skew_ps,earliest_sink,latest_sink"
foreach clock [get_clocks {core_clk rxclk_a rxclk_b}] {
    set name [get_name $clock]
    set earliest {}
    set latest {}
    set sinks 0
    set macros 0
    foreach {edge edge_time} [list rise 0.0 fall [expr {[get_property $clock period] / 2.0}]] {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set arrival [expr {([get_property $pin arrival_min_$edge] + [get_property $pin arrival_max_$edge]) / 2.0}]
            set insertion [expr {$arrival - $edge_time}]
            incr sinks
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
                incr macros
            }
            if {$earliest eq "" || $insertion < [lindex $earliest 0]} {
                set earliest [list $insertion [get_full_name $pin]]
            }
            if {$latest eq "" || $insertion > [lindex $latest 0]} {
                set latest [list $insertion [get_full_name $pin]]
            }
        }
    }
    if {$sinks == 0} {
        puts $report "$::env(CORNER),$name,0,0,,,,,"
        continue
    }
    lassign $earliest low low_pin
    lassign $latest high high_pin
    puts $report [join [list $::env(CORNER) $name $sinks $macros [format %.1f $low] [format %.1f $high] \
        [format %.1f [expr {$high - $low}]] $low_pin $high_pin] ,]
}
close $report
