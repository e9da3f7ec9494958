# arrival of a clock edge at one sink, midway between early and late so that the derates cancel; empty if none
proc sink_arrival {pin clock scene edge} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {$edge eq "rise"} {
        set pattern "\\($clock \\^\\) r (\\S+):(\\S+)"
        set offset 0.0
    } else {
        set pattern "\\($clock v\\) r \\S+ f (\\S+):(\\S+)"
        set offset [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
    }
    if {![regexp $pattern $text -> early late] || ![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0 - $offset}]
}

# insertion and skew of each clock over its registers and macros, one line per clock and corner;
# a session with one corner may name it
proc report_clock_trees {file {corner ""}} {
    set table [open $file w]
    puts $table "clock,corner,sinks,macros,earliest_ps,latest_ps,skew_ps,macro_earliest_ps,macro_latest_ps,earliest_sink,latest_sink"
    foreach clock [lmap item [all_clocks] {get_name $item}] {
        set sinks {}
        foreach edge {rise fall} {
            foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
                set cell [get_cells -of_objects $pin]
                lappend sinks $pin $edge [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
            }
        }
        foreach scene [lmap scene [sta::scenes] {$scene name}] {
            set times {}
            set macro_times {}
            foreach {pin edge is_macro} $sinks {
                set time [sink_arrival $pin $clock $scene $edge]
                if {$time eq ""} {
                    continue
                }
                lappend times [list $time [get_full_name $pin]]
                if {$is_macro} {
                    lappend macro_times $time
                }
            }
            if {![llength $times]} {
                continue
            }
            set times [lsort -real -index 0 $times]
            lassign [lindex $times 0] earliest first
            lassign [lindex $times end] latest last
            set macro_range {- -}
            if {[llength $macro_times]} {
                set macro_times [lsort -real $macro_times]
                set macro_range [list [format %.1f [lindex $macro_times 0]] [format %.1f [lindex $macro_times end]]]
            }
            puts $table [join [list $clock [expr {$corner eq "" ? $scene : $corner}] [llength $times] [llength $macro_times] [format %.1f $earliest] \
                [format %.1f $latest] [format %.1f [expr {$latest - $earliest}]] {*}$macro_range $first $last] ,]
        }
    }
    close $table
}
