source $::env(FLOW_DIR)/corners.tcl
read_db $::env(ECO_DB)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
source $::env(FLOW_DIR)/modes.tcl
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(ECO_SPEF)

set start [clock seconds]
set db [ord::get_db]
set block [ord::get_db_block]
set setup_margin $::env(RECOVER_SETUP_MARGIN)
set hold_margin $::env(RECOVER_HOLD_MARGIN)
set scenes {ss shift_ss ff shift_ff}

proc worst_slack {scene delay} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "recover: no $delay path at $scene"
    }
    return [get_property [lindex $paths 0] slack]
}

proc slack_table {} {
    set table [dict create]
    foreach scene $::scenes {
        dict set table $scene [list [worst_slack $scene max] [worst_slack $scene min]]
    }
    return $table
}

proc electrical_counts {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# typical leakage of each cell in pW, from its leakage group on VDD that names no state
proc typical_leakage {files} {
    set leakage [dict create]
    foreach file $files {
        set cell ""
        set group 0
        foreach line [split [exec zcat -f $file | grep -E {^\s*(cell \(|leakage_power \(|value :|when :|related_pg_pin)}] \n] {
            if {[regexp {^\s*cell \(\s*"?([^")\s]+)} $line -> cell]} {
                set group 0
            } elseif {[string match {*leakage_power (*} $line]} {
                set group 1
                set value ""
                set state 0
            } elseif {!$group} {
                continue
            } elseif {[regexp {value :\s*([-+0-9.eE]+)} $line -> value]} {
                continue
            } elseif {[string match {*when :*} $line]} {
                set state 1
            } elseif {[regexp {related_pg_pin :\s*"?(\w+)} $line -> supply]} {
                set group 0
                if {$supply eq "VDD" && !$state && $value ne ""} {
                    dict set leakage $cell $value
                }
            }
        }
    }
    return $leakage
}

set leakage [typical_leakage $::env(TT_LIB_FILES)]

# threshold voltage census and typical leakage in uW of the standard cells; taps have no Liberty cell
proc cell_totals {} {
    set totals [dict create SL 0 L 0 R 0 leakage 0.0]
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || ![regexp {_(SL|L|R)$} $master -> vt]} {
            continue
        }
        if {![dict exists $::leakage $master]} {
            if {[llength [get_lib_cells -quiet $master]]} {
                error "recover: no typical leakage for $master"
            }
            continue
        }
        dict incr totals $vt
        dict set totals leakage [expr {[dict get $totals leakage] + [dict get $::leakage $master] * 1e-6}]
    }
    return $totals
}

set slack_before [slack_table]
set totals_before [cell_totals]
set electrical_before [electrical_counts]
set setup_floor [tcl::mathfunc::min $setup_margin {*}[lmap scene {ss shift_ss} {lindex [dict get $slack_before $scene] 0}]]
puts "recover: setup margin $setup_margin ps, floor [format %.1f $setup_floor] ps, hold margin $hold_margin ps"

# cells that keep their threshold voltage
set protected [dict create]
proc protect {inst reason} {
    if {![dict exists $::protected [$inst getName]]} {
        dict set ::protected [$inst getName] $reason
    }
}

# clock networks of both modes, from each clock source through every cell but registers and macros
set pending {}
foreach mode {func shift} {
    set_mode $mode
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL"} {
                lappend pending [$bterm getNet]
            } else {
                lappend pending [[$block findITerm [get_full_name $source]] getNet]
            }
        }
    }
}
set_mode func
set visited [dict create]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock]} {
            continue
        }
        set cell [lindex [get_lib_cells [$master getName]] 0]
        if {[get_property $cell is_sequential] && ![string match ICG* [$master getName]]} {
            continue
        }
        protect $inst clock
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend pending [$output getNet]
            }
        }
    }
}

# registers: a register's clock pin loads its leaf of the clock tree, so a swap would move the clock arrival at
# every register on that leaf, and with it the port budgets that count from a register's clock pin
foreach inst [$block getInsts] {
    set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
    if {[llength $cell] && [get_property [lindex $cell 0] is_sequential]} {
        protect $inst register
    }
}

# held cells and nets (the lane delay cells and the port nets), and every cell on a port net
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        protect $inst held
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        foreach iterm [$net getITerms] {
            protect [$iterm getInst] held
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        foreach iterm [$net getITerms] {
            protect [$iterm getInst] port
        }
    }
}

# next threshold voltage up; the two masters must match in size, site, pins and routing obstructions, implants
# aside, so that the routes stay valid
proc shape {master} {
    set shape [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
    foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
        lappend shape [$mterm getName] [$mterm getSigType] [$mterm getIoType]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        set kind [$layer getType]
        lappend shape [expr {$kind in {ROUTING CUT} ? [$layer getName] : $kind}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return $shape
}

set ladder [dict create SL L L R]
set next_masters [dict create]
set refused_masters {}
proc next_master {master} {
    set name [$master getName]
    if {![dict exists $::next_masters $name]} {
        set next NULL
        if {[regexp {^(.*)_(SL|L)$} $name -> base vt]} {
            set next [$::db findMaster ${base}_[dict get $::ladder $vt]]
            if {$next ne "NULL" && [shape $master] ne [shape $next]} {
                lappend ::refused_masters "$name/[$next getName]"
                set next NULL
            }
        }
        dict set ::next_masters $name $next
    }
    return [dict get $::next_masters $name]
}

# worst setup slack at a cell's outputs, and the shortest period of the clocks that launch into them; the
# periods stay as they are, so they are found once
set periods [dict create]
proc cell_timing {inst} {
    set name [$inst getName]
    set slack INF
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
        if {[llength $pin] != 1} {
            error "recover: no timing pin $name/[[$iterm getMTerm] getName]"
        }
        lappend pins $pin
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "INF" && ($slack eq "INF" || $pin_slack < $slack)} {
            set slack $pin_slack
        }
    }
    if {![dict exists $::periods $name]} {
        set period INF
        foreach pin $pins {
            foreach clock [get_property $pin clock_domains] {
                set clock_period [get_property $clock period]
                if {$period eq "INF" || $clock_period < $period} {
                    set period $clock_period
                }
            }
        }
        dict set ::periods $name $period
    }
    return [list $slack [dict get $::periods $name]]
}

# endpoints under a margin, each with its worst slack over the scenes
proc tight_ends {delay margin} {
    set ends [dict create]
    foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 \
        -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
            dict set ends $end $slack
        }
    }
    return $ends
}

# paths under a margin whose endpoint was above it, or lost slack, before the batch
proc lost_paths {delay margin before} {
    set lost {}
    foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 \
        -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        if {![dict exists $before $end] || [get_property $path slack] < [dict get $before $end] - 0.01} {
            lappend lost $path
        }
    }
    return $lost
}

# cells on a path and the other loads of its nets, whose input capacitance the path's drivers see
proc path_cells {path} {
    return [load_cells [lmap point [get_property $path points] {get_property $point pin}]]
}

# cells of the endpoint's fan-in cone and the other loads of its nets: a pin takes the slowest slew of all the
# arcs into its cell, so a swap off the path can still slow it
proc cone_cells {path} {
    return [load_cells [get_fanin -to [get_property $path endpoint] -flat]]
}

proc load_cells {pins} {
    set nets [dict create]
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            dict set nets [get_full_name $net] $net
        }
    }
    set cells [dict create]
    foreach net [dict values $nets] {
        foreach load [get_pins -quiet -of_objects $net] {
            set inst [get_cells -quiet -of_objects $load]
            if {[llength $inst]} {
                dict set cells [get_full_name $inst] 1
            }
        }
    }
    return [dict keys $cells]
}

# swaps on a path that fell under its margin, or lost slack there, are undone until none is left, else those in
# the fan-in cone of its endpoint; a lost path without either, or more slew or capacitance violations, undoes the
# whole batch
proc settle {batch tight electrical} {
    while {[dict size $batch]} {
        set undo [dict create]
        set stranded 0
        foreach {delay margin before} [list max $::setup_margin [lindex $tight 0] min $::hold_margin [lindex $tight 1]] {
            foreach path [lost_paths $delay $margin $before] {
                set found 0
                foreach cells {path_cells cone_cells} {
                    foreach name [$cells $path] {
                        if {[dict exists $batch $name]} {
                            dict set undo $name [dict get $batch $name]
                            set found 1
                        }
                    }
                    if {$found} {
                        break
                    }
                }
                if {!$found} {
                    set end [get_full_name [get_property $path endpoint]]
                    puts "recover: $delay slack at $end is [format %.2f [get_property $path slack]] ps,\
                        [expr {[dict exists $before $end] ? [format %.2f [dict get $before $end]] : "over the margin"}]\
                        before, with no swap on its path or in its fan-in cone"
                    set stranded 1
                }
            }
        }
        if {$stranded} {
            set undo $batch
        } elseif {[dict size $undo] == 0} {
            lassign [electrical_counts] slew capacitance
            lassign $electrical slew_before capacitance_before
            if {$slew > $slew_before || $capacitance > $capacitance_before} {
                puts "recover: $slew slew and $capacitance capacitance violations, $electrical before"
                set undo $batch
            }
        }
        if {[dict size $undo] == 0} {
            break
        }
        dict for {name master} $undo {
            set inst [$::block findInst $name]
            dict set ::refused $name [[$inst getMaster] getName] 1
            $inst swapMaster $master
            dict unset batch $name
        }
        incr ::undone [dict size $undo]
    }
    return [dict size $batch]
}

# rounds from the cells whose spare slack is the largest share of their path's delay down, each round one step
# up the ladder and then another, so that early rounds seldom need undoing
set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] [[$inst getMaster] getName]
}
set refused [dict create]
set undone 0
set untimed [dict create]
foreach share {0.5 0.25 0.12 0.06 0.03} {
    foreach step {1 2} {
        set batch [dict create]
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set master [$inst getMaster]
            if {[dict exists $protected $name] || [$master isBlock]} {
                continue
            }
            set next [next_master $master]
            if {$next eq "NULL" || [dict exists $refused $name [$next getName]]} {
                continue
            }
            lassign [cell_timing $inst] slack period
            if {$slack eq "INF"} {
                dict set untimed $name 1
                continue
            }
            set spare [expr {$slack - $setup_margin}]
            if {$spare <= 0 || ($period ne "INF" && $spare < $share * ($period - $slack))} {
                continue
            }
            dict set batch $name $master
        }
        set tight [list [tight_ends max $setup_margin] [tight_ends min $hold_margin]]
        set electrical [electrical_counts]
        dict for {name master} $batch {
            [$block findInst $name] swapMaster [next_master $master]
        }
        set swapped [settle $batch $tight $electrical]
        puts "recover: share $share step $step: $swapped of [dict size $batch] swaps kept,\
            worst setup [format %.1f [worst_slack ss max]] ps (func) [format %.1f [worst_slack shift_ss max]] ps (shift)"
    }
}

set slack_after [slack_table]
set totals_after [cell_totals]
set electrical_after [electrical_counts]

# reports
set swaps [dict create SL>L 0 SL>R 0 L>R 0]
set listing [open $::env(REPORTS_DIR)/swaps.csv w]
puts $listing "instance,before,after"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $original $name] && [dict get $original $name] ne $master} {
        regexp {_(SL|L|R)$} [dict get $original $name] -> from
        regexp {_(SL|L|R)$} $master -> to
        dict incr swaps $from>$to
        puts $listing "$name,[dict get $original $name],$master"
    }
}
close $listing

set table [open $::env(REPORTS_DIR)/recover.csv w]
puts $table "figure,before,after"
foreach {vt label} {SL slvt_cells L lvt_cells R rvt_cells} {
    puts $table "$label,[dict get $totals_before $vt],[dict get $totals_after $vt]"
}
puts $table [format "leakage_tt_uw,%.3f,%.3f" [dict get $totals_before leakage] [dict get $totals_after leakage]]
foreach scene $scenes {
    lassign [dict get $slack_before $scene] setup_before hold_before
    lassign [dict get $slack_after $scene] setup_after hold_after
    puts $table [format "setup_%s_ps,%.1f,%.1f" $scene $setup_before $setup_after]
    puts $table [format "hold_%s_ps,%.1f,%.1f" $scene $hold_before $hold_after]
}
puts $table "max_slew_violations,[lindex $electrical_before 0],[lindex $electrical_after 0]"
puts $table "max_capacitance_violations,[lindex $electrical_before 1],[lindex $electrical_after 1]"
close $table

set reasons [dict create]
dict for {name reason} $protected {
    dict incr reasons $reason
}
puts "recover: kept as they are: [join [lmap {reason count} $reasons {string cat "$count $reason"}] {, }],\
    [dict size $untimed] on no timed path"
if {[llength $refused_masters]} {
    puts "recover: variants that differ in shape, not swapped: [join $refused_masters {, }]"
}
puts "recover: [join [lmap {kind count} $swaps {string cat "$kind $count"}] {, }]; $undone swaps undone"
puts "recover: [expr {[clock seconds] - $start}] s"
set report [open $::env(REPORTS_DIR)/recover.csv]
puts [read $report]
close $report

# setup no lower than the margin or the slack before, hold no lower than before where it is under its margin,
# and no new slew or capacitance violation
set failed 0
foreach scene {ss shift_ss} {
    set setup [lindex [dict get $slack_after $scene] 0]
    if {$setup < $setup_floor - 0.01} {
        puts "recover: setup at $scene is [format %.1f $setup] ps, under [format %.1f $setup_floor] ps"
        set failed 1
    }
}
foreach scene $scenes {
    set hold_floor [expr {min([lindex [dict get $slack_before $scene] 1], $hold_margin)}]
    set hold [lindex [dict get $slack_after $scene] 1]
    if {$hold < $hold_floor - 0.01} {
        puts "recover: hold at $scene is [format %.1f $hold] ps, under [format %.1f $hold_floor] ps"
        set failed 1
    }
}
foreach count $electrical_after limit $electrical_before kind {slew capacitance} {
    if {$count > $limit} {
        puts "recover: $count $kind violations, $limit before"
        set failed 1
    }
}
if {$failed} {
    exit 1
}

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_EQY) $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
# a swap keeps every pin shape and obstruction, so the wires and their extraction are those of the ECO; only the
# pin capacitances change, and timing takes those from Liberty
file copy -force $::env(ECO_SPEF) $::env(RECOVER_SPEF)
