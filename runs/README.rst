Runs
====

``runs.csv`` lists the runs that decided something about the flow or the RTL, and each
row names its record. Setup slack and total negative slack are those of ``core_clk`` in
functional mode at the SS corner (for synthesis, its own estimate of the layout). Hold is
``core_clk`` in functional mode at the FF corner with ideal clocks, so before the clock tree
it only shows where hold buffers will be needed. Overflow is the final overflow of global
placement up to the placement, and for the routing stages the tracks that global routing
left short on any gcell edge. DRC is the router's marker count after detailed routing, and
the area is the design area with the 17 macros. Rows of the sign-off give its own slack,
worst hold of all modes and corners in the hold column.
