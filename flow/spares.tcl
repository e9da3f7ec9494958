source $::env(FLOW_DIR)/load.tcl
read_db $::env(PLACE_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc overlap {box other} {
    lassign $box x1 y1 x2 y2
    lassign $other u1 v1 u2 v2
    set width [expr {min($x2, $u2) - max($x1, $u1)}]
    set height [expr {min($y2, $v2) - max($y1, $v1)}]
    return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

# half tiles over the core: row area, cell area, cell centroid and registers
set half [expr {round($::env(SPARE_TILE) * $units / 2.0)}]
set columns [expr {int(ceil(double([$core dx]) / $half))}]
set rows [expr {int(ceil(double([$core dy]) / $half))}]
set tiles [dict create]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        dict set tiles $column,$row [dict create free 0.0 area 0.0 sum_x 0.0 sum_y 0.0 cells 0 registers 0 focus 0]
    }
}

foreach row_object [$block getRows] {
    set box [$row_object getBBox]
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict for {key data} $tiles {
        lassign [split $key ,] column row
        set x1 [expr {[$core xMin] + $column * $half}]
        set y1 [expr {[$core yMin] + $row * $half}]
        set free [overlap $row_box [list $x1 $y1 [expr {$x1 + $half}] [expr {$y1 + $half}]]]
        if {$free > 0} {
            dict set tiles $key free [expr {[dict get $data free] + $free}]
        }
    }
}

# cells in fences are left out, so that no cluster starts inside one
set points [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getGroup] ne "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set key [expr {($x - [$core xMin]) / $half}],[expr {($y - [$core yMin]) / $half}]
    if {![dict exists $tiles $key]} {
        continue
    }
    dict lappend points $key [list $x $y]
    dict with tiles $key {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr cells
        if {[$master isSequential]} {
            incr registers
            if {[lindex [split [$inst getName] .] 0] in $::env(SPARE_FOCUS_UNITS)} {
                incr focus
            }
        }
    }
}

proc merged {keys} {
    set sum [dict create free 0.0 area 0.0 sum_x 0.0 sum_y 0.0 cells 0 registers 0 focus 0]
    foreach key $keys {
        if {[dict exists $::tiles $key]} {
            dict for {field value} [dict get $::tiles $key] {
                dict set sum $field [expr {[dict get $sum $field] + $value}]
            }
        }
    }
    return $sum
}

# cluster places: one in each whole tile of logic, and one in each half tile where the focus units hold most of
# the registers. A place is a tile whose cells fill enough of its rows, and a cluster starts at the cell nearest
# the tile's cell centroid, so that it never starts in a macro halo or the keep-out
set places {}
for {set column 0} {$column < $columns} {incr column 2} {
    for {set row 0} {$row < $rows} {incr row 2} {
        set quarters {}
        foreach {dx dy} {0 0 1 0 0 1 1 1} {
            lappend quarters [expr {$column + $dx}],[expr {$row + $dy}]
        }
        set whole [merged $quarters]
        set focused [expr {[dict get $whole registers] > 0 && \
            [dict get $whole focus] >= $::env(SPARE_FOCUS_SHARE) * [dict get $whole registers]}]
        set parts [list $quarters]
        if {$focused} {
            set parts [lmap key $quarters {list $key}]
        }
        foreach part $parts {
            set tile [merged $part]
            dict with tile {
                if {$cells == 0 || $free == 0 || $area < $::env(SPARE_MIN_DENSITY) * $free} {
                    continue
                }
                lappend places [list $part [expr {$sum_x / $cells}] [expr {$sum_y / $cells}] [expr {$area / $free}] \
                    [expr {$registers ? double($focus) / $registers : 0.0}] [expr {$focused ? $half : 2 * $half}]]
            }
        }
    }
}

proc nearest {keys x y} {
    set best ""
    foreach key $keys {
        if {![dict exists $::points $key]} {
            continue
        }
        foreach point [dict get $::points $key] {
            lassign $point u v
            set distance [expr {abs($u - $x) + abs($v - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set found $point
            }
        }
    }
    return $found
}

# a place within a quarter tile of an earlier one, where logic gathers at the edge between two tiles, is dropped
set spacing [expr {$half / 2.0}]
set kept {}
foreach place $places {
    lassign $place keys centroid_x centroid_y
    lassign [nearest $keys $centroid_x $centroid_y] x y
    set clear 1
    foreach other $kept {
        if {hypot($x - [lindex $other 0], $y - [lindex $other 1]) < $spacing} {
            set clear 0
            break
        }
    }
    if {$clear} {
        lappend kept [list $x $y {*}[lrange $place 3 end]]
    }
}

# cluster contents
# the inputs of NOR cells are tied high and all others low, so that every series stack is off. The flops are
# clocked from the core clock root, since a register with a tied clock is reported unclocked, and so become
# sinks of the tree
lassign $::env(SPARE_TIE_CELLS) tie_high tie_low
set tie_pins [dict create]
foreach master_name [list $tie_high $tie_low] {
    foreach mterm [[$db findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            dict set tie_pins $master_name [$mterm getName]
        }
    }
}
set core_clock [[[$block findInst u_clock_mux_core.u_mux] findITerm Y] getNet]
set spares {}
set tie_nets {}
set index 0
set table [open $::env(REPORTS_DIR)/spare_clusters.csv w]
puts $table "cluster,x_um,y_um,tile_um,density,focus_share"
foreach place $kept {
    lassign $place x y density share size
    set prefix spare_$index
    set members {}

    set levels [dict create]
    foreach {level master_name} [list hi $tie_high lo $tie_low] {
        set tie [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_tie$level]
        set net [odb::dbNet_create $block ${prefix}_$level]
        [$tie findITerm [dict get $tie_pins $master_name]] connect $net
        dict set levels $level $net
        lappend members $tie
        lappend tie_nets $net
    }

    set counts [dict create]
    foreach master_name $::env(SPARE_CELLS) {
        regexp {^([A-Z]+[0-9]*)} $master_name -> kind
        set kind [string tolower $kind]
        dict incr counts $kind
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_[dict get $counts $kind]]
        set level [expr {[string match NOR* $master_name] ? "hi" : "lo"}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $core_clock
            } else {
                $iterm connect [dict get $levels $level]
            }
        }
        lappend members $inst
    }

    # side by side from the cluster place; legalization moves them into free sites nearby
    set left $x
    foreach inst $members {
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
    }
    lappend spares {*}$members
    puts $table [format "%d,%.3f,%.3f,%g,%.3f,%.2f" $index [expr {double($x) / $units}] [expr {double($y) / $units}] \
        [expr {double($size) / $units}] $density $share]
    incr index
}
close $table

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# spares are held in place and kept from repair, and the tree builder still wires the clock pins of held flops
foreach inst $spares {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# every input and supply pin of every spare connected
set open_pins 0
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && ([$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND})} {
            puts "spares: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr open_pins
        }
    }
}
if {$open_pins} {
    error "spares: $open_pins pins of spare cells are not connected"
}

# count and area by master
set totals [dict create]
foreach inst $spares {
    set master [$inst getMaster]
    dict incr totals [$master getName]
}
set report [open $::env(REPORTS_DIR)/spare_cells.csv w]
puts $report "master,count,area_um2"
set total_area 0.0
dict for {master_name count} $totals {
    set master [$db findMaster $master_name]
    set area [expr {$count * double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set total_area [expr {$total_area + $area}]
    puts $report [format "%s,%d,%.4f" $master_name $count $area]
    puts [format "spares: %-22s %4d %7.3f um2" $master_name $count $area]
}
close $report
puts [format "spares: %d cells in %d clusters, %.3f um2" [llength $spares] [llength $kept] $total_area]
if {$total_area > $::env(SPARE_MAX_AREA)} {
    error "spares: [format %.1f $total_area] um2 is over the limit of $::env(SPARE_MAX_AREA) um2"
}

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_EQY) $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
