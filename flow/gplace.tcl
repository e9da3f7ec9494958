source $::env(FLOW_DIR)/load.tcl
read_db $::env(PDN_DB)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the wire-length start of the whole design, then each unit's cells are spread evenly over its guide, in columns
# by their order along x and within a column by their order along y, and the timing-driven placement goes on
# from there
source $::env(GUIDES)
global_placement -skip_nesterov_place
set block [ord::get_db_block]
proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
foreach guide $guides {
    lassign $guide name box members
    lassign $box x1 y1 x2 y2
    set cells {}
    foreach member $members {
        set cell [$block findInst $member]
        lassign [$cell getLocation] x y
        lappend cells [list $cell $x $y]
    }
    set count [llength $cells]
    set columns [expr {max(1, round(sqrt($count * ($x2 - $x1) / ($y2 - $y1))))}]
    set per_column [expr {int(ceil(double($count) / $columns))}]
    set cells [lsort -integer -index 1 $cells]
    for {set column 0} {$column < $columns} {incr column} {
        set stack [lsort -integer -index 2 [lrange $cells [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
        set x [dbu [expr {$x1 + ($column + 0.5) / $columns * ($x2 - $x1) - 0.5}]]
        set rows [llength $stack]
        for {set row 0} {$row < $rows} {incr row} {
            set cell [lindex $stack $row 0]
            $cell setLocation $x [dbu [expr {$y1 + ($row + 0.5) / $rows * ($y2 - $y1) - 0.135}]]
            $cell setPlacementStatus PLACED
        }
    }
}

global_placement -skip_initial_place -timing_driven -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# places of the scan flops, for the chain plan
set units [$block getDbUnitsPerMicron]
set places [open $::env(RESULTS_DIR)/scan_flops.csv w]
puts $places "name,x,y"
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        puts $places "[$inst getName],[format %.3f $x],[format %.3f $y]"
    }
}
close $places

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
