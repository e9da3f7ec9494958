Runs
====

``runs.csv`` lists the runs that decided something about the flow or the RTL, and each
row names its record. Setup slack and total negative slack are those of ``core_clk`` in
functional mode at the SS corner (for synthesis, its own estimate of the layout). Hold is
``core_clk`` in functional mode at the FF corner with ideal clocks, so before the clock tree
it only shows where hold buffers will be needed. Overflow is the final overflow of global
placement, and the area is the design area with the 17 macros. Detailed routing has not run
yet, so no run has a DRC count.
