read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set x1 [ord::dbu_to_microns [$die xMin]]
set y1 [ord::dbu_to_microns [$die yMin]]
set x2 [ord::dbu_to_microns [$die xMax]]
set y2 [ord::dbu_to_microns [$die yMax]]
set routed [expr {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS)}]

# cells, macros and the keep-out
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Blockages/Placement" color "#ff9040"
foreach layer {M1 M2 M3 M4 M5} {
    gui::set_display_controls "Layers/$layer" visible false
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    gui::highlight_inst [$inst getName] 0
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [lindex [split [string map {\\ ""} [$inst getName]] .] end-1]
    regexp {^u_(.*?)(\[(\d+)\])?$} $name -> name - index
    gui::add_label $x [expr {$y + 2}] $name center white 9
    if {$index ne ""} {
        gui::add_label $x [expr {$y - 2}] $index center white 9
    }
}

# routing: the clock tree down to the leaf buffers over the signal wires of M6 and M7, which are dimmed
# The leaf nets are left out, because at this scale they cover the cells.
if {$routed} {
    gui::set_display_controls "Layers/M6" color "#6070a040"
    gui::set_display_controls "Layers/M7" color "#60a0a040"
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ![$master isSequential] && ![$master isBlock]} {
                gui::highlight_net [$net getName] 1
                break
            }
        }
    }
}

# nets of a metal-only change, drawn over everything else
set changed {}
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
    set list [open $::env(PICTURE_HIGHLIGHT)]
    set changed [split [string trim [read $list]] "\n"]
    close $list
    foreach name $changed {
        gui::highlight_net $name 3
    }
}

# legend in a strip below the die
set legend [expr {$y1 - 4}]
gui::add_label [expr {$x1 + 2}] $legend [format "%.2f x %.2f um" [expr {$x2 - $x1}] [expr {$y2 - $y1}]] "top left" white 10
gui::add_label [expr {$x1 + 45}] $legend "standard cells" "top left" "#b0b0b0" 10
gui::add_label [expr {$x1 + 85}] $legend "SRAM macros" "top left" "#40e040" 10
gui::add_label [expr {$x1 + 120}] $legend "keep-out" "top left" "#ff9040" 10
if {$routed} {
    gui::add_label [expr {$x1 + 145}] $legend "clock tree to the leaf buffers" "top left" yellow 10
    gui::add_label [expr {$x1 + 222}] $legend "signal wires on M6 and M7" "top left" "#90a8d0" 10
}

if {[llength $changed]} {
    gui::add_label [expr {$x1 + 2}] [expr {$legend - 5}] "nets of the metal-only change ([llength $changed])" "top left" "#40c0ff" 10
}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    lassign $::env(PICTURE_AREA) x1 y1 x2 y2
    save_image -area [list $x1 $y1 $x2 $y2] -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
    exit
}
save_image -area [list $x1 [expr {$y1 - 12}] $x2 $y2] -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
exit
