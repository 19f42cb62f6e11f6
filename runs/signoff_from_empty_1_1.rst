.. ===========================================================================
.. signoff_from_empty_1_1.rst : candidate of release 1.1 from an empty build
.. ===========================================================================

########################################################
Runs T16 and P21: Release 1.1 Candidate from Empty Build
########################################################

1  Run
======

Commit 325f041 carries the hold stages of ``hold_correlation.rst`` and the
divided clock's root of ``clock_tree.rst``. Its RTL, constraints, limits and
outline are those of release 1.0. In a fresh clone of that commit with an
empty ``build/`` folder under ``/var/cache``, ``make signoff SIGNOFF_JOBS=8
SIGNOFF_RECORD=1`` started at 05:44 UTC on 25 December and ended with exit
0 after 128 minutes. It built both levels from the RTL to GDS and their
views at 6 threads, ran ``signoff run`` whole on the tile and then on the
top at 8 cores, and ran ``make checks``. The last lines read::

    SIGNOFF PASS refit_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS esker_trf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    12 of 12 checks passed
    signoff: every level says SIGNOFF PASS and every own check passes

The run rewrote the record ``runs/signoff.csv`` with the figures below. The
final DEF files of both levels have the same SHA-256 sums as those of runs
T15 and P20, so T16 and P21 are those layouts, built again from nothing.

2  Figures
==========

The table gives the figures of the run that the targets of release 1.1 name.
Slacks, drop, power, DRC and LVS are the sign-off's, the rest the project's
own checks.

===========================================  ================================  ========
Figure                                       Measured                          Target
===========================================  ================================  ========
Sign-off setup, tile and top, SS             +22.5 ps, +33.5 ps                met
Sign-off hold, tile, FF                      +7.1 ps                           +6 ps
Sign-off hold, top, FF                       +6.1 ps                           +5 ps
Flat setup, ``func`` SS                      +21.5 ps                          met
Flat hold, ``func`` and ``shift``, FF / SS   +4.8 ps / +11.7 ps                +3 ps
Capture, setup SS / hold FF                  +789.2 ps / +4.8 ps               met
Hold buffers, tile / top                     1,065 / 1,303                     1,490 / 2,000
Insertion, core / divided, SS                573.5 ps / 578.3 ps               595 / 714 ps
Skew, ``func`` / ``shift`` / in a tile       80.7 ps / 75.9 ps / 32.2 ps       100 / 80 ps
Clock-path slew, SS / FF, both modes         83.1 ps / 63.1 ps                 90 ps at SS
Tile utilization                             57.2%                             58%
SLVT share, tile / top                       22.4% / 19.2%                     32%
Static IR drop, tile VDD / VSS               0.76% / 0.50%                     1%
Static IR drop, top VDD / VSS                1.62% / 1.57% (estimate)          2%
DRC, LVS                                     0 violations, LVS passes          as a stock block
Scan shift, four-state reset                 0 mismatches, 0 unknown samples   none
Channels, slice placement                    11.988 um, 100.0% within 1 um     12 um, 98%
===========================================  ================================  ========

The table of ``release_1_1_recovery.rst``, written by
``doc/recovery_figures.py`` from the build folders of the release run of
release 1.0 and of this run, sets every figure beside release 1.0. Hold
buffers fell from 1,567 to 1,065 in the tile and from 6,838 to 1,303 at the
top, 19,374 to 9,823 flat, and the top's cells without fill from 24,444 to
20,473. Power at TT hardly moved (tile 21.02 to 20.97 mW, block 258.2 to
257.5 mW), because hold buffers are small cells on short nets, so the
recovery is in area and cells rather than power. The top's setup repair
cells rose from 4,385 to 7,062 and its SLVT share from 12.6% to 19.2%,
while its cell area fell from 3,137.8 to 2,772.5 um2.

3  Not Checked
==============

The release run of the candidate (a fresh clone with ``make signoff``,
``make handoff`` and both ``--release`` runs) was not made in this run.
``make handoff`` was not run. DRC ran on the sign-off's drawn sample of
windows (37 of 182 in the tile, 397 of 1,984 at the top), as in release
1.0. The layout pictures were not redrawn.
