.. ===========================================================================
.. spare_cells.rst : spare cell islands in the tile and the top
.. ===========================================================================

################################################
Runs T19, T20, P24 and P25: Spare Cells
################################################

1  Runs
=======

Release 1.1 holds no spare cells, so a fix after tape-out would need new
base layers. The spare set of the Specification, section 11, was added to
both levels after global placement, with the RTL, outlines, floorplans,
constraints and limits of release 1.1. Every run was built from the RTL in
an empty build folder at 4 threads, while the release run went on beside
it. Release 1.1 (runs T16 and P21) was built at 6 threads, so the runs
differ from it by the thread count as well as by the spares.

T19 placed 36 tile islands on a square grid of six by five and at three
centres each of the sequencer's and the covariance engine's registers. It
routed clean, met setup, kept every spare tied and unloaded and reached
every logic cell within 20.9 um, centre to centre, and 29 um along the
wires. T20 puts the grid islands on five lines, every other one shifted by
half a step, which covers the core with a shorter largest distance for the
same count, and places four islands at each of the two units. It holds 525
spares in 35 islands, 1.8 um2 less than T19, and reaches every logic cell
within 19.6 um centre to centre and 27.3 um along the wires.

The islands inside the slice array found their sites in the two-row gaps of
the lane columns and in the partial columns that the slice placement leaves
free, at most 6.3 um from their anchors::

    island 16: grid at (7.8, 86.1), 2 rows of 3.40 um at (10.64, 86.94), 5.6 um off
    island 24: grid at (68.1, 110.4), 4 rows of 1.73 um at (73.49, 109.89), 6.3 um off
    island 32: cluster:u_cov.* at (127.2, 89.6), 4 rows of 1.73 um at (126.58, 89.10), 0.3 um off

P24 placed one island at the centre of each top unit's registers. The
register block and the parser have registers both in the head column and
in the spine, so their centres fell in the spine and left the head
column's cells up to 142 um from a spare. P24 was stopped at routing. P25
places the unit islands at cluster centres of the unit's registers, two for
the parser and two for the register block, which brings one island to the
south-west corner and the farthest cell to 74 um. The top holds 230 spares
in 23 islands.

2  Figures
==========

The table sets the figures of T20 and P25 beside those of release 1.1.
Slacks are those of the sign-off's slack check (``--only
parasitics,slack,electrical,clocks``), cells and areas are counted from the
final DEF without fill and taps, and the rest come from the project's own
checks on the sign-off's exported views.

===========================================  ======================  ======================
Figure                                       Release 1.1 (T16, P21)  Spares (T20, P25)
===========================================  ======================  ======================
Placed cells, tile                           57,859                  59,395
Spare and tie cells, tile                    none                    525 and 70
Cell area, tile, um2                         9,262.9                 9,364.5
Spare and tie area, tile, um2                none                    64.3 (budget 70)
Hold buffers, tile                           1,065                   1,189
Setup repair cells, tile                     2,934                   3,796
Tile utilization                             57.2%                   57.9% (limit 58%)
SLVT share, tile                             22.4%                   24.9%
Sign-off setup, tile, SS, ps                 +22.5                   +20.4
Sign-off hold, tile, FF, ps                  +7.1                    +7.1 (target +6)
Slice check                                  100.0%                  100.0%
Farthest logic cell from a spare, tile       none                    19.6 um (limit 25)
Placed cells, top                            20,449                  17,892
Spare and tie cells, top                     none                    230 and 46
Cell area, top, um2                          2,772.5                 2,760.4
Sign-off setup, top, SS, ps                  +33.5                   +31.4
Sign-off hold, top, FF, ps                   +6.1                    +5.9 (target +5)
Farthest logic cell from a spare, top        none                    74.2 um
Static IR drop, tile VDD / VSS               0.76% / 0.50%           0.77% / 0.49% (limit 1%)
Power at TT, tile, mW                        20.97                   21.10
DRC, LVS, tile                               0, passes               0, passes
DRC, LVS, top                                0, passes               0, passes
Static IR drop, top VDD / VSS (estimate)     1.62% / 1.57%           1.62% / 1.57% (limit 2%)
Flat setup, ``func`` SS, ps                  +21.5                   +20.9
Flat hold, ``func`` and ``shift``, FF, ps    +4.8                    +3.6 (target +3)
Flat hold, ``func`` and ``shift``, SS, ps    +11.7                   +13.1
Capture, setup SS / hold FF, ps              +789.2 / +4.8           +700.3 / +3.6
Insertion, core / divided, SS, ps            573.5 / 578.3           568.1 / 561.9
Skew, ``func`` / ``shift`` / in a tile, ps   80.7 / 75.9 / 32.2      61.8 / 61.8 / 31.5
Clock-path slew, SS / FF, ps                 83.1 / 63.1             85.8 / 67.5 (target 90 at SS)
SLVT share, top                              19.2%                   18.0%
Scan shift, four-state reset                 0 mismatches, 0         0 mismatches, 0
                                             unknown samples         unknown samples
Channels                                     11.988 um               11.988 um
Hand-off constraints, worst port difference  0.001 ps                0.0005 ps
===========================================  ======================  ======================

Each tile island holds one SDFHx1, two NAND2x1, two NOR2x1, one each of
AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x2, INVx1, INVx2 and BUFx4, two
BUFx2 and its two ties. The check counts them by function::

    525 spares in 35 islands, 70 ties, 0 taken by a change, 58215 logic cells
    spares by function: AOI21 35, AOI22 35, BUF 105, INV 70, NAND2 70, NOR2 70, OAI21 35, OAI22 35, SDFH 35, XOR2 35
    tile_spare_inputs_untied 0 limit 0 PASS
    tile_spare_outputs_loaded 0 limit 0 PASS
    tile_spare_area_um2 64.3 limit 70.0 PASS
    tile_spare_distance_sdfh_um 19.6 limit 25.0 PASS

The tile's setup repair took 862 cells more than release 1.1 and its SLVT
share rose by 2.5 points, while the top took 3,272 fewer repair cells. Both
levels were placed at another thread count than the release, and no run
without spares at 4 threads was made, so the part of either change that
the spares cause is not known. The islands displace the logic around them
at legalization, which the repair then answers.

3  Sign-off treatment
=====================

The sign-off's structure check passed the tile with its spares and no new
``[[allow]]`` entry::

    PASS  structure    7 of 7 items passed, 49 s
          note: unread inputs that are listed: 1

It found 0 unlisted constant outputs, unread inputs and undriven nets, the
same as release 1.1: every spare input is driven by a tie, and an output
that drives nothing is no finding. The CI equivalence run (``make
tile-equiv-placed``) proved the placed tile, spares included, equal to the
RTL. The sign-off's own equivalence and RTL checks passed on T20 with the
same 35,413 compare points as release 1.1, so no spare flop is a compare
point, since none feeds an output or a register::

    PASS  equiv        5 of 5 items passed, 422 s
    PASS  rtl          6 of 6 items passed, 835 s
          note: not a full proof: 1028 of 35413 compare points rest on 20000 random cycles

Release 1.1 had 1,027 of 35,413 points on random cycles. The timer, too,
gives the tile 47,522 timed endpoints and the top 22,238, as in release
1.1, because a spare flop's inputs are constant. The CI's early sign-off
runs (``make tile-early``, ``make top-early``) pass on the placed layouts
with their spares. The tile's other
sign-off checks (size, placement, grid, routing, DRC, LVS, crossings,
corners, parasitics, power, IR, sdc, constrained, exceptions) passed on
T20 in a second partial run, 16 of 16. Neither level needed a change of its
sign-off configuration.

The floorplan checks of both levels, the scan shift check and the tile's
placed utilization had counted every SDFH flop as a chain flop and every
placed cell against the core's sizing. They now take the spares by their
names: the spare flops as off the chains, and the tile's placed
utilization without the islands, whose area is printed beside it.

The top's structure, equivalence and RTL checks passed on P25 in the same
way, with the tile taken as its views, and so did its placement, macros,
grid, routing, LVS, crossings, corners, parasitics, power, IR, sdc,
constrained and exceptions checks. Its static drop is 1.62% on VDD and
1.57% on VSS, as in release 1.1 (an estimate, since the SRAMs' power
rests on their typical views).

The top's DRC passed with 0 violations, so both levels are clean at DRC
and LVS::

    PASS  drc          3 of 3 items passed, 6276 s
          note: the deck ran on 397 of the die's 1984 windows; --seed draws others

That run also judged the goals and failed on two of them, the bench's
rate and latency, because the bench was not in the run and its figures
were missing. The outline goal passed. The block's power at TT is 258.9 mW
(estimate), against 257.5 mW for release 1.1.

4  Head at 6 threads
====================

The merged head, with the flow hooks of ``flow_hooks.rst``, was built from
the RTL in an empty build folder at 6 threads, the thread count of the
releases (runs T21 and P26), and judged by the sign-off's checks
``parasitics``, ``slack``, ``electrical`` and ``clocks`` alone. All four
passed at both levels. Its worst slacks in ps are given below.

===================  ==============  ==============
Slack, ps            T21 (tile)      P26 (top)
===================  ==============  ==============
Setup, func SS       +20.4           +31.4
Hold, func FF        +7.1            +5.9
Hold, func SS        +9.6            +14.4
Setup, shift SS      +5,664.8        +700.4
===================  ==============  ==============

The figures are those of T20 and P25. The flow's final reports read +20.9
and +7.1 ps in the tile and +30.5 and +6.1 ps at the top. No other check
was run on T21 and P26.

5  Top reach islands (run P27)
==============================

The top's check now holds every logic cell within 40 um of a spare NAND2,
NOR2, inverter and flop (specification section 11.4). On P26 it failed, with
cells up to 74.2 um from an inverter in the head column and 52 to 60 um in
the spine near the parser, the collector and the repacker. Reach islands
were added at placement, where the check found cells beyond 36 um, farthest
first. The first try stopped with ``island 23 (reach) finds no site within
20.0 um of (172.8, 5.3)``, because five globally placed cells stood between
row segments under a tile, where legalization would move them. Cells off
the rows are now moved to the nearest row before the distances are taken,
and an island that finds no site leaves its cells to the check.

The second try (P27, ``make top-place`` and ``make top-check`` at 6
threads) placed ten reach islands, four of them in the head column, and
the tile's scan stitching stage gave a database bit for bit equal to T21's.
The reach island in the register block's part of the head column takes
``ctrl_clk`` from the registers around it, the others ``clk``::

    island 23: reach at (23.9, 76.6), 4 rows of 1.35 um at (21.92, 76.14), 1.4 um off, clock ctrl_clk_o
    island 24: reach at (467.7, 183.9), 1 rows of 4.81 um at (465.32, 183.87), 0.1 um off, clock clk
    ...
    island 32: reach at (502.2, 158.8), 1 rows of 4.81 um at (499.77, 158.76), 0.1 um off, clock clk
    every cell within 32.6 um of a spare of each judged kind

The check on the placed DEF gave the largest distances below, in um, by
unit and function.

=====================  =====  =====  =====  =====  =====
Unit                   NAND2  NOR2   INV    SDFH   P26
=====================  =====  =====  =====  =====  =====
u_control_reset        21.8   21.9   22.2   20.7   61.3
u_core_bridge          31.0   31.2   31.4   31.9   56.4
u_ctrl_rst_sync        29.2   28.8   28.6   31.8   56.3
u_output_repacker      30.6   30.6   29.9   31.5   52.3
u_register_block       32.2   32.1   32.1   31.9   73.0
u_result_collector     31.3   31.6   31.1   31.4   52.4
u_spine_feeder         31.8   31.5   31.6   31.8   52.2
u_stream_parser        35.3   35.9   35.7   36.1   60.6
u_track_counters       26.2   26.2   26.5   26.0   47.3
u_track_dispatcher     28.6   28.4   27.9   29.8   47.5
cells of no unit       32.0   32.3   31.7   31.7   74.2
=====================  =====  =====  =====  =====  =====

The last column is the largest of the four on P26's final layout. The
check's lines on P27 were::

    330 spares in 33 islands, 66 ties, 0 taken by a change, 16305 logic cells, 16701 placed cells
    top_spare_share_pct 1.98 limit 2.00 PASS
    top_spare_distance_inv_um 35.7 limit 40.0 PASS
    top_spare_distance_sdfh_um 36.1 limit 40.0 PASS

The placed top met setup after its repair, as P26 did (``wns max 0.0``,
worst slack 25.5 ps on the flow's placed report), and the floorplan check
passed with 33 spare flops off the chains. The share of 1.98% is that of
the placed top, before the clock tree and hold buffers add cells. The
routed figures come from the release candidate.

6  The divided tree of the first candidate (runs T22 and P28)
=============================================================

The first release 1.2 candidate, ``make signoff SIGNOFF_RECORD=1`` from an
empty build in a fresh clone of f66305d, gave SIGNOFF PASS on both levels
and passed 13 of 13 own checks in 113 minutes. Its tile is T21's, bit for
bit. Its top met setup at +44.0 ps and hold at +6.1 ps, but the flat skew
across the levels rose to 98.3 ps (limit 100 ps), from 61.8 ps in P25, and
the divided insertion to 602.0 ps, from 561.9 ps::

    func_SS: earliest u_mtab_3.u_ram/clk at 503.7 ps, latest u_register_block.ar_word_q[2]$_DFFE_PP_/CLK at 602.0 ps
    clock_skew_func_SS_ps 98.3 limit 100.0 PASS

Every control register was late, by 30 ps on the mean (598.4 ps against
568.3 ps in release 1.1), with a spread of only 9 ps. The tree builder's
report gave the cause: the divided tree had one level more than in P26,
with the same settings and one sink more, the flop of reach island 23 in
the head column::

    P26  Sinks 574  Path depth 6 - 6  Latency 193.0 - 195.8 ps
    P28  Sinks 575  Path depth 7 - 7  Latency 230.5 - 235.7 ps
    P28  ctrl_clk: 0 delay buffers, mean arrival 576.0 to 576.0 ps, target 539.8 ps

The clock repair pads a tree that lands early, but cannot take back a tree
that lands late. The spare flops of ``ctrl_clk`` are therefore left out of
the divided tree's sinks and joined to the leaf net of the nearest control
register once the tree is built (``flow/top/clock_tree.tcl``,
Specification section 11.2). The top flow at 6 threads then gave::

    Sinks 572  Latency 190.3 - 193.6 ps
    spare_19_flop_0 joins clknet_leaf_12_clk_divided_root_net beside u_register_block.read_tile_q\[1\]$_DFFE_PP_, 1.6 um
    spare_20_flop_0 joins clknet_leaf_0_clk_divided_root_net beside u_register_block.aw_word_q\[8\]$_DFFE_PP_, 1.9 um
    spare_23_flop_0 joins clknet_leaf_1_clk_divided_root_net beside u_register_block.aw_word_q\[7\]$_DFFE_PP_, 62.1 um
    ctrl_clk: 0 delay buffers, mean arrival 533.0 to 533.0 ps, target 539.8 ps
    routed timing func slow: worst setup +35.8 ps, worst hold +13.8 ps
    routed timing func fast: worst setup +205.9 ps, worst hold +6.1 ps

The flop of island 23 lies 62.1 um from the nearest control register, so
its clock comes over a stub of that length, and a change that takes it
must be timed with that arrival, which the ECO stage's timing stop does.
This top (run P31) then failed the sign-off's electrical check on one
repeater of the ``test_mode`` wire (324.5 ps against 320 ps,
``candidates_1_2.rst`` section 3), and the placed repair of that wire now
keeps 10% of the slew limit in hand.

That repair resized 18 cells and moved the placement enough that the
divided tree came out at depth 7 again, with 572 sinks and no spare flop
among them (run P30, the third candidate)::

    P30  Sinks 572  Path depth 7 - 7  Latency 208.0 - 210.4 ps
    P30  ctrl_clk: 0 delay buffers, mean arrival 551.1 to 551.1 ps, target 539.8 ps

The depth of the divided tree thus turns on small moves of the placement,
not on the spare flops alone. A last trial (run P32) gave the far spare
flop a buffer of its own on the parent net of the nearest leaf, in place
of the 62.1 um stub. Its sign-off slack check read setup +61.3 ps and hold
+6.0 ps, but the flop's clock still arrived last (588.6 ps), the flat skew
stayed at 85.4 ps and the flat hold at FF fell to +2.9 ps, so the change
was not kept. The figures of the three tops are set beside P25's below,
from the sign-off's slack and clock checks and the project's flat checks.

========================================  ========  ========  ========  ========
Figure                                    P25       P28       P30       P32
========================================  ========  ========  ========  ========
Sign-off setup, top, SS, ps               +31.4     +44.0     +27.1     +61.3
Sign-off hold, top, FF, ps                +5.9      +6.1      +6.1      +6.0
Flat hold, ``func`` FF, ps                +3.6      +3.5      +3.2      +2.9
Insertion, divided, ``func`` SS, ps       561.9     602.0     589.2     588.6
Skew across levels, ``func`` SS, ps       61.8      98.3      85.0      85.4
Divided tree depth, latency, ps           6, 193    7, 231    7, 208    7, 208
========================================  ========  ========  ========  ========

Every figure is within the specification's limits (100 ps of skew, 714 ps
of divided insertion, hold met), but the divided insertion, the skew and
the flat hold are worse than those of the spare-cell runs, to which the
release plan holds the top. The divided tree's depth must be held by the
flow, not left to the placement, before a candidate can be the release
candidate.

7  Not run
==========

No whole sign-off run was made on either level, so lock, design, levels,
goals of the tile and record were not judged, and the bench, coverage,
mutant and gate-level runs were not repeated. The RTL is unchanged, and the
spares add no path to an output or a register, but the gate-level runs on
the final netlists, whose spare flops start from random values, are still
to be seen. The record ``runs/signoff.csv`` was not renewed: the tile's
setup slack is 9.7% below the recorded one, so the next release run must
write it again. No run without spares was made at 4 threads, so the part
of the tile's extra setup repair that the spares cause is not known. On
T20 and P25 the top had no limit on the distance to a spare, and its
farthest cells, in the head column between the south-west corner and the
spine, lay 74 um from one; section 5 adds the reach islands.
