.. ===========================================================================
.. release_1_0.rst : the release run of release 1.0
.. ===========================================================================

###################################################
Runs T13 and P17: the Release Run of Release 1.0
###################################################

1  Run
======

The release run was made on commit 283627a, in a fresh clone of the
repository with ``build/`` linked to an empty folder under ``/var/cache``.
One background command ran the four steps below in order, each with its own
log, with the flow at 6 threads and the sign-off at 8 cores. Nothing was
taken from another build folder or clone.

======================================================  ===============  ========  ===========================================
Step                                                    Started (UTC)    Time      Result
======================================================  ===============  ========  ===========================================
``make signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=1``        21:10, Dec 24    128 min   exit 0: SIGNOFF PASS on both levels, 12 of
                                                                                   12 own checks passed
``make handoff``                                        23:19            3 min     exit 0: 39 views, 12 written files within
                                                                                   0.001 ps, the changed budget failing
``signoff run signoff/refit_tile.toml -j 8 --release``  23:22            36 min    exit 0: SIGNOFF PASS, 28 passed
``signoff run signoff/esker_trf.toml -j 8 --release``   23:59            65 min    exit 0: SIGNOFF PASS, 30 passed
======================================================  ===============  ========  ===========================================

The two ``--release`` steps were first started with ``--record`` as well.
The command refused that before any check ran (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your
own``, exit 2), and they were started again at once without it, in the same
clone and build folder. The record ``runs/signoff.csv``, written by ``make
signoff`` in that clone, was the same as the committed one, so the clone
stayed clean.

Between the steps the command copied the sign-off folders of ``make
signoff`` aside, because each ``--release`` run empties the folder of its
level first. The top's ``--release`` run read the tile's report of the
tile's ``--release`` run for its ``levels`` check.

2  Layouts
==========

``make signoff`` rebuilt both levels from the RTL. The routed tile (run
T13) and the routed top (run P17) came out the same, bit for bit, as those
of runs T11 and P16, made from an empty build on commit 5e2bcbc:

=================================  ==================================================================
File                               SHA-256, the same in T11 and T13, and in P16 and P17
=================================  ==================================================================
``refit_tile.final.def``           56505baf1a357a3a49a3135a5b10efeae54ccd64c69da8b3f773a17361eb4145
``refit_tile.final.v``             fd47c39ac0d828d3ebd367b95fc957f5aa8570f6d3aa17d898b3354fd14ea3c0
``esker_trf.final.def``            3d2f8f7035474e68301c2fe246c15c1c6962a4e16fdcef2fb005981616778325
``esker_trf.final.v``              45c43f0eb82ee48a1d18fbb4982b54afa9e50fe0b4a26e925b6b553473af5221
=================================  ==================================================================

The flow's stages of the tile took 5 minutes from the RTL to its GDS and
views, and those of the top 6 minutes to its GDS; most of ``make signoff``
was the two sign-off runs (40 and 69 minutes) and ``make checks`` (9).

3  Verdicts
===========

The last lines of the four sign-off runs read::

    make signoff, tile:    SIGNOFF PASS refit_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    make signoff, top:     SIGNOFF PASS esker_trf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    --release, tile:       SIGNOFF PASS refit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    --release, top:        SIGNOFF PASS esker_trf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``--release`` runs add the ``record`` check, which compared 16 figures
of the tile and 18 of the top with ``runs/signoff.csv`` and passed. The
top's ``levels`` check read ``build/signoff/refit_tile/report.json`` of the
tile's ``--release`` run, which said PASS. Every own check of ``make
checks`` passed, and ``make handoff`` ended with::

    failing as it must: changed_budget: 772 ports, 1540 slacks compared, worst difference 2.0000 ps (bank_addr[0] setup), 1 over 1 ps or unmatched FAIL

4  Figures
==========

The figures of both levels are listed below. Slacks, drop, power, DRC and
LVS are those of the ``--release`` runs, which gave the same figures as the
sign-off runs of ``make signoff``; the rest are the own checks'
(``build/checks/figures.tsv``). Every figure is the same as in runs T11 and
P16. The ``record`` check of each ``--release`` run compared its figures
with ``runs/signoff.csv`` and passed.

===========================================  =================  =========================
Figure                                       T13                P17
===========================================  =================  =========================
Sign-off setup, func SS                      +22.5 ps           +26.0 ps
Sign-off hold, FF                            +3.5 ps            +10.8 ps
Static drop VDD, VSS                         0.76%, 0.50%       1.62%, 1.57% (estimate)
Power, workload at TT                        21.0 mW            258.2 mW (estimate)
DRC violations, LVS                          0, pass            0, pass
Cells synthesized, placed                    52,790, 58,361     9,571, 24,420
Flat setup, func SS                                             +8.4 ps
Flat hold, FF and SS                                            +5.8 ps, +11.8 ps
Capture, setup SS and hold FF                                   +799.4 ps, +5.8 ps
Insertion, core and divided, SS                                 571.8 ps, 587.9 ps
Skew across levels, in a tile                                   87.4 ps, 32.3 ps
Clock slew, SS and FF                                           95.6 ps, 87.9 ps
Utilization, slice within 1 um               57.5%, 100.0%
SLVT share                                   22.2%              12.6%
Channels between tiles                                          11.988 um
Scan chains, mismatches                      4, 0               36, 0
Four-state reset, unknown samples                               0
Written constraint files, worst difference   0.001 ps           0.001 ps
===========================================  =================  =========================

The integration figures of the release run, read from its build folder by
``doc/integration_figures.py``, are in ``release_1_0_figures.rst``: pin
places, scan mouths and chains, clock insertion and arrivals, the arrivals
and credits of the written constraint files, each interface's port slack by
mode and corner, the supply straps, IR drop, power and the slice check.
``signoff.csv`` holds the figures that the top's ``--release`` run recorded.

5  Not checked
==============

The sign-off's DRC ran the flow's deck on the windows that it draws, 37 of
the tile's 182 and 397 of the top's 1,984, at the release as well; no other
draw (``--seed``) was run. LVS traces the metal and vias of the GDS to the
cells' pins without extracting devices, because the kit has no LVS deck,
and the kit has no antenna rules. The sign-off's RTL comparison of the tile
proves 10,692 of its 11,719 next states and leaves 1,027 compare points to
64 random runs of 20,000 cycles, which found no difference.

Power and the top's IR drop rest on typical-only SRAM views and are
estimates. The three SPEF files of each level are the same, because one set
of extraction rules serves every corner.

The layout pictures in ``doc/images`` were drawn from run P16, whose final
DEF is the same as P17's; they were not drawn again from the release
build. ``make ci`` was not run on the release clone; CI passed on commit
5e2bcbc, whose build inputs the release commit shares.
