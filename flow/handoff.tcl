source $::env(FLOW_DIR)/load.tcl
read_db $::env(FINAL_DB)
source $::env(SET_RC_TCL)
set corner $::env(VIEW_CORNER)
set name $::env(HANDOFF)/$::env(DESIGN_NAME)
set block [ord::get_db_block]

# the views are timed with the routed parasitics, read again behind the constraints so that their loads count
read_spef $::env(RECOVER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RECOVER_SPEF)
report_checks -path_delay min_max -digits 1 > $::env(REPORTS_DIR)/view_$corner.rpt

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $name.$corner.lib
file copy -force $::env(RECOVER_SPEF) $name.$corner.spef

# abstract
# Every routing layer up to the top one is blocked over the whole die, except where the floorplan leaves a layer
# to the top (the keep-out on M1 to M4). The abstract writer would also block the implant layers and the keep-out.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(REPORTS_DIR)/abstract.lef
    set die [$block getDieArea]
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set obstructions "  OBS\n"
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < 1 || $level > $top_level} {
            continue
        }
        set xs [list [$die xMin] [$die xMax]]
        set free {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq [$layer getName]} {
                lappend free [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend xs [$box xMin] [$box xMax]
            }
        }
        # die less the free boxes, in vertical slabs between their edges
        append obstructions "    LAYER [$layer getName] ;\n"
        set xs [lsort -integer -unique $xs]
        foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
            set y [$die yMin]
            foreach box [lsort -integer -index 1 $free] {
                lassign $box bx1 by1 bx2 by2
                if {$bx1 <= $x1 && $bx2 >= $x2} {
                    if {$by1 > $y} {
                        append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
                            [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $by1]]
                    }
                    set y [expr {max($y, $by2)}]
                }
            }
            if {$y < [$die yMax]} {
                append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
                    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y] [ord::dbu_to_microns $x2] [ord::dbu_to_microns [$die yMax]]]
            }
        }
    }
    append obstructions "  END\n"

    set abstract [open $::env(REPORTS_DIR)/abstract.lef]
    set text [read $abstract]
    close $abstract
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
        puts "handoff: the abstract has no obstructions to replace"
        exit 1
    }
    set lef [open $name.lef w]
    puts -nonewline $lef "[string range $text 0 [lindex $span 0]]$obstructions[string range $text [expr {[lindex $span 1] + 1}] end]"
    close $lef
}

# port slack of the block itself, for the comparison with the timing view; the constraints as the timer holds
# them and the clock arrival at each reference register go with it
write_sdc $::env(REPORTS_DIR)/block.sdc
set sdc [open $::env(REPORTS_DIR)/block.sdc]
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} [read $sdc]]]
close $sdc
set report [open $::env(REPORTS_DIR)/references.csv w]
puts $report "pin,late_rise_ps,early_rise_ps,late_fall_ps,early_fall_ps"
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> pin_name
    set pin [get_pins $pin_name]
    puts $report [join [list $pin_name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_fall] [get_property $pin arrival_min_fall]] ,]
}
close $report

# reset pins
# A pin bounded by a path delay that ignores clock latency becomes, in the timing model, a check against each
# capturing clock, and that check counts the clock's insertion at the synchronizer. Every path from such a pin is
# listed with its slack, the early clock arrival at its flop and the check's own margin, so that the view can be
# compared like for like.
set sdc [open $::env(REPORTS_DIR)/block.sdc]
set commands [split [string map [list "\\\n" " "] [read $sdc]] "\n"]
close $sdc
set reset_ports {}
foreach command $commands {
    if {[regexp {^set_max_delay\s.*-ignore_clock_latency\s.*-from\s+(.*)$} $command -> from]} {
        regsub -- {\s-to\s.*$} $from "" from
        foreach {-> port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
            lappend reset_ports $port
        }
    }
}
set report [open $::env(REPORTS_DIR)/reset_paths.csv w]
puts $report "corner,port,clock,flop,slack_ps,insertion_ps,margin_ps"
foreach port_name [lsort -unique $reset_ports] {
    set path_ends [find_timing_paths -from [get_ports $port_name] -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $path_ends]} {
        puts "handoff: no path from $port_name"
        exit 1
    }
    foreach path_end $path_ends {
        set flop [get_full_name [[$path_end pin] instance]]
        set clock_pins [get_pins -of_objects [get_cells $flop] -filter "is_clock==1"]
        if {[llength $clock_pins] != 1} {
            puts "handoff: $flop has [llength $clock_pins] clock pins"
            exit 1
        }
        set edge [$path_end target_clk_edge]
        set transition [expr {[$edge transition] in {v fall} ? "fall" : "rise"}]
        set insertion [expr {[get_property [lindex $clock_pins 0] arrival_min_$transition] - [$edge time] * 1e12}]
        puts $report [join [list $corner $port_name [get_name [$path_end target_clk]] $flop \
            [format %.3f [expr {[$path_end slack] * 1e12}]] [format %.3f $insertion] \
            [format %.3f [expr {[$path_end margin] * 1e12}]]] ,]
    }
}
close $report

# without the credit for the tree that a port path shares with its reference register, which the view cannot
# carry; the credit of each port is kept beside its slack
set slacks [dict create]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
}
set sta_crpr_enabled 0
set plain [dict create]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict set plain [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
}

# again without the arcs from one output of a cell to another (CON to SN of the adders)
# The timing model leaves out every path through such an arc, so the view is compared with this slack and the
# difference to the full slack is the optimism of the view on that port.
set omitted {}
foreach cell [get_lib_cells */*] {
    foreach arc_set [$cell timing_arc_sets] {
        set from [get_name [$arc_set from]]
        set to [get_name [$arc_set to]]
        set cell_name [get_full_name $cell]
        if {[get_property [get_lib_pins $cell_name/$from] direction] eq "output"
            && [get_property [get_lib_pins $cell_name/$to] direction] eq "output"} {
            set_disable_timing -from $from -to $to $cell
            lappend omitted "[get_name $cell] $from-$to"
        }
    }
}
puts "handoff: [llength [lsort -unique $omitted]] output-to-output arcs off for the modelled slack: [lsort -unique $omitted]"

set report [open $::env(REPORTS_DIR)/block_ports.csv w]
puts $report "corner,port,setup_ps,hold_ps,setup_credit_ps,hold_credit_ps,setup_modelled_ps,hold_modelled_ps"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set port_name [get_full_name $port]
    lassign [dict get $plain $port_name] setup hold
    lassign [dict get $slacks $port_name] setup_credited hold_credited
    set credits {}
    foreach without [list $setup $hold] credited [list $setup_credited $hold_credited] {
        if {[string is double -strict $without] && [string is double -strict $credited] && abs($without) < 1e9} {
            lappend credits [format %.2f [expr {$credited - $without}]]
        } else {
            lappend credits ""
        }
    }
    puts $report [join [list $corner $port_name $setup $hold {*}$credits [get_property $port slack_max] \
        [get_property $port slack_min]] ,]
}
close $report
