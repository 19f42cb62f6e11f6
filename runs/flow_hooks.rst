.. ===========================================================================
.. flow_hooks.rst : layout tool's own commands moved into hooks
.. ===========================================================================

#############################################################
Runs T18 and P23: Layout Tool's Own Commands Moved into Hooks
#############################################################

1  Change
=========

The stage scripts under ``flow/`` still held commands and options that only
the layout tool has, next to OpenROAD's. Each of them now stands in a hook
under ``tools/hooks/``, which the stage sources by name through
``run_hook``, and the stage scripts keep to OpenROAD's commands and
options. The hooks are listed in ``TILE_FLOW_COMMON`` and
``TOP_FLOW_COMMON``, or with the one stage that calls them, so that the
stage stamps depend on them. The moves are listed below.

========================================  ============================================  ============================
Step                                      Stage scripts (``flow/``)                     Hook (``tools/hooks/``)
========================================  ============================================  ============================
Tile clock tree with its skew bound       ``tile/clock_tree.tcl``                       ``clock_tree_build.tcl``
Top register trees, skew and slew bounds  ``top/clock_tree.tcl``                        ``top_clock_tree_build.tcl``
Top slew and load repair of case ports    ``top/scan_stitch.tcl`` (twice)               ``top_placed_repair.tcl``
The same behind the top's tree            ``top/clock_repair.tcl``                      ``top_tree_repair.tcl``
Hold repair of the missed ends only       ``tile/clock_tree.tcl``, ``tile/route.tcl``,  ``hold_missed.tcl``
                                          ``top/clock_repair.tcl``, ``top/route.tcl``
Router's check of the routed layout       ``tile/route.tcl``, ``tile/hold.tcl``,        ``routing_check.tcl``
                                          ``tile/finish.tcl``, ``top/route.tcl``,
                                          ``top/eco.tcl``, ``top/hold.tcl``,
                                          ``top/finish.tcl``
Layout tool's extraction for the timer    ``tile/route.tcl``, ``tile/abstract.tcl``,    ``routed_parasitics.tcl``
                                          ``top/route.tcl``, ``top/eco.tcl``,
                                          ``top/abstract.tcl``, ``hold_paths.tcl``
========================================  ============================================  ============================

The check writes the report named by ``drc_report``, which the stage then
counts as before. ``flow/hold_paths.tcl`` takes the extraction of release
1.0's conditions from the same hook and stops if the hook is missing. On
the tile of run T18 it wrote the same 200 hold paths, byte for byte, as
the script before the change, and with ``LAYOUT_HOOKS`` on an empty folder
it stopped with exit 1. The stage timing summary in
``flow/common/setup.tcl`` selects its corner with OpenROAD's ``-scenes``,
and its reports differ from those of run T16 in that word alone.

The final timing reports of both finish stages now time the final database
in a session of their own, after the DEF, netlist and database are
written: libraries of both corners, the database, the sign-off's
parasitics and then the constraints, as the hold stages read them. Each
prints its worst setup and hold by corner to the log::

    routed timing func slow: worst setup +21.5 ps, worst hold +6.3 ps
    routed timing func fast: worst setup +173.9 ps, worst hold +6.9 ps

2  Runs
=======

Both levels were built from an empty build folder at 6 threads while the
release run went on, with ``choom -n 1000 -- make tile-final`` (run T18,
8 min 39 s, to the GDS and the three timing views) and then ``choom -n
1000 -- make top-gds`` (run P23, 7 min 46 s, on the tile files of T18). No
sign-off run was made. The final files have the SHA-256 sums below,
against those of the release 1.1 candidate (runs T16 and P21).

========================  ================  ================  ====
File                      T16, P21          T18, P23          Same
========================  ================  ================  ====
``refit_tile.final.def``  ``b86e5fe365f1``  ``b86e5fe365f1``  yes
``refit_tile.final.v``    ``587a509cf6cc``  ``587a509cf6cc``  yes
``esker_trf.final.def``   ``4ef349045810``  ``4ef349045810``  yes
``esker_trf.final.v``     ``0a5341334105``  ``0a5341334105``  yes
========================  ================  ================  ====

The full sums of T18 and P23 are::

    b86e5fe365f1ae944ffa73ac350f40e91841bcd06253eae90929d06fc687170d  refit_tile.final.def
    587a509cf6ccc772e2047e677df5584c46855c0faec3a54ca51aa56c3e00dc6c  refit_tile.final.v
    4ef3490458bf2ac04ae61f6994d9a245105e699c46f3574a8467fd875b0a5a5c  esker_trf.final.def
    0a5341334105a0c6596180a126608bb61eff29a3e8dba5f34be43526a760e3c6  esker_trf.final.v

The tile's LEF abstract, its slow, typical and fast Liberty views, its mean
insertion and the final databases of both levels are equal byte for byte
to those of runs T16 and P21, and so is every stage database of the top
that was compared (scan stitch to hold). The merged GDS files of both
levels differ only in the dates of their library and cell records, which
KLayout writes with the time of the run. With those dates left out, the
records of T18 and P23 hash the same as those of T16 and P21.

3  Final Timing Reports
=======================

The table sets the worst slacks of the finish stages' final reports, read
the old way (constraints ahead of parasitics, runs T16 and P21) and the new
way (runs T18 and P23), beside the sign-off of release 1.1 on the same
layouts. All figures are in ps, in the ``func`` mode, which is the mode
that the finish stages read.

=========  =========  =========  ========  ========  ========  ========
Figure     Tile, T16  Tile, T18  Sign-off  Top, P21  Top, P23  Sign-off
=========  =========  =========  ========  ========  ========  ========
Setup, SS  +21.5      +21.5      +22.5     +33.5     +33.5     +33.5
Hold, SS   +9.5       +6.3       +7.2      +15.1     +15.1     +15.2
Setup, FF  +173.3     +173.9     +174.2    +198.3    +202.7    +204.8
Hold, FF   +7.1       +6.9       +7.1      +6.1      +6.1      +6.1
=========  =========  =========  ========  ========  ========  ========

With the parasitics read first, the tile's worst hold path at SS is the
sign-off's own, ``cfg_init_cov[115]`` to ``u_sequencer.init_cov_q[115]``,
where the old report had an internal path at +9.5 ps, and the top's setup
at FF moves 4.4 ps towards the sign-off. Hold at FF, which the hold stages
repair, stays within 0.2 ps of the sign-off at both levels.

Two differences remain. The finish stages time both corners in one
session, in which the port delays take another reference register, as the
notes of the hold stages say. A session of the fast corner alone on the
tile of T16 read hold at +7.0 ps, against the sign-off's +7.06 ps. At SS
such a session read setup at +21.5 ps and hold at +6.6 ps, 1.0 and 0.6 ps
under the sign-off, which was not followed further.

4  Not Checked
==============

No sign-off run was made on T18 or P23. Their layouts are those of T16 and
P21, whose sign-off passed. The top's views, the hand-off, the checks and
the layout pictures were not rebuilt. The stage scripts were not run under
OpenROAD itself, so only each command's help, in OpenROAD and in the
layout tool, shows that they keep to OpenROAD's commands and options.
