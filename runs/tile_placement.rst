.. ===========================================================================
.. tile_placement.rst : first placed timing of the refit tile
.. ===========================================================================

###################################
Run T3: Placed Timing of the Tile
###################################

1  Result
=========

The tile of run T2 was floorplanned at 58%, swapped to SDFH scan flops,
placed with its state and covariance registers in bit-sliced columns, and
stitched into four chains, with the flow of commit ee55836. Timing after
global placement at the slow corner, with ideal clocks, reads::

    wns max -33.5
    tns max -2338.8
    worst slack min 5.1

The goal of this stage was a WNS no worse than 5% of the period (-44 ps),
which is met. 231 endpoints fail. The figures of the run are listed below.

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
Die                                    131.274 x 119.880 um
Core                                   129.114 x 117.720 um
Utilization after placement            59.8%
SLVT share                             16.7%
Scan chains                            4 of 2,929 to 2,930 flops
Slice registers                        7,849 in 34 columns
Slice registers within 1 um of slot    99.9% after legalization
=====================================  ===============================

2  Paths
========

Every failing path is register to register inside one pipeline segment,
with 17 to 26 gates. Logic takes 694 to 772 ps and wire only 27 to 55 ps,
so placement does not close them. The worst are listed below.

=========  ===================  =============================================
Slack ps   Segment              Path
=========  ===================  =============================================
-33.5      8 to 9               gain product HP x r with rounding
-33.4      2 to 3               coefficient product on HP for S
-24.3      5 to 6               reciprocal m x y0
-24.0      0 to 1               coefficient x P from the slice column
-24.0      10 to 11             lane update q x R
-22.5      10 to 11             chi-square increment c x R
=========  ===================  =============================================

3  Follow-up
============

Medium-effort synthesis gave -51.8 ps on the same RTL and high effort -34.0
ps, so high effort is the flow's default. The remaining misses need the
rounding moved after each product or the product split, which is left to
timing repair after the clock tree and to the RTL if repair falls short.
The utilization of 59.8% after repair is over the 58% target, which the
utilization script reports.
