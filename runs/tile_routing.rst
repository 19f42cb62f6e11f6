.. ===========================================================================
.. tile_routing.rst : clock tree and routing of the refit tile
.. ===========================================================================

########################################
Runs T4 to T8: Tile Clock Tree and Route
########################################

1  Result
=========

The tile was taken from its placed database through the clock tree,
timing and hold repair, global and detailed routing, fill and the GDS merge
with the flow of commit d6834f6. The final run (T8) meets setup at the slow
corner and hold at the fast corner on extracted wires. A partial sign-off of
the timing and layout groups on it reads SIGNOFF PARTIAL with every group
passed. Its figures are listed below.

=====================================  ===============================
Figure                                 Value (run T8)
=====================================  ===============================
Die                                    138.7 x 126.4 um
Placed cells                           58,928, of them 1,513 hold buffers
Utilization                            55.6% (limit 58%)
Setup slack, slow corner (sign-off)    +20.8 ps
Hold slack, fast corner (sign-off)     +5.2 ps
Clock latency, skew (sign-off)         220 ps, 30.0 ps
Port skew, clock slew (sign-off)       14.1 ps, 32.0 ps
Router violations                      0 (5,235 at the first iteration)
Slice registers within 1 um of slot    100.0% (largest 0.972 um)
=====================================  ===============================

The router and tree logs read::

    CTS-0901 Latency 224.1 - 250.3 ps, skew 26.2 ps
    GRT-9010 26 gcell edges exceed the adjusted capacity by 26 tracks;
             all have free tracks
    routing violations 0, wiring faults 0, antenna violations 0

2  Causes and fixes
===================

Run T4 sized the core at 58% as the plan asks, but placement repair, the
clock tree and hold buffers added about 7% of cell area and the tile ended
at 62%. The floorplan now sizes the core at 52% so that the routed tile
stays under the 58% limit (T5, 55.4%).

In T5 the repairs after the clock tree moved 5.6% of the slice registers
more than 1 um from their slots, and the slice check read 94.4%. From T6 on,
the slice registers are locked during the repairs after the tree and set
back to placed afterwards, and the check reads 100%.

The functional constraints hold scan_en at 0, so repair left it unbuffered
with 11,719 loads, about 900 ps late in shift. The repair stages now free
scan_en, which also gives the scan paths from QN to SI their hold repair.

In T7 hold padding at every stage stacked up to 2,760 buffers and 60,288
cells, over the 60,000 ceiling. In T8 the hold margin is repaired once, on
the routed tile, with 1,513 buffers.

3  Not checked
==============

Power and IR drop, DRC and LVS, the function and logic groups, flat timing
with the top and the insertion script were not run on this tile yet.
