source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_report.tcl

# cells of a clock network below the given nets, through cells whose master matches the pattern, the nets
# where it ends, and the input pins that it reaches beyond those cells
proc clock_network {roots pattern} {
    set cells {}
    set leaves {}
    set sinks {}
    set pending $roots
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set branches {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {![regexp $pattern [[$inst getMaster] getName]]} {
                lappend sinks $iterm
                continue
            }
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend branches [$output getNet]
                }
            }
        }
        if {[llength $branches]} {
            lappend pending {*}$branches
        } else {
            lappend leaves $net
        }
    }
    return [list $cells $leaves $sinks]
}

# latest arrival, at one corner, of data that a clock's rising edge launches
proc data_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r \\S+:(\\S+) f \\S+:(\\S+)" $text -> rise fall]} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    return [tcl::mathfunc::max {*}[lmap time [list $rise $fall] {expr {[string is double -strict $time] ? $time : 0}}]]
}

read_db $::env(SPARES_DB)
read_sdc -mode func $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
# the tree is routed on M4 to M7, mostly M5, where the platform's default clock wire is three times too resistive
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# clock roots: the core mux at the die centre, each rx mux against the east side of its capture fence, level
# with its clock pin
set die [$block getDieArea]
set roots [list u_clock_mux_core.u_mux [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
foreach {mux port fence} {u_clock_mux_rxa.u_mux rxclk_a rx_capture_a u_clock_mux_rxb.u_mux rxclk_b rx_capture_b} {
    set pin [[$block findBTerm $port] getBBox]
    set east [tcl::mathfunc::max {*}[lmap box [[$block findRegion $fence] getBoundaries] {$box xMax}]]
    lappend roots $mux $east [$pin yMin]
}
set root_master [[ord::get_db] findMaster $::env(CLOCK_MUX_CELL)]
foreach {name x y} $roots {
    set inst [$block findInst $name]
    $inst swapMaster $root_master
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach {name x y} $roots {
    [$block findInst $name] setPlacementStatus FIRM
}

# memory clock gates come off the clock before the tree, so that the builder does not give them a tree of their
# own, and stand beside their memory's clock pin at a size that drives the pin
set gate_master [[ord::get_db] findMaster $::env(MEMORY_GATE_CELL)]
set memory_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        set gate [[[$pin getNet] getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "memory [$inst getName] has no clock gate of its own"
        }
        $gate swapMaster $gate_master
        lassign [$pin getAvgXY] placed x y
        $gate setLocation [expr {$x - round($::env(MEMORY_CLOCK_OFFSET) * $units)}] $y
        $gate setPlacementStatus PLACED
        set iterm [$gate findITerm CLK]
        lappend memory_clocks $iterm $pin
        $iterm disconnect
    }
}

clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    {*}$::env(CTS_TOOL_ARGS)

# each memory clock gate is fed from one of the leaf nets nearest the memory or from a net one or two levels
# above it, whichever brings the memory's arrival closest to the median arrival of the leaf nets, since the gate
# adds its own delay ahead of the memory
proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_arrival {net} {
    return [sink_arrival [pin_of [$net getFirstOutput]] core_clk ss rise]
}

set core_root [[[$block findInst u_clock_mux_core.u_mux] findITerm Y] getNet]
set leaves [lindex [clock_network [list $core_root] {^BUF}] 1]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [lsort -real [lmap leaf $leaves {net_arrival $leaf}]]
set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]

set memory_gates {}
foreach {iterm pin} $memory_clocks {
    lassign [$pin getAvgXY] placed x y
    set nearest [lrange [lsort -integer -index 1 [lmap leaf $leaves {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] driver_x driver_y
        list $leaf [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }]] 0 $::env(MEMORY_CLOCK_CANDIDATES)-1]
    set candidates {}
    foreach item $nearest {
        set net [lindex $item 0]
        for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
            lappend candidates $net
            set driver [[$net getFirstOutput] getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    $iterm connect [lindex $candidates 0]
    lappend memory_gates $iterm $pin $candidates
}

# the gate's own delay is measured on the nearest leaf, then each gate moves to the best of its candidates
estimate_parasitics -placement
foreach {iterm pin candidates} $memory_gates {
    set delay [expr {[sink_arrival [pin_of $pin] core_clk ss rise] - [net_arrival [lindex $candidates 0]]}]
    set best ""
    foreach candidate [lsort -unique $candidates] {
        set error [expr {abs([net_arrival $candidate] + $delay - $target)}]
        if {$best eq "" || $error < $best_error} {
            set best $candidate
            set best_error $error
        }
    }
    $iterm disconnect
    $iterm connect $best
    puts "memory clock [[$pin getInst] getName] from [$best getName], expected\
        [format %.1f [expr {[net_arrival $best] + $delay}]] ps against a leaf median of [format %.1f $target] ps"
}

# the shift mode at both corners, so that repairs keep its hold too
set_mode shift
define_scene shift_ss -mode shift -liberty [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)]
define_scene shift_ff -mode shift -liberty [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)]
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

# scan clock: the cells that placement put on the way to the three muxes are taken out, and a tree is built on
# that net alone in shift mode, which delays each mux so that all registers see scan_clk together
set scan_input [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
set scan_trunk [[$scan_input findITerm Y] getNet]
set scan_network [clock_network [list $scan_trunk] {^(BUF|INV)}]
set repeaters [lindex $scan_network 0]
set mux_pins [lindex $scan_network 2]
foreach iterm $mux_pins {
    $iterm disconnect
    $iterm connect $scan_trunk
}
foreach inst $repeaters {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
    }
}
puts "scan clock: [llength $repeaters] repeaters removed ahead of [llength $mux_pins] muxes"

# the functional trees are held while the scan clock is built, since the builder would otherwise resize their
# cells for the scan clock and double the skew of core_clk
set functional_roots {}
set held {}
foreach name {u_clock_mux_core.u_mux u_clock_mux_rxa.u_mux u_clock_mux_rxb.u_mux} {
    set mux [$block findInst $name]
    lappend held $mux
    lappend functional_roots [[$mux findITerm Y] getNet]
}
lappend held {*}[lindex [clock_network $functional_roots {^(BUF|INV|ICG)}] 0]
foreach inst $held {
    $inst setDoNotTouch 1
}
clock_tree_synthesis -clk_nets [list [$scan_trunk getName]] -buf_list $::env(CTS_BUF_LIST) {*}$::env(CTS_TOOL_ARGS)
foreach inst $held {
    $inst setDoNotTouch 0
}

# port budgets follow the trees from here on
set ::clock_tree_built 1
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode shift
set_propagated_clock [all_clocks]
read_sdc -mode func $::env(FLOW_SDC)
set_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_trees $::env(REPORTS_DIR)/clock_trees_built.csv

# lanes: delay cells ahead of the capture flops bring each lane's data to them with its forwarded clock at the
# slow corner; the lanes are then held, so that no later repair pads or strips them
set lanes [open $::env(REPORTS_DIR)/lanes.csv w]
puts $lanes "lane,clock,data_ps,clock_ps,delay_cells"
foreach {pattern clock} {rxa_lane* rxclk_a rxb_lane* rxclk_b} {
    foreach port [get_ports $pattern] {
        set ends [get_fanout -from $port -endpoints_only -flat]
        set insertion {}
        foreach end $ends {
            set cell [get_cells -of_objects $end]
            set edge [expr {[string match SDFL* [get_property $cell ref_name]] ? "fall" : "rise"}]
            lappend insertion [sink_arrival [get_pins -of_objects $cell -filter "is_clock"] $clock ss $edge]
        }
        set insertion [expr {[tcl::mathop::+ {*}$insertion] / [llength $insertion]}]
        set start [data_arrival $port $clock ss]
        for {set cells 0} {1} {incr cells} {
            set delay [expr {[tcl::mathfunc::max {*}[lmap end $ends {data_arrival $end $clock ss}]] - $start}]
            if {$delay >= $insertion - $::env(LANE_TOLERANCE) || $cells == $::env(LANE_MAX_CELLS)} {
                break
            }
            insert_buffer -buffer_cell $::env(LANE_DELAY_CELL) -load_pins $ends -buffer_name lane_delay -net_name lane_delay_net
            estimate_parasitics -placement
        }
        puts $lanes [join [list [get_full_name $port] $clock [format %.1f $delay] [format %.1f $insertion] $cells] ,]
        set net [[$block findBTerm [get_full_name $port]] getNet]
        $net setDoNotTouch 1
        foreach inst [lindex [clock_network [list $net] {^BUF}] 0] {
            $inst setDoNotTouch 1
            [[$inst findITerm Y] getNet] setDoNotTouch 1
        }
    }
}
close $lanes

# setup, then hold, in both modes at both corners
repair_design
repair_timing -setup -setup_margin $::env(POST_CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source $::env(FLOW_DIR)/port_hold.tcl

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_trees $::env(REPORTS_DIR)/clock_trees.csv
report_cts -out_file $::env(REPORTS_DIR)/cts.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/electrical.rpt

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_EQY) $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
