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

synthesize -stages $results/stages
report_results
write_netlist $results/$design.v
report_cell_usage > $results/cells.rpt
report_estimate > $results/estimate.rpt
write_register_record $results/registers.tsv
