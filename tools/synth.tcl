set design $::env(DESIGN_NAME)
set results $::env(SYNTH_DIR)
file mkdir $results

set_thread_count $::env(THREADS)

# standard cells first, since the first library sets the units, and the memories last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
# each scan output is tied low by a cell of its own, which the stitch replaces
set_tie_cells -per_port

set sources {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
    set line [string trim [regsub {//.*|#.*} $line ""]]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $list
read_rtl -top $design {*}$sources

# registers keep the names of the source, so that scan, constraints and the
# equivalence check find them, and each stores its own value, never the complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# instantiated clock gates stay, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTH_OPTIONS from the Makefile: release 2.0 builds for speed at the highest effort
synthesize -stages $results/stages {*}[expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : ""}]
report_results
write_netlist $results/$design.v

# registers take the names of their RTL bits with the brackets turned into underscores (u_a.q[3]$_DFF_P_
# becomes u_a.q_3_, a copy u_a.q[3]$_DFF_P__77 becomes u_a.q_copy77_3_), because the sign-off's parasitics
# reader misses an instance whose name holds a bracket or a '$'
set netlist [open $results/$design.v]
set lines [split [read $netlist] "\n"]
close $netlist
set taken [dict create]
foreach name [regexp -all -inline {\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*} [join $lines " "]] {
    dict set taken [string trimleft $name "\\"] 1
}
set renamed {}
set renames [dict create]
set record [open $results/register_names.tsv w]
foreach line $lines {
    if {[regexp {^(\s+\w+\s+)\\(\S+\$_[A-Z0-9_]+)(\s+\($)} $line -> head name tail]} {
        if {![regexp {^(.*)\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_(?:_([0-9]+))?$} $name -> base number]} {
            error "synthesis: no rule to rename $name"
        }
        regexp {^(.*?)((?:\[[0-9]+\])*)$} $base -> stem index
        set new_name [string map {[ _ ] _} "${stem}[expr {$number eq "" ? "" : "_copy$number"}]$index"]
        if {[dict exists $taken $new_name]} {
            error "synthesis: cannot rename $name to $new_name"
        }
        dict set taken $new_name 1
        dict set renames $name $new_name
        puts $record "$name\t$new_name"
        set line "$head\\$new_name$tail"
    }
    lappend renamed $line
}
close $record
set netlist [open $results/$design.v w]
puts -nonewline $netlist [join $renamed "\n"]
close $netlist

# the register list of the stages names the same cells, so that the equivalence check still pairs them
set ladder [open $results/stages/ladder.txt]
set lines {}
foreach line [split [read $ladder] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] > 2 && [dict exists $renames [lindex $fields 2]]} {
        lset fields 2 [dict get $renames [lindex $fields 2]]
        set line [join $fields "\t"]
    }
    lappend lines $line
}
close $ladder
set ladder [open $results/stages/ladder.txt w]
puts -nonewline $ladder [join $lines "\n"]
close $ladder
report_cell_usage > $results/cells.rpt
report_estimate > $results/estimate.rpt
write_register_record $results/registers.tsv
