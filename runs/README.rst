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
worst hold of all modes and corners in the hold column. In those rows DRC counts the markers in
rules that stock blocks do not break, and the ECO row gives the worst hold of the functional
mode at FF after repair.

``signoff.csv`` is written by ``signoff run --record`` and holds the figures of the last whole
sign-off run, that of release 2.1 (``cccea27``). ``layout-2.1.png`` and ``placement-2.1.png`` are
release 2.1's final layout from the build of that run, ``layout-2.0.png`` and ``placement-2.0.png``
release 2.0's from the build of its recorded run; ``layout.png`` and ``placement.png`` below are
release 1.1's. ``layout.png`` is the final layout of that run's commit, drawn by ``make layout``
with the cells, the named macros, the keep-out, the clock tree down to its leaf buffers and the
signal wires of M6 and M7, and ``placement.png`` the same layout's
placement coloured by unit, drawn by ``make placement`` (``scripts/placement_picture.py``).
``lanes.rst`` is the lane table of that layout, written by ``make check-lanes
LANE_TABLE_RST=runs/lanes.rst``.
