.. ===========================================================================
.. dispatch_by_cycle.rst : full rate after a gap, and the scan enable's timing
.. ===========================================================================

##################################################################
Runs T26 to T27 and P44 to P46: Dispatch by Cycle and Scan Enable
##################################################################

1  Cause
========

The testbench's ``dispatch`` run ends with 620 tracks at full rate: 19 back
to back, 7 idle cycles, then back to back. On the RTL of release 1.1 and of
the release 1.2 candidate (commit 6796117, rotation by track) it failed::

    rate after a gap: s_axis_tready dropped 75 times in the last 300 tracks of a full-rate burst
    BENCH FAIL: cycle 5264: s_axis_tready dropped during the sustained workload

The cycle model of the rotation (``model/schedule.py``) gives the same
pattern without the RTL: 220 stall cycles in the last 1,000 tracks of
2,000 after that opening (2.219 cycles per track). A stall moves the input
grid by one cycle, while the tracks already in the loops stay on the old
grid. A tile later finds both of its candidate phases held, by one of those
tracks and by the track of seven turns before, and stalls again, which
keeps the offset alive. The readiness argument of the specification held
only on the aligned grid from an empty block, and the rate was measured
only from empty.

2  Fix
======

At two passes per update or fewer a last beat is accepted only in an even
cycle of a 16-cycle frame counted from core reset, and cycle 2k belongs to
tile k; first beats take the odd cycles (Specification, sections 2.3 and
2.4). Each tile then meets its loop on a fixed grid of seven pairs of
phases, each pair returns every 112 cycles, and a track holds its slot for
196, so the pair holds at most one earlier track and the tile is ready at
each of its cycles whatever the history. The rotation stays at three
passes. The dispatcher lost its spacing counters and rotation at the
planned sizing and gained a 4-bit frame counter (commit a164b37), and an
assertion checks that the owner of every even cycle is ready.

======================================================  ==================  ==================
Figure                                                  Rotation            By cycle
======================================================  ==================  ==================
``dispatch`` run, drops in the last 300 tracks          75 (fails)          0
Model, worst opening, stalls in the last 300 tracks     68 (29 tracks,      0
                                                        6 idle)
Model, 1,282 openings at N = 5 to 9 with a stall        yes                 none
Model, longest wait of a beat, 148 sources on their     0 cycles            1 cycle
own clock
``workload`` run, cycles per track, latency             2.0, 207            2.0, 207
Mutants of the top, general and control draws caught    30, 18              30, 18
======================================================  ==================  ==================

The bench figures are from the sign-off command's design and bench checks
(15 runs) on each RTL, the model's from ``make model-test``. The one-cycle
wait is the price of the fixed grid: a beat offered in the other phase waits
one cycle, and the next beat finds its own phase, so a source that holds
one beat keeps its own rate (design review, row H2).

3  Scan enable
==============

``scan_en`` was held by case analysis in every signed-off and own timing
session. The new own check ``check-scan-enable`` times it from its port at
SS and at FF, from the shift constraints (10 ns test clock, input delay of
4.0 ns max and 0 min at the port budget) with its case value taken off, on
the paths from the port alone. On the flow's own extraction of the first
layout of the new RTL it read 97,437 endpoints, setup +4072.6 ps at SS and
+4978.0 ps at FF, and hold +56.4 ps at SS and +39.4 ps at FF. With the
input delay moved to 9.5 ns it failed as it must (setup -1427.4 ps at SS).
The latest paths end at the SE pins of tile 1's clock gates.

4  Layout and sign-off
======================

Every run below was made in a fresh clone of its commit beside the
checkout, with ``make signoff`` at 8 sign-off jobs and the flow at 6
threads.

======  ==========  ==========================================================================
Run     Commit      Result
======  ==========  ==========================================================================
T26,    ba77581     Release run of the release 1.2 candidate from an empty build. Both
P44                 layouts came out equal to T25 and P43 bit for bit (tile DEF
                    ``1065786f...``, top DEF ``4985ed0c...``, top netlist ``b185802b...``).
                    The tile's ``--release`` sign-off failed ``lock`` (``1 of 13 locked files
                    are missing or changed: tb/esker_trf_tb.sv``), and the run was stopped.
T27     a164b37     Tile sign-off on T25's tile, bit for bit: SIGNOFF PASS, 27 passed.
P45     a164b37     Top of the new dispatcher, built on T27's tile. The sign-off failed
                    ``electrical``: ``load_slew16178/A``, a ``test_mode`` repeater input
                    148 um from its BUFx3 driver, read 336.7 ps against 320 ps at SS in both
                    modes. Every other item that ran passed, ``slack`` among them, and the
                    run was stopped.
P46     0925a83     P45 from its ECO stage on, with the ``test_mode`` repeaters repaired on
                    their routed wires: two repeaters added, no pin over a limit. SIGNOFF
                    PASS, 29 passed, and 14 of 14 own checks (``make signoff
                    SIGNOFF_RECORD=1``, record commit dfe1a0d).
======  ==========  ==========================================================================

The figures of the new candidate beside those of the release 1.2
candidate of the rotation are given below, from the sign-off reports and
``make checks``.

==============================================  ==============  ==============
Figure                                          T25, P43        T27, P46
==============================================  ==============  ==============
Synthesized cells, top                          9,571           9,052
Placed cells, top                               18,204          17,942
Cell area, top, um2                             2,702.2         2,666.7
Sign-off setup, tile / top, SS, ps              +20.4 / +55.4   +20.4 / +65.1
Sign-off hold, tile / top, FF, ps               +7.1 / +6.1     +7.1 / +5.9
Flat setup, ``func`` SS, ps                     +20.9           +20.9
Flat hold, ``func`` / ``shift`` FF, ps          +3.2 / +3.2     +3.1 / +3.1
Insertion, core, ``func`` SS, ps                569.5           557.3
Insertion, divided, logic registers, SS, ps     559.3           576.6
Skew across levels, logic registers, SS, ps     61.5            78.8
Clock-path slew, SS / FF, ps                    85.8 / 67.5     85.8 / 67.5
Power at TT, block, mW (estimate)               258.7           258.5
Static IR drop, top, %                          1.62            1.62
``scan_en`` setup / hold, SS, ps                not timed       +4072.6 / +56.4
``scan_en`` setup / hold, FF, ps                not timed       +4978.0 / +39.4
==============================================  ==============  ==============

The dispatcher's spacing counters and rotation gave way to a 4-bit frame
counter, 519 fewer synthesized cells. The divided tree of P46 came out of
the tree builder 66.0 ps ahead of its target of 537.7 ps and was padded to
it within the 14 ps tolerance; its logic registers' mean arrival ends later
than P43's, and the skew across levels follows it (78.8 ps against the
100 ps limit, 80.7 ps in release 1.1). The flat hold at FF, +3.1 ps against
the project's own +3 ps, is again the path from ``u_sequencer.bank_ce`` of a
tile into its stub bank.

5  Not checked
==============

- The rate of a source that cannot wait at all is not kept: a beat offered
  in the other phase waits one cycle (design review, row H2).
- P45's slack figures were read only as the sign-off's passed items; the
  run was stopped before its report was written.
