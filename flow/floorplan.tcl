source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
source $::env(FLOORPLAN_PLAN)
source $::env(SCAN_SWAPS)

set block [ord::get_db_block]
proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# die, core and rows
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_area -core_area $core_area
source $::env(MAKE_TRACKS)

# macros
foreach {name x y orient} $macros {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# keep-out, free of cells and of routing below M5
lassign $keepout x1 y1 x2 y2
odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

# rows are cut around the keep-out as around a macro, so that no tap lands in it
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $y1] || [$box yMin] >= [dbu $y2]} {
        continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$box xMin]
    set right [$box xMax]
    set bottom [$box yMin]
    odb::dbRow_destroy $row
    set west [expr {([dbu $x1] - $left) / $width}]
    if {$west > 0} {
        odb::dbRow_create $block ${name}_west $site $left $bottom $orient HORIZONTAL $west $width
    }
    set start [expr {$left + int(ceil(double([dbu $x2] - $left) / $width)) * $width}]
    set east [expr {($right - $start) / $width}]
    if {$east > 0} {
        odb::dbRow_create $block ${name}_east $site $start $bottom $orient HORIZONTAL $east $width
    }
}

# scan twins, with their enable on scan_en
set scan_enable [$block findNet scan_en]
set clock_inverters {}
foreach swap $scan_swaps {
    lassign $swap name master_name clock
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        if {$pin eq "CLK" && $clock ne ""} {
            lappend clock_inverters [[$net getFirstOutput] getInst]
            set net [$block findNet $clock]
        }
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
}

# clock inverters left without loads by the falling-edge scan flops
foreach inst [lsort -unique $clock_inverters] {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# capture fences beside the lane pins
foreach fence $fences {
    lassign $fence name pattern box
    lassign $box fx1 fy1 fx2 fy2
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $fx1] [dbu $fy1] [dbu $fx2] [dbu $fy2]
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            $group addInst $inst
        }
    }
}

# unit guides: a register belongs to the unit in its name, and every other cell to the unit of the nearest cell
# that it drives, else of one that drives it; clock, scan and memory wrapper cells stay free
set units [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || [regexp {\.u_(win_bank|win_meta|seg_mem)} $name]} {
        continue
    }
    foreach guide $guides {
        foreach pattern [lindex $guide 2] {
            if {[string match $pattern $name]} {
                dict set units $name [lindex $guide 0]
                break
            }
        }
    }
}
set skipped_pins {CLK SE SI}
foreach direction {drivers loads} {
    set frontier [dict keys $units]
    while {[llength $frontier]} {
        set following {}
        foreach name $frontier {
            set unit [dict get $units $name]
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                if {$direction eq "drivers"} {
                    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $skipped_pins} {
                        continue
                    }
                    set neighbours [$net getFirstOutput]
                } else {
                    if {![$iterm isOutputSignal]} {
                        continue
                    }
                    set neighbours {}
                    foreach load [$net getITerms] {
                        if {[$load isInputSignal] && [[$load getMTerm] getName] ni $skipped_pins} {
                            lappend neighbours $load
                        }
                    }
                }
                foreach other $neighbours {
                    if {$other eq "NULL"} {
                        continue
                    }
                    set other [$other getInst]
                    set other_name [$other getName]
                    if {[string match u_* $other_name] || [dict exists $units $other_name] || [$other getGroup] ne "NULL"
                        || [[$other getMaster] isBlock]} {
                        continue
                    }
                    dict set units $other_name $unit
                    lappend following $other_name
                }
            }
        }
        set frontier $following
    }
}

# each guide keeps its anchored side and is cut to its cells' area at the guide density
set members [dict create]
set areas [dict create]
dict for {name unit} $units {
    set master [[$block findInst $name] getMaster]
    dict lappend members $unit $name
    dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0) \
        + [$master getWidth] * [$master getHeight]}]
}
set density $::env(GUIDE_DENSITY)
set guide_file [open $::env(RESULTS_DIR)/guides.tcl w]
puts $guide_file "set guides {"
foreach guide $guides {
    lassign $guide name side patterns box
    if {![dict exists $areas $name]} {
        error "guide $name: no cell matches [join $patterns { }]"
    }
    set area [expr {[dict get $areas $name] / double([dbu 1.0]) / [dbu 1.0]}]
    set need [expr {$area / $density}]
    lassign $box x1 y1 x2 y2
    set slot [expr {($x2 - $x1) * ($y2 - $y1)}]
    if {$need > $slot} {
        error "guide $name needs [format %.0f $need] um2 for [format %.0f $area] um2 of cells, its slot holds [format %.0f $slot] um2"
    }
    switch $side {
        west { set x2 [expr {$x1 + ceil($need / ($y2 - $y1) / 0.054) * 0.054}] }
        east { set x1 [expr {$x2 - ceil($need / ($y2 - $y1) / 0.054) * 0.054}] }
        south { set y2 [expr {$y1 + ceil($need / ($x2 - $x1) / 0.27) * 0.27}] }
        north { set y1 [expr {$y2 - ceil($need / ($x2 - $x1) / 0.27) * 0.27}] }
    }
    puts $guide_file "    {$name {[format {%.3f %.3f %.3f %.3f} $x1 $y1 $x2 $y2]} {[dict get $members $name]}}"
    puts "guide $name: [llength [dict get $members $name]] cells, [format %.0f $area] um2 in [format %.0f $need] um2\
        at density $density, box [format {%.2f %.2f %.2f %.2f} $x1 $y1 $x2 $y2]"
}
puts $guide_file "}"
close $guide_file

# totals, after the scan swap
set counts [dict create guided [dict size $units] fenced 0 free 0 macros 0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict incr counts macros
    } elseif {[$inst getGroup] ne "NULL"} {
        dict incr counts fenced
    } elseif {![dict exists $units [$inst getName]]} {
        dict incr counts free
    }
}
dict with counts {
    puts "guides: $guided cells in guides, $fenced in fences, $free free and $macros macros of [llength [$block getInsts]]\
        instances, areas after the scan swap"
}

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# pins
foreach {name layer x y} $pins {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
