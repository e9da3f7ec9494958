read_liberty $::env(VIEW_LIB)
set design $::env(DESIGN_NAME)
set top ${design}_view

# a top that holds the timing view as its one instance, with the ports of the hand-off netlist
set netlist [open $::env(VIEW_NETLIST)]
set header ""
set declarations {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
        lappend declarations [string trim $line]
    } elseif {[llength $declarations]} {
        break
    } else {
        append header "$line\n"
    }
}
close $netlist
if {![regexp "module\\s+$design\\s*\\((\[^)\]*)\\)" $header -> port_list]} {
    puts "view timing: no module $design in $::env(VIEW_NETLIST)"
    exit 1
}
set ports [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $port_list]
set connections [lmap port $ports { string cat "." $port "(" $port ")" }]
set wrapper [open $::env(REPORTS_DIR)/$top.v w]
puts $wrapper "module $top ([join $ports {, }]);"
foreach declaration $declarations {
    puts $wrapper "  $declaration"
}
puts $wrapper "  $design u_view ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(REPORTS_DIR)/$top.v
link_design $top

# clock arrival at each reference register of the block, late and early
set arrivals [dict create]
set references [open $::env(REFERENCES)]
gets $references
while {[gets $references line] >= 0} {
    lassign [split $line ,] pin late_rise early_rise late_fall early_fall
    dict set arrivals $pin [dict create rise [list $late_rise $early_rise] fall [list $late_fall $early_fall]]
}
close $references

# the block's constraints as its timer held them, at the view's pins
# A budget that counts from a reference register is moved by that register's clock arrival, late where this makes
# the check harder and early where it makes it easier, as in the block's own timing. The block's derates stay,
# because the view holds its clock-to-output delays without them. Exceptions on inner cells stay out.
set block_sdc [open $::env(BLOCK_SDC)]
set commands {}
set command ""
while {[gets $block_sdc line] >= 0} {
    if {[string index $line end] eq "\\"} {
        append command "[string range $line 0 end-1] "
        continue
    }
    append command $line
    set command [string trim $command]
    if {$command ne "" && [string index $command 0] ne "#"} {
        lappend commands $command
    }
    set command ""
}
close $block_sdc

set view_sdc [open $::env(REPORTS_DIR)/view.sdc w]
set kept 0
set dropped 0
foreach command $commands {
    set verb [lindex [split $command] 0]
    if {$verb eq "current_design"} {
        incr dropped
        continue
    }
    regsub -- {\s-reference_pin \[get_pins \{[^\}]+\}\]} $command "" outside
    if {[regexp {\[get_(cells|pins|nets|lib_cells)\s} $outside]} {
        incr dropped
        continue
    }
    if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> reference]} {
        if {![regexp {^(set_input_delay|set_output_delay)\s+(\S+)\s+(.*)$} $outside -> verb value rest]} {
            puts "view timing: a reference register outside a port delay: $command"
            exit 1
        }
        if {![dict exists $arrivals $reference]} {
            puts "view timing: no clock arrival for $reference"
            exit 1
        }
        set edge [expr {[regexp -- {-clock_fall} $rest] ? "fall" : "rise"}]
        lassign [dict get $arrivals $reference $edge] late early
        if {[regexp -- {\s-(min|max)(\s|$)} " $rest" -> bound]} {
            set bounds [list $bound]
            regsub -- {(^|\s)-(min|max)(?=\s|$)} $rest "" rest
        } else {
            set bounds {max min}
        }
        foreach bound $bounds {
            if {$verb eq "set_input_delay"} {
                set offset [expr {$bound eq "max" ? $late : $early}]
            } else {
                set offset [expr {$bound eq "max" ? -$early : -$late}]
            }
            puts $view_sdc [format "%s %.4f -%s %s" $verb [expr {$value + $offset}] $bound $rest]
            incr kept
        }
        continue
    }
    puts $view_sdc $command
    incr kept
}
close $view_sdc
puts "view timing: $kept constraints kept, $dropped left out"
read_sdc $::env(REPORTS_DIR)/view.sdc

# slack at every port of the top
set report [open $::env(REPORT_FILE) w]
puts $report "corner,port,setup_ps,hold_ps"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $report [join [list $::env(CORNER) [get_full_name $port] [get_property $port slack_max] \
        [get_property $port slack_min]] ,]
}
close $report

# each capturing clock's check at a reset pin, which the view keeps apart
set reset_ports {}
foreach command $commands {
    if {[regexp {^set_max_delay\s.*-ignore_clock_latency\s.*-from\s+(.*)$} $command -> from]} {
        regsub -- {\s-to\s.*$} $from "" from
        foreach {-> port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
            lappend reset_ports $port
        }
    }
}
set report [open $::env(RESET_REPORT_FILE) w]
puts $report "corner,port,clock,slack_ps"
foreach port_name [lsort -unique $reset_ports] {
    set worst [dict create]
    foreach path_end [find_timing_paths -from [get_ports $port_name] -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1000] {
        set clock [get_name [$path_end target_clk]]
        set slack [expr {[$path_end slack] * 1e12}]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
        }
    }
    dict for {clock slack} $worst {
        puts $report [join [list $::env(CORNER) $port_name $clock [format %.3f $slack]] ,]
    }
}
close $report
