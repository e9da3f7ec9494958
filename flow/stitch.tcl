source $::env(FLOW_DIR)/load.tcl
read_db $::env(GPLACE_DB)
source $::env(SCAN_CHAINS)

# chains from each scan input to its scan output
set block [ord::get_db_block]
foreach chain $scan_chains {
    lassign $chain port_in port_out flops

    set previous [[$block findBTerm $port_in] getNet]
    foreach name $flops {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block ${name}_scan]
        }
        set previous [$output getNet]
    }

    # the scan output takes the last flop's output, and the tie cell and buffers that held it low are removed
    set bterm [$block findBTerm $port_out]
    set tied [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set inst [[lindex [$tied getITerms] 0] getInst]
        if {![string match {TIE*} [[$inst getMaster] getName]] && ![string match {BUF*} [[$inst getMaster] getName]]} {
            break
        }
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $tied
        set tied $next
        if {$tied ne "NULL" && [llength [$tied getITerms]] > 1} {
            break
        }
    }
}

# legal places for the design that the landing checks and the early sign-off read
detailed_placement

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_EQY) $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
