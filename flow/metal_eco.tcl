source $::env(FLOW_DIR)/load.tcl
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# edit commands of the change list
# spare cells and their tie nets are dont_touch in the database, which refuses every connection change on
# them: the flag is lifted for the edit and set again afterwards
set changed [dict create]
set lost [dict create]
set edited [dict create]
set untouched {}

proc eco_free {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::untouched $object
    }
}

proc eco_pin {inst_name pin_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        error "metal eco: $inst_name has no signal pin $pin_name"
    }
    dict set ::edited $inst_name $inst
    eco_free $inst
    if {[$iterm getNet] ne "NULL"} {
        eco_free [$iterm getNet]
    }
    return $iterm
}

proc eco_disconnect {inst_name pin_name} {
    set iterm [eco_pin $inst_name $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "metal eco: $inst_name/$pin_name is not connected"
    }
    dict set ::changed [$net getName] $net
    dict set ::lost [$net getName] $net
    $iterm disconnect
}

proc eco_connect {inst_name pin_name net_name} {
    set iterm [eco_pin $inst_name $pin_name]
    set net [$::block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "metal eco: no signal net $net_name"
    }
    eco_free $net
    set old [$iterm getNet]
    if {$old eq $net} {
        error "metal eco: $inst_name/$pin_name is on $net_name already"
    }
    if {$old ne "NULL"} {
        dict set ::changed [$old getName] $old
        dict set ::lost [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed $net_name $net
}

proc eco_new_net {net_name} {
    if {[$::block findNet $net_name] ne "NULL"} {
        error "metal eco: net $net_name exists"
    }
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType SIGNAL
    dict set ::changed $net_name $net
}

set instances [llength [$block getInsts]]
source $::env(ECO_EDITS)
if {[llength [$block getInsts]] != $instances} {
    error "metal eco: the edits added or removed instances"
}
foreach object $untouched {
    $object setDoNotTouch 1
}

# the edited cells keep no open input, and every changed net that has loads has one driver
set faults 0
dict for {name inst} $edited {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            puts "metal eco: input $name/[[$iterm getMTerm] getName] is left open"
            incr faults
        }
    }
}
dict for {name net} $changed {
    set drivers 0
    set loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 && $loads > 0 || $drivers > 1} {
        puts "metal eco: net $name has $drivers drivers for $loads loads"
        incr faults
    } elseif {$loads == 0} {
        puts "metal eco: net $name is left without loads"
    }
}
if {$faults} {
    error "metal eco: $faults faults in the edits"
}

set list [open $::env(REPORTS_DIR)/changed_nets.txt w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list
puts "metal eco: [dict size $changed] nets with changed pins, [dict size $lost] of them with pins removed,\
    [dict size $edited] cells edited"

# every other net is held: its wire is copied into special wire, which the routers take as fixed metal, and the
# net is made special for the route. Its own wire is taken off the net meanwhile, since the router reads that too
# and reports each of its vias as a short with the copy
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        $wire detach
    }
    $net setSpecial
    lappend held [list $net $wire]
}
puts "metal eco: [llength $held] nets held"

# the changed nets are the only plain nets left. A net that lost a pin is routed from scratch, and one that only
# gained pins keeps its wire, which the router extends to the new pins. The router's top layer stays the flow's,
# because below that it routes every plain net with wire above it from scratch, kept wires too. The changed nets
# are held below the frozen layers by a setting of their own, so a changed net must have no wire on them
dict for {name net} $lost {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set fresh {}
dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} {
        lappend fresh $name
    }
}
puts "metal eco: [llength $fresh] nets routed from scratch up to $::env(ECO_TOP_LAYER)"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(ECO_LAYERS_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set report [open $::env(REPORTS_DIR)/drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "router markers of the changed nets: $markers"

# the router may cure an antenna with a cell, which a metal-only change must not take
if {[llength [$block getInsts]] != $instances} {
    error "metal eco: the router added [expr {[llength [$block getInsts]] - $instances}] cells"
}

# held nets back to plain nets with their own wire
foreach pair $held {
    lassign $pair net wire
    odb::dbNet_destroySWires $net
    $net clearSpecial
    if {$wire ne "NULL"} {
        $wire attach $net
    }
}

set unrouted 0
dict for {name net} $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        puts "metal eco: $name has no wire"
        incr unrouted
    }
}
if {$unrouted} {
    error "metal eco: $unrouted changed nets are not routed"
}

write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_verilog -remove_cells [concat $::env(REMOVE_CELLS_FOR_EQY) $::env(FILL_CELLS)] $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v

source $::env(ROUTE_CHECKS_TCL)
puts "antenna violations: [check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt]"
if {$markers} {
    error "metal eco: $markers router markers on the changed nets"
}
