read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
    [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
# placement pictures show cells alone, a routed one its clock wires too, without the signal wires and the
# grid that would cover the floorplan
gui::set_display_controls "Nets/*" visible false
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS)} {
    gui::set_display_controls "Nets/Clock" visible true
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
exit
