# markers by the router's own checker, and opens and dead ends by metal alone
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/drc_final.rpt
set report [open $::env(REPORTS_DIR)/drc_final.rpt]
puts "router markers: [regexp -all {violation type} [read $report]]"
close $report
puts "wiring faults: [check_wiring]"
