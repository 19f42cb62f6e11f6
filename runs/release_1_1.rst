.. ===========================================================================
.. release_1_1.rst : the release run of release 1.1
.. ===========================================================================

###################################################
Runs T17 and P22: the Release Run of Release 1.1
###################################################

1  Run
======

The release run was made on commit 347d2aa, in a fresh clone of the
repository beside the project's checkout, with ``build/`` linked to an
empty folder under ``/var/cache``. One background command ran the four
steps below in order, each with its own log, with the flow at 6 threads and
the sign-off at 8 cores. Nothing was taken from another build folder or
clone, and no step was refused or started again.

======================================================  ==========  ==========  ========  ===========================================
Step                                                    Started     Ended       Time      Result
======================================================  ==========  ==========  ========  ===========================================
``make signoff SIGNOFF_JOBS=8``                         09:06:32    10:57:39    111 min   exit 0: SIGNOFF PASS on both levels, 12 of
                                                                                          12 own checks passed
``make handoff``                                        10:57:39    10:59:45    2 min     exit 0: 39 views, 12 written constraint
                                                                                          files within 0.001 ps, the changed budget
                                                                                          failing as it must
``signoff run signoff/refit_tile.toml -j 8 --release``  10:59:55    11:45:20    45 min    exit 0: SIGNOFF PASS, 28 passed
``signoff run signoff/esker_trf.toml -j 8 --release``   11:45:23    12:51:34    66 min    exit 0: SIGNOFF PASS, 30 passed
======================================================  ==========  ==========  ========  ===========================================

The times are UTC on 25 December 2026, and the whole run took 225
minutes. ``make signoff`` ran without
``SIGNOFF_RECORD``, so its sign-off runs and both ``--release`` runs
compared their figures with the committed record ``runs/signoff.csv`` of
runs T16 and P21, and the clone stayed clean. Other work shared the
machine during the run, at a lower priority for memory, which made the
tile's ``--release`` run 9 minutes longer than release 1.0's.

Between the steps the command copied the sign-off folders of ``make
signoff`` aside, because each ``--release`` run empties the folder of its
level first. The top's ``--release`` run read the tile's report of the
tile's ``--release`` run for its ``levels`` check.

2  Verdicts
===========

The last lines of the four sign-off runs read::

    make signoff, tile:    SIGNOFF PASS refit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    make signoff, top:     SIGNOFF PASS esker_trf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    --release, tile:       SIGNOFF PASS refit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    --release, top:        SIGNOFF PASS esker_trf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile is not judged for ``macros`` because it holds none, for
``levels`` because it has no hardened level below it, for ``frozen``
because its configuration freezes nothing, for ``rebuilt`` because no view
is rebuilt, for ``antenna`` because the kit has no antenna rules, and for
``faults`` because no fault list is configured. The top is not judged for
the same reasons, less ``macros`` and ``levels``.

Because ``make signoff`` ran without ``SIGNOFF_RECORD``, its two sign-off
runs already judged the ``record`` check, and the ``--release`` runs give
the same count of passed items. The ``record`` check compared 14 figures
of the tile and 16 of the top with ``runs/signoff.csv`` and passed.
The ``lock`` check found 0 of 13 locked files missing or changed in the
tile's run and 0 of 13 in the top's, with no pending row off the locked
list. The top's ``levels`` check read the tile's report of its
``--release`` run, which said PASS. Every own check of ``make checks``
passed, and ``make handoff`` ended with::

    failing as it must: changed_budget: 772 ports, 1540 slacks compared, worst difference 2.0000 ps (bank_addr[0] setup), 1 over 1 ps or unmatched FAIL

3  Layouts
==========

``make signoff`` rebuilt both levels from the RTL. The final DEF files and
netlists of runs T17 and P22 have the SHA-256 sums of runs T16 and P21:

=================================  ================================================================  ==========
File                               SHA-256 in T17 and P22                                            T16, P21
=================================  ================================================================  ==========
``refit_tile.final.def``           b86e5fe365f1ae944ffa73ac350f40e91841bcd06253eae90929d06fc687170d  same
``refit_tile.final.v``             587a509cf6ccc772e2047e677df5584c46855c0faec3a54ca51aa56c3e00dc6c  same
``refit_tile.gds``                 8601e57011a072801c77ef1261a963d0d671e42a9b4472b167355c9559c64646  differs
``esker_trf.final.def``            4ef3490458bf2ac04ae61f6994d9a245105e699c46f3574a8467fd875b0a5a5c  same
``esker_trf.final.v``              0a5341334105a0c6596180a126608bb61eff29a3e8dba5f34be43526a760e3c6  same
``esker_trf.gds``                  0f51607209c8d6539b5ef05c1eb941e2ab3ee65d496732125a45c85ec1c0face  differs
=================================  ================================================================  ==========

The GDS files differ from those of T16 and P21 only in the dates that the
writer puts into the library and structure headers (258 records in the
tile, 332 at the top). With those dates blanked, the records of both files
of each level are the same byte for byte. The hand-off's views, written
constraint files and SPEF files are the same as those of a ``make
handoff`` on the build of T16 and P21, apart from the ``*DATE`` line of
each SPEF file.

4  Figures
==========

The figures of the release run are those of runs T16 and P21, because the
layouts are the same. Slacks, drop, power, DRC and LVS below are those of
the ``--release`` runs, the rest the own checks' (``build/checks/figures.tsv``).

===========================================  =================  =========================
Figure                                       T17                P22
===========================================  =================  =========================
Sign-off setup, func SS                      +22.5 ps           +33.5 ps
Sign-off hold, FF                            +7.1 ps            +6.1 ps
Static drop VDD, VSS                         0.76%, 0.50%       1.62%, 1.57% (estimate)
Power, workload at TT                        20.97 mW           257.5 mW (estimate)
DRC violations, LVS                          0, pass            0, pass
Cells placed                                 57,859             20,449
Flat setup, func SS                                             +21.5 ps
Flat hold, FF and SS                                            +4.8 ps, +11.7 ps
Capture, setup SS and hold FF                                   +789.2 ps, +4.8 ps
Insertion, core and divided, SS                                 573.5 ps, 578.3 ps
Skew across levels, in a tile                                   80.7 ps, 32.2 ps
Clock slew, SS and FF                                           83.1 ps, 63.1 ps
Utilization, slice within 1 um               57.2%, 100.0%
SLVT share                                   22.4%              19.2%
Channels between tiles                                          11.988 um
Scan chains, mismatches                      4, 0               36, 0
Four-state reset, unknown samples                               0
Written constraint files, worst difference   0.001 ps           0.001 ps
===========================================  =================  =========================

The integration figures of the release run, read from its build folder by
``doc/integration_figures.py``, are in ``release_1_1_figures.rst``, and the
table of release 1.0 against release 1.1, read from the build folders of
both release runs by ``doc/recovery_figures.py``, is in
``release_1_1_recovery.rst``. The layout pictures in ``doc/images`` were
drawn from the build folder of this run with the commands of the
``top-images`` target.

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
of extraction rules serves every corner. ``make ci`` was not run on the
release clone; CI passed on commit 51172d2, whose build inputs the release
commit shares.
