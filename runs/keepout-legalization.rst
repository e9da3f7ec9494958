Cells in the keep-out after global placement
============================================

The floorplan check on the stitched design of the landing flow failed once::

    FAIL: 16 cells lie in the keep-out, such as rebuffer2048

The cells were buffers that the timing-driven global placement had added during its own
repair and left with their centres inside the placement blockage of the keep-out. Global
placement treats the blockage as density, not as a hard edge, so such buffers stay there
until legalization.

The stitch stage now ends with a detailed placement, so that the design that the landing
checks, the equivalence check and the early sign-off read is legal. The check counts a
cell by its centre, which judges a global placement fairly too.

======================== ================= =================
stitched design          before            after
======================== ================= =================
cells in the keep-out    16                0
cells on a row           92,531 of 93,112  88,123 of 88,123
floorplan check failures 1                 0
======================== ================= =================

The row counts are those of the early sign-off's tap note, and the RTL changed between the
two runs, so the totals differ. The stitch stage takes about
4 s longer for the legalization.
