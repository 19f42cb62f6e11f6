.. ===========================================================================
.. signoff_from_empty.rst : make signoff from an empty build folder
.. ===========================================================================

###################################################
Runs T11, P14 and P16: Sign-off from an Empty Build
###################################################

1  Runs
=======

Each run below was made in a fresh clone of the repository with an empty
``build/`` folder, by ``make signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=1``
followed by ``make handoff``. make rebuilt both levels from the RTL to GDS
and their views at 6 threads, ran ``signoff run`` whole on the tile and then
on the top, and ran ``make checks`` on the exports of both runs.

=======  ==========  ==========================================  ==============================
Run      Commit      Result                                      Time
=======  ==========  ==========================================  ==============================
T11      f78f535     tile: SIGNOFF PASS                          109 min for make signoff,
P14      f78f535     top: SIGNOFF FAIL (slack, electrical),      2 min for make handoff
                     every own check passes
T11      5e2bcbc     tile rebuilt bit for bit, SIGNOFF PASS      110 min for make signoff,
P16      5e2bcbc     top: SIGNOFF PASS, every own check passes   2 min for make handoff
=======  ==========  ==========================================  ==============================

The tile's flow was unchanged between the two commits, and the second run
wrote a final DEF and netlist with the same SHA-256 sums as the first, so
its tile is T11 again.

2  Failures of P14
==================

The top failed two checks. The first is the slew of the ``test_mode``
net, which reached the tiles without a single repeater::

    FAIL  electrical   7 of 13 items passed, 252 s
          fail slew/func/SS: 12 pins over; worst u_tile_3/test_mode 3.306 ns (at most 0.32)

    u_tile_3/test_mode                      0.320000    3.306169   -2.986169 (VIOLATED)
    u_clock_divider.u_select/A2             0.320000    2.171782   -1.851782 (VIOLATED)
    u_tile_0/test_mode                      0.320000    1.589014   -1.269014 (VIOLATED)

``test_mode`` is held by case analysis in both modes. The timer gives a
constant net no slew, so ``repair_design -case_ports`` in the scan stitch
stage saw nothing to repair, and the port buffer drove the wire across the
spine to the eight tiles and the divider's select cell alone. Earlier tops
(P9 to P13) had repeaters on this net from later repairs of load, which the
wire of P14 did not call for.

The second is hold at the fast corner on eight stream data inputs::

    FAIL  slack        34 of 36 items passed, 255 s
          fail hold/func/FF: -0.001662 ns (at least 0), s_axis_tdata[104] to
               u_stream_parser.in_data_q[104]$_DFF_P_/D; 8 of 10909 endpoints miss
          fail hold/shift/FF: -0.003405 ns (at least 0); 29 of 10909 endpoints miss

The input budget is placed at the mean clock arrival, which the sign-off
takes from a register of the output repacker (317.2 ps at FF), while the
input data registers are clocked at 355.8 ps. The flow had left these paths
at its margin of 5 ps, and the sign-off reads them up to 5 ps worse.

Every own check passed on P14, as did the tile's whole run and the hand-off
comparison of the written constraints (12 files, worst difference 0.001 ps,
and the changed budget failing as it must).

3  Fix
======

Commit 5e2bcbc frees ``test_mode`` for one more ``repair_design`` in the
scan stitch stage (``flow/top/scan_stitch.tcl``), which gives its wire
repeaters, and raises the top's routed hold margin from 5 to 10 ps
(``hold_margin`` in ``flow/top/settings.tcl``). Before the second run was
started, the fixed top was built on the tile of T11 in the main checkout
and judged with ``signoff run signoff/esker_trf.toml --only
parasitics,slack,electrical -j 6`` and the flat checks. That layout is the
one that the second run rebuilt (same final DEF).

===========================================  ============  ============
Figure                                       P14           P16
===========================================  ============  ============
Sign-off setup, func SS                      +49.1 ps      +26.0 ps
Sign-off hold, func FF                       -1.7 ps       +10.8 ps
Sign-off hold, shift FF                      -3.4 ps       +10.8 ps
Worst slew at a ``test_mode`` pin, SS        3,306 ps      met (1)
Electrical check                             fail          pass
Flat setup, func SS                          +21.4 ps      +8.4 ps
Flat hold, FF                                +2.6 ps       +5.8 ps
Insertion, core and divided, SS              575.9, 586.7  571.8, 587.9
Skew across the levels, func SS              84.6 ps       87.4 ps
Clock slew, SS                               87.6 ps       95.6 ps
Hold buffers at the top                      1,454         6,838
Top cells without fill                       17,958        24,444
===========================================  ============  ============

(1) No pin of P16 is over its slew limit; the smallest slack of any pin is
139 ps, at ``u_tile_1/cfg_init_cov[43]``.

The margin of 10 ps costs 5,400 hold buffers, because the routed repair
pads every end under the margin, and it takes 18 ps of the flat setup
slack. Runs P13 and P15 (``top_hold_repair.rst``, ``hold_margins.rst``)
showed that the repair with ``-hold_missed_only`` needs about 1,700 hold
buffers for the same margin. That change was not taken into this run,
because P15 also showed the divided tree's root left behind its divider
when the tile's insertion moved, and it has had no whole run.

4  Second run
=============

The second run, on commit 5e2bcbc, gave SIGNOFF PASS at both levels, and
every own check passed. Its last lines read::

    SIGNOFF PASS refit_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS esker_trf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make handoff`` then wrote the 39 views of the hand-off with its manifest in
3 minutes. All 12 constraint files that the timer wrote (two levels, two
modes, three corners) gave every port the slack of the project's own
constraints within 0.001 ps, and the file with one budget moved by 2 ps
failed its comparison, as it must.

The figures of both levels are listed below. Slacks, drop, power and DRC
are the sign-off's, the rest the own checks' (``build/checks/figures.tsv``).

===========================================  =================  =========================
Figure                                       T11                P16
===========================================  =================  =========================
Sign-off setup, func SS                      +22.5 ps           +26.0 ps
Sign-off hold, FF                            +3.5 ps            +10.8 ps
Static drop VDD, VSS                         0.76%, 0.50%       1.62%, 1.57% (estimate)
Power, workload at TT                        21.0 mW            258.2 mW (estimate)
DRC violations, LVS                          0, pass            0, pass
Cells synthesized, placed                    52,790, 58,361     9,571, 24,420
Flat setup, func SS                                             +8.4 ps
Flat hold, FF and SS                                            +5.8 ps, +11.8 ps
Insertion, core and divided, SS                                 571.8 ps, 587.9 ps
Skew across levels, in a tile                                   87.4 ps, 32.3 ps
Clock slew, SS and FF                                           95.6 ps, 87.9 ps
Utilization, slice within 1 um               57.5%, 100.0%
SLVT share                                   22.2%              12.6%
Channels between tiles                                          11.988 um
Scan chains, mismatches                      4, 0               36, 0
Four-state reset, unknown samples                               0
===========================================  =================  =========================


5  Not checked
==============

``signoff run --release`` was not run on either level, so release 1.0 is
not made. The layout pictures were drawn from the top of P16 in the main
checkout, which has the same final DEF.

The tile's own hold at the fast corner is +3.5 ps in T11, less than the 4
to 6 ps by which flat timing can read hold inside a tile worse than the
tile alone. Flat hold was met (+2.6 ps on P14, +5.8 ps on P16). The clock
slew of P16 comes within 4.4 ps of its limit, at a leaf buffer of a
register group's tree.
