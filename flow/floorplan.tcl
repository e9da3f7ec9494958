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

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# pins
foreach {name layer x y} $pins {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
