.. ===========================================================================
.. top_placement.rst : first placement of the top level
.. ===========================================================================

###################################
Run P1 and P2: Top Level Placement
###################################

1  Result
=========

The top's own logic was synthesized with the tiles as black boxes (P1,
9,572 cells, 3,069 flops) and placed with the eight tiles and sixteen
macros fixed (P2). The tile view was an abstract and timing view written
from the placed tile of run T3. The figures are listed below.

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
Die                                    591.516 x 308.880 um
Own cells after placement              16,240, with 6,320 taps
SLVT share after placement             11.1%
Worst setup slack                      +76.1 ps (-379.7 before repair)
Worst hold slack                       +18.3 ps
=====================================  ===============================

2  Floorplan
============

The tiles stand west to east in dispatch order, tiles 0 to 3 in the upper
row (R0) and 4 to 7 in the lower row (MX), because the result collector
merges tiles c and c + 4 in column c. An order that paired tiles 2c and
2c + 1 in a column gave -380 ps paths on the result bus. Each tile's stub
bank and material table flank a 16.2 um gap under its memory pin segment,
with their pin edges facing the gap. A gap of 11 um lost its rows' taps.

3  Paths
========

The worst paths before repair ran from s_axis_tvalid to the parser's ready
register, along the result bus into the repacker's total, through the
counter increments, and from the spine feeder into tile 3.
