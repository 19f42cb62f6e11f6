.. ===========================================================================
.. release.rst : release notes of ESKER-TRF
.. ===========================================================================

#######################
ESKER-TRF Release Notes
#######################

***********
Release 1.2
***********

=============
1  Contents
=============

Release 1.2 changes the dispatcher and adds spare cells at both levels and
a metal-only ECO stage that builds a logic change on them, so that a fix
after tape-out can be made in the metal layers alone. At the planned
sizing the tiles now take their turns by cycle, so a stream at full rate
never stalls after an idle gap, where the rotation of releases 1.0 and 1.1
fell into a lasting pattern of stalls (Specification, sections 2.3 and
2.4). Its RTL differs from release 1.1's in the dispatcher and the parser
(commit a164b37). Its constraints, limits and outlines are those of release
1.1, and its floorplans differ only by the spare islands. Release 1.2 is
built from commit dfe1a0d. Its release run (T28, P47) gave SIGNOFF PASS on
both levels at the release bars with 14 of 14 own checks
(``runs/release_1_2.rst``), on layouts equal to those of its candidate
(T27, P46) by SHA-256. Release 1.1 is the reference for its figures.

Between release 1.1 and the head the flow changed as follows:

- The flow scripts keep to OpenROAD's commands. The layout tool's own
  commands and options stand in hooks under ``tools/hooks/``, and both
  levels built with them gave the layouts of release 1.1, bit for bit
  (runs T18 and P23, ``runs/flow_hooks.rst``).
- Both levels carry spare cell islands (Specification, section 11): 35
  islands of 15 spares in the tile (525 spares and 70 ties, 64.3 um2) and
  33 islands of 10 at the top (330 spares and 66 ties, 42.8 um2), ten of
  them reach islands where the top's logic cells lay farthest from a spare
  (``runs/spare_cells.rst``, run P27). Every logic cell lies within 19.6 um
  of a spare NAND2, NOR2, inverter and flop in the tile (limit 25 um) and
  within 36.1 um at the top (limit 40 um), and the top's spares are 1.85%
  of its placed cells (limit 2%).
- The divider of ``ctrl_clk`` takes its clock from the trunk net whose
  straight run passes nearest it, one trunk buffer earlier than before, so
  that the divided tree lands ahead of its target at either depth that the
  tree builder gives it, and the clock repair pads it with one or two
  delay buffers. The repair prints the tree's early margin on every run and
  stops where the tree lands later than its target plus half a padding
  step, 14 ps (Specification, section 8.1; ``runs/divided_tree.rst``). The
  spare flops of ``ctrl_clk`` join the tree after it is built.
- The placed repair of the ``test_mode`` wire keeps 25% of the slew limit
  in hand.
- The metal-only ECO stage (Specification, section 12, ``flow/eco/``)
  derives a change list from a patched RTL, places each gate of the patch
  on a free spare by its load, puts a spare BUFx4 on every new net longer
  than 25 um, gives a new register only a spare flop on its own clock
  root, reroutes the touched nets, and times the change with the sign-off's
  extraction in both modes at SS and FF before it writes any final view
  (``runs/eco_stage.rst``).
- ``make signoff SIGNOFF_RELEASE=1`` passes ``--release`` to both sign-off
  runs, so that a release run is ``make signoff`` with the switch followed
  by ``make handoff``.
- The flat clock check gives insertion and skew for the logic registers
  alone beside those of every sink, with the spare flops listed apart, and
  the flat timing writes the worst paths between clocks and from the
  control registers into the core bridge.
- At one or two passes per update a last beat is accepted only in an even
  cycle of a 16-cycle frame, cycle 2k belongs to tile k, and first beats
  take the odd cycles (``runs/dispatch_by_cycle.rst``). Every tile is ready
  at each of its cycles whatever the gaps, and every beat is accepted at
  most one cycle after it is offered. The testbench is the locked copy with
  a full-rate burst after a gap at the end of its ``dispatch`` run.
- ``make checks`` times ``scan_en`` from its port at SS and FF at the test
  clock (``check-scan-enable``), and the integration notes give the test
  controller its settle times (Integration notes, section 8).
- The top's ECO stage repairs the ``test_mode`` repeaters on their routed
  wires, with the port freed and every pin that the repeater tree feeds
  held at 0, since no other routed repair sees those constant nets.

=============
2  Candidates
=============

Four candidates were built from empty build folders in fresh clones at
the releases' thread counts (``runs/candidates_1_2.rst``). The first
(T22, P28) and the third (T24, P30) gave SIGNOFF PASS on both levels and
passed every own check, but they are not released: their divided clock
tree came out one level deeper than the flow then allowed for and landed
late (the control registers' mean 576.0 and 551.1 ps against a target of
539.8 ps), which the clock repair cannot mend, so their divided insertion
(602.0 and 589.2 ps) and skew across levels (98.3 and 85.0 ps) were worse
than release 1.1's. The second was stopped when a trial of its top failed
the electrical check, and a fifth start on commit d543b5c was stopped when
the trial of its top (run P38) failed the flat skew.

The fourth candidate, T25 and P43 on commit cbeefdd, gave SIGNOFF PASS on
both levels (tile 27 passed, top 29 passed) and 13 of 13 own checks in 132
minutes from an empty build, with its record in commit ba77581. It is not
released. Its RTL has the rotation's stall after a gap, which the locked
testbench's ``dispatch`` run now finds (75 drops of ``s_axis_tready`` in
the last 300 tracks of its full-rate burst), and its release run (T26,
P44) rebuilt both layouts bit for bit but failed the lock check on the
changed testbench. Its top is that of run P42, bit for bit, and its tile
that of T21. Its figures beside release 1.1's:

==============================================  ==============  ==============  ==========
Figure                                          T17, P22        T25, P43        Limit
==============================================  ==============  ==============  ==========
Sign-off setup, tile / top, SS, ps              +22.5 / +33.5   +20.4 / +55.4   met
Sign-off hold, tile / top, FF, ps               +7.1 / +6.1     +7.1 / +6.1     +6 / +5
Insertion, divided, logic registers, SS, ps     578.3           559.3           714
Insertion, divided, spare flops, SS, ps         none            563.7           714
Skew across levels, logic registers, ps         80.7            61.5            100
Insertion, core, SS, ps                         573.5           569.5           595
Flat hold, ``func`` FF, ps                      +4.8            +3.2            +3
Hold ``ctrl_clk`` to ``clk``, ``func`` FF, ps   +10.2           +8.5            met
Hold control to bridge, ``shift`` FF, ps        +15.9           +14.4           met
==============================================  ==============  ==============  ==========

The fifth candidate holds the dispatcher by cycle. Its tile, T27, is T25's
bit for bit, signed off again with the new testbench. Its first top, P45
on commit a164b37, failed the electrical check on a ``test_mode``
repeater's routed slew (336.7 ps against 320 ps), and P46 on commit
0925a83, the same top rebuilt from its ECO stage with the routed repair of
those repeaters, gave SIGNOFF PASS (29 passed) with 14 of 14 own checks.
Its record, commit dfe1a0d, is the release commit, and its release run
rebuilt the same layouts from an empty build. Its figures beside the
fourth candidate's:

==============================================  ==============  ==============
Figure                                          T25, P43        T27, P46
==============================================  ==============  ==============
Placed cells, top                               18,204          17,942
Sign-off setup, tile / top, SS, ps              +20.4 / +55.4   +20.4 / +65.1
Sign-off hold, tile / top, FF, ps               +7.1 / +6.1     +7.1 / +5.9
Flat hold, ``func`` FF, ps                      +3.2            +3.1
Insertion, core, SS, ps                         569.5           557.3
Insertion, divided, logic registers, SS, ps     559.3           576.6
Skew across levels, logic registers, ps         61.5            78.8
``scan_en`` setup / hold, FF, ps                not timed       +4978.0 / +39.4
==============================================  ==============  ==============

Against release 1.1 (T17, P22) the fifth candidate reads a top setup of
+65.1 ps (+33.5 ps), a top hold of +5.9 ps (+6.1 ps), a flat hold at FF of
+3.1 ps (+4.8 ps), a divided insertion of 576.6 ps (578.3 ps) and a skew
across levels of 78.8 ps (80.7 ps). Its tile and its other figures follow
the fourth candidate's, whose comparison with release 1.1 is given in
section 3.

=====================================
3  Against release 1.1
=====================================

``doc/recovery_figures.py`` read the build folders of the release run of
release 1.1 and of the fourth candidate and wrote
``runs/candidate_1_2_recovery.rst``. Its main rows are given below.
Neither build folder remains, so the fifth candidate was not set beside
release 1.1 by the script.

========================================  ======================  ======================
Figure                                    Release 1.1 (T17, P22)  Candidate (T25, P43)
========================================  ======================  ======================
Placed cells, tile / top                  57,859 / 20,449         59,395 / 18,204
Cell area, tile / top, um2                9,262.9 / 2,772.5       9,364.5 / 2,702.2
Hold buffers, tile / top                  1,065 / 1,303           1,189 / 1,410
Setup repair cells, tile / top            2,934 / 7,062           3,796 / 3,734
Slew and load repair cells, top           1,517                   2,065
Spare cells, tile / top                   0 / 0                   525 / 330
Tile utilization, %                       57.2                    57.9
SLVT share, tile / top, %                 22.4 / 19.2             24.9 / 18.1
Total power at TT, tile, mW               20.97                   21.10
Total power at TT, block, mW (estimate)   257.5                   258.7
Static IR drop, tile / top, %             0.76 / 1.62             0.77 / 1.62
Sign-off setup, tile / top, SS, ps        +22.5 / +33.5           +20.4 / +55.4
Sign-off hold, tile / top, FF, ps         +7.1 / +6.1             +7.1 / +6.1
Flat setup, func SS, ps                   +21.5                   +20.9
Flat hold, func / shift FF, ps            +4.8 / +4.8             +3.2 / +3.2
Insertion, core / divided, func SS, ps    573.5 / 578.3           569.5 / 563.7
Skew across levels, func / shift, ps      80.7 / 75.9             61.5 / 61.5
Clock-path slew, SS / FF, ps              83.1 / 63.1             85.8 / 67.5
========================================  ======================  ======================

Each figure that is worse than release 1.1's, with its cause where a run
shows it. The tile of the candidate is T21's, whose flow differs from
release 1.1's layouts of run T18 by the spare islands; no build of either
level without spares has been made at the releases' thread count on the
head, so the spares' share of the top's figures is not measured apart (a
top built with the spare islands switched off, on the tile of T18, would
measure it).

- Placed cells, cell area and wire length of the tile (+1,536 cells,
  +101.6 um2, +6,186 um): the 525 spares and 70 ties, and the repair cells
  below, which the islands' placement brought (T21 against T18).
- Setup repair cells of the tile (+862), hold buffers of the tile (+124),
  SLVT share of the tile (+2.5 points), utilization (+0.7 points), the
  tile's power at TT (+0.13 mW, and with it the block's +1.2 mW), the
  tile's IR drop (+0.01 points) and its setup slack (-2.1 ps): the spare
  islands in the tile (T21 against T18).
- Hold buffers of the top (+107): the core bridge's share rose from 237
  to 363 (``flow/hold_buffer_ends.py``), because the control registers end
  4.2 ps before their target at SS, where they ended after it in P22;
  both lie within the padding's 14 ps tolerance.
- Slew and load repair cells of the top (+548): not measured apart; P30,
  with the ``test_mode`` margin at 10%, had 2,097, so the rise came with
  the spare-cell flow, and a top without spares on the head would measure
  it.
- Flat hold at FF (+3.2 ps against +4.8 ps, own limit +3 ps): the path from
  ``u_tile_1/u_sequencer.bank_ce`` through the tile's output buffer into
  stub bank 1's ``ce_in``, which neither level's hold stage sees whole.
  What holds it there is the SRAM's 50 ps input hold against its clock,
  which the five delay buffers of the bank's root bring to T - 40 at SS
  and which lands only 31.6 ps after the launching register at FF (paths
  of ``make checks``, ``func`` FF). It has read +3.2 to +3.6 ps in every
  build with the tile's islands (P25, P28, P30, P43) and +4.8 ps in P22;
  a flat check of release 1.1's top on T21's tile would separate the
  tile's part, and none was made.
- Flat setup in ``func`` at SS (-0.6 ps): it follows the tile's own setup
  slack (+20.4 ps against +22.5 ps), which the spare islands cost (T21
  against T18).
- Clock-path slew (+2.7 ps at SS, +4.4 ps at FF): a leaf buffer of the
  tile's tree (``clkbuf_leaf_6__011753_/A``), whose tree changed with the
  spare flops (T21 against T18).
- Clock tree cells of the top (+12): the divided tree's depth and its
  padding; not measured apart.

=============================
4  ECO stage
=============================

The stage was tried on planted changes: on the layouts of runs T21 and
P26 (runs M4 to M7) and of the first candidate (runs M8 to M10), where the
tile change, the parser change and a register added on ``ctrl_clk`` met
setup and hold in both modes at both corners in the stage's own report,
with no cell added, removed, resized or moved. A change list that hangs a
far x1 gate on a register input stopped ``make eco-NAME`` twice in a row
(M7). On the fourth candidate's layouts the three changes met setup and
hold in both modes at both corners in the stage's own report, again with
no cell added, removed, resized or moved (``runs/eco_stage.rst``, section
9). The tile change's sign-off runs (tile, and top on the changed tile,
each with the checks that a change can be judged by) passed every item
that ran, ending SIGNOFF PARTIAL as ``--only`` runs do, and the own checks
passed 13 of 13, flat timing on the changed tile among them (setup
+20.9 ps, hold +3.2 ps). The sign-off runs of the parser and register-block
changes did not end before the fourth candidate was set aside. On the
release's layouts, whose tile is the same and whose top differs by the
dispatcher, the stage was not run again, so it is not proven on the top
of release 1.2.

=============================
5  Open and weak items
=============================

- **ECO proof.** The metal-only ECO stage was not run on the layouts of
  release 1.2. Its tile is the fourth candidate's, where the tile change
  passed every item of its sign-off that ran; its top differs by the
  dispatcher, and the parser and register-block changes were not signed
  off on any top.
- **A beat in the other phase.** A beat offered in the other phase of the
  dispatcher's frame waits one cycle, so a source that cannot wait at all
  loses the rate that it had with the rotation; a source that holds one
  beat keeps its own rate (design review, row H2).
- **Divided tree.** The tree builder still gives the divided tree 6 or 7
  levels by placement, and the padding brings it within 14 ps of its
  target. In release 1.2 its logic registers arrive at 576.6 ps and the
  skew across levels is 78.8 ps, against 559.3 ps and 61.5 ps in the fourth
  candidate and 578.3 ps and 80.7 ps in release 1.1.
- **Far ``ctrl_clk`` spare flop.** ``spare_23_flop_0`` in the head column
  takes its clock over a stub from the nearest control register's leaf and
  arrives after the latest logic register; a change that uses it is timed
  by the ECO stage's stop.
- **Spare flops and scan.** A spare flop is off the scan chains. A fix
  that takes one and needs it scanned must link it into a chain in metal,
  and the scan shift simulation must then cover the link.
- **Reach.** The top's reach limit is 40 um against the tile's 25 um,
  because the top's logic lies in a head column and a spine between
  tiles.
- **Flat hold margin.** +3.1 ps at FF against the project's own +3 ps, on
  the path from a tile's ``bank_ce`` into its stub bank (section 3).
- **Items of release 1.1.** The cell count against the estimate, the SRAM
  power counted twice, the assumed bump pads, the 1,028 compare points of
  the tile left to random runs, the DRC sample of windows and one set of
  extraction rules for every corner, as the notes of release 1.1 give them.

=============================
6  Hand-off
=============================

``make handoff`` of the release run wrote the views below into
``build/handoff/``, with their sizes and SHA-256 sums in
``build/handoff/manifest.tsv``. ``doc/integration.rst`` describes each view
and the constraints.

==============================================  =============  ================================================================
File                                                    Bytes  SHA-256
==============================================  =============  ================================================================
``refit_tile/refit_tile.gds``                      81,934,080  1b39ff0481b01b16fbed16ac00395ee59f2241ab041a49b0aa43114ab682314d
``refit_tile/refit_tile.lef``                         120,130  032fdc7c4b1b8a71dd58490ce3d13305dc03c948b36dd1499edf4d5cc583911f
``refit_tile/refit_tile.v``                         7,583,622  5f773371660ef62a3c44718a41bae98c8b9e84e385e7e4ea3a8a72649501030a
``refit_tile/refit_tile.slow.lib``                  2,082,132  ecef87635dd386f1cf411c01bc5199908d0ea50971ccefaa87c0277129231795
``refit_tile/refit_tile.typical.lib``               2,056,514  e12ff7e27906e85c519482971df2a254d96e9317c54d73a89699b8752440e245
``refit_tile/refit_tile.fast.lib``                  2,164,473  112e0521ca6a0dc521b6b2112d0243bd4b5ec170a33cf0056bfe45c6c5bd9f2d
``refit_tile/refit_tile.slow.spef``               104,516,944  cc35306b4ac4dfb0312853d79aa78edb26288a7920b45d910344ea91df55f4a1
``refit_tile/refit_tile.typical.spef``            104,516,944  cc35306b4ac4dfb0312853d79aa78edb26288a7920b45d910344ea91df55f4a1
``refit_tile/refit_tile.fast.spef``               104,516,944  cc35306b4ac4dfb0312853d79aa78edb26288a7920b45d910344ea91df55f4a1
``refit_tile/refit_tile.func.sdc``                      5,509  bd5d8c7962dea8f20c5f61e624fea9cf025c6341a7eb9d077beb9871ae6bce66
``refit_tile/refit_tile.shift.sdc``                     2,313  48d38f5328434a38a2633ca19c1d0389a9c812ae86ff6055dfd98e683db6a000
``refit_tile/refit_tile.pins``                          1,211  1e4717e9a1cd3a243b839b814aca66d3dc692a64a3e639016e7523a0e30194ca
``refit_tile/slice_place.tcl``                          2,261  b286680ea31cb3d788615c36f48b079ffcc601d17490b078bc1595f73a8a2d2a
``refit_tile/slice_place.py``                          13,084  d4457e77d4e82df742587eb0516f5906c6535c87138e3369c5ec13137de6d614
``refit_tile/refit_tile.register_aliases.tsv``        831,655  25444f2cd974cbcaafd5f27736d35db6b87d555e51b8053d3bcde66472879806
``esker_trf/esker_trf.gds``                       136,817,468  079ad6e54da91dbb788a6f1b69f3b81156a6c0ee7e6906408a46d1c69132f7cc
``esker_trf/esker_trf.v``                           2,167,437  fc30f63ace795c3f4206521e57f5fcd740c9c0385c35df7b7158581bab7ae84b
``esker_trf/esker_trf.lef``                            94,457  669928a6a8fb6c85a71e1e056e09350cc36ee6674c415c94ace2e6b277069a51
``esker_trf/esker_trf.slow.lib``                    1,436,304  4335607070cdee71307563c46fe96f4f5abc25c1fbff53d21da0291d8ff1c441
``esker_trf/esker_trf.typical.lib``                 1,454,808  e1de36452731cefe970d6fda905861c26132bc78cbbea108a0ec74d4c00e497f
``esker_trf/esker_trf.fast.lib``                    1,463,526  257452342fe7b85e76cf381fd8451aad4ee1c11d0d4f0492ad56bedf75123be0
``esker_trf/esker_trf.slow.spef``                  59,274,621  11018f8f9f516c038327292107eb7b7ec9e2ff6826e0594289f6e94d9f56aeaa
``esker_trf/esker_trf.typical.spef``               59,274,621  11018f8f9f516c038327292107eb7b7ec9e2ff6826e0594289f6e94d9f56aeaa
``esker_trf/esker_trf.fast.spef``                  59,274,621  11018f8f9f516c038327292107eb7b7ec9e2ff6826e0594289f6e94d9f56aeaa
``esker_trf/esker_trf.func.sdc``                        6,393  d6ea2b683543ef744e14836127a248c5f729973c872759652cc3c1fcb766816b
``esker_trf/esker_trf.shift.sdc``                       5,073  fe0c997e4ceb16554efa204f0aa80a4d228cd70c791b24d1f387bdc504a81a1e
``esker_trf/esker_trf.pins``                            1,737  da58df157819ceae25d7307f92c6c893c9172f604d63d7b07dee19e37102102e
``refit_tile/refit_tile.func.slow.sdc``               242,874  a0f3d6468130c632832d4a36106efd996634e7faf6e66449b40e8dac679f6555
``refit_tile/refit_tile.func.typical.sdc``            242,868  1afbeb50fb97f75560ca2f74d886fdecdba714b26712c179cc77bda4a8109513
``refit_tile/refit_tile.func.fast.sdc``               242,931  b2f1b7b7420628acfe264e1c8be985e419bac8e7828603ebd289c6210a7207eb
``refit_tile/refit_tile.shift.slow.sdc``              243,647  2ae5c799d40ddc75103228031224b5f537f931cffdb1de82bd6e8b61d5745420
``refit_tile/refit_tile.shift.typical.sdc``           243,641  138542f452066a8768efa6799f97c855b2ced0e4be2acf28413357b7e42f9236
``refit_tile/refit_tile.shift.fast.sdc``              243,704  726c07a0f142ba09caef0f8ea8edc849fa4d0e4c25e25216f4ec8b3d44ec1ede
``esker_trf/esker_trf.func.slow.sdc``                 184,332  0c1ad43c8f9d70916ed8a8bac3d7ebd3d3f06383fa7f93ed151a56f87ae3a813
``esker_trf/esker_trf.func.typical.sdc``              184,139  912b056610cd62f5c41127a967f80726932bd2cc6d4c7b75667066fc517be489
``esker_trf/esker_trf.func.fast.sdc``                 184,000  789326b035275f93787b05735141e86c6290f6b4bce9d2208934ceba1dcfacb4
``esker_trf/esker_trf.shift.slow.sdc``                184,004  26d87ad2dc23c65bd1bcff374dc870e382a607af4511d4ec94dd67050e06a2fa
``esker_trf/esker_trf.shift.typical.sdc``             184,010  b57cf3643068136d1768d7f284ea0df89a285f32d24462d9ea971398e804b130
``esker_trf/esker_trf.shift.fast.sdc``                183,980  74e4686ea5196b0b4122e9519a37894d836d5650c07efa39699851c302928633
==============================================  =============  ================================================================

***********
Release 1.1
***********

=============
1  Release
=============

Release 1.1 takes back the area that the hold repair of release 1.0 spent
and moves the divided clock's root with its divider. Its RTL, constraints,
limits, outline and floorplan are those of release 1.0. It is built from
commit 347d2aa, whose design and flow are those of commit 325f041, on which
``make signoff SIGNOFF_RECORD=1`` from an empty build folder in a fresh
clone first gave SIGNOFF PASS on both levels (runs T16 and P21,
``runs/signoff_from_empty_1_1.rst``). The release commit adds only that
run's record ``runs/signoff.csv``, its run record, the table of release 1.0
against the candidate and the run table rows.
Between release 1.0 and release 1.1 the flow changed as follows:

- The routed repair and the top's ECO repair hold only where it misses on
  the layout tool's own extraction, and the top's routed repair no longer
  runs the tool's crosstalk cure (``tools/hooks/``).
- Each level has two hold stages, one for each mode, which time hold at FF
  alone on parasitics of the sign-off's own extraction, read before the
  constraints, and buffer only the ends under a margin 1 ps above the
  target (``flow/tile/hold.tcl``, ``flow/top/hold.tcl``). On the 200 worst
  endpoints of each level they agree with the sign-off within 0.5 ps,
  where release 1.0's flow read up to 5.9 ps (tile) and 15.3 ps (top)
  better (``runs/hold_correlation.rst``).
- The top places the divided tree's root at the divider's tap, with its
  delay buffers beside it, keeps the forwarded clock's port buffer out of
  the tree builder's sinks, and bounds the wire between two cells of a
  register tree to 80 um (``runs/clock_tree.rst``).
- The pending list's cell count row gives the new counts.

The commits after the release commit change only documents, run records
and layout pictures, and no file that the build reads:

- 51172d2 describes the candidate in the README and these notes, and
  7f953d0 names the layout tool and the equivalence checker by their roles
  in the run records;
- the commit that follows them brings these notes, the integration notes,
  the README, the run table, the records ``runs/release_1_1.rst``,
  ``runs/release_1_1_figures.rst`` and ``runs/release_1_1_recovery.rst``
  and the layout pictures to the release run (acc7adf).

The commits after acc7adf prepare release 1.2 (flow hooks, spare cells and
the metal-only ECO stage) and are not part of release 1.1.

The release run gave layouts that are the same, bit for bit, as those of
runs T16 and P21. It is recorded as runs T17 (tile) and P22 (top) in
``runs/release_1_1.rst``.

=====================
2  What was run
=====================

The release run was made in a fresh clone of the release commit beside the
project's checkout, with ``build/`` linked to an empty folder under
``/var/cache``. One background command ran the steps below in order, each
with its own log. The flow's stages ran at 6 threads (``TOOL_THREADS``),
the sign-off runs at 8 cores (``-j 8``), on a machine of 15 cores and 47 GB.

======================================================  ===============  ========  ===========================================
Step                                                    Started (UTC)    Time      Result
======================================================  ===============  ========  ===========================================
``make signoff SIGNOFF_JOBS=8``                         09:06, Dec 25    111 min   exit 0: SIGNOFF PASS on both levels, 12 of
                                                                                   12 own checks passed
``make handoff``                                        10:57            2 min     exit 0: 39 views, 12 written constraint
                                                                                   files within 0.001 ps, the changed budget
                                                                                   failing as it must
``signoff run signoff/refit_tile.toml -j 8 --release``  10:59            45 min    exit 0: SIGNOFF PASS, 28 passed
``signoff run signoff/esker_trf.toml -j 8 --release``   11:45            66 min    exit 0: SIGNOFF PASS, 30 passed
======================================================  ===============  ========  ===========================================

``make signoff`` ran without ``SIGNOFF_RECORD``, so the record that the
``--release`` runs compared was the committed ``runs/signoff.csv`` of runs
T16 and P21, and the clone stayed clean. No step was refused or started again, and the whole release run took 225
minutes.

=====================
3  Verdicts
=====================

The last lines of the four sign-off runs read::

    make signoff, tile:    SIGNOFF PASS refit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    make signoff, top:     SIGNOFF PASS esker_trf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    --release, tile:       SIGNOFF PASS refit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    --release, top:        SIGNOFF PASS esker_trf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``--release`` runs judge one item more than the runs of ``make
signoff``: the ``record`` check, which compared the figures of each level
with ``runs/signoff.csv`` and passed. The sign-off's lock check compared the
clone's locked limits, testbench and cases with the project's lock and
passed. Every own check of ``make checks`` passed (12 of 12), and ``make
handoff`` ended with::

    failing as it must: changed_budget: 772 ports, 1540 slacks compared, worst difference 2.0000 ps (bank_addr[0] setup), 1 over 1 ps or unmatched FAIL

=====================
4  Signed off
=====================

Both levels are signed off: the release run gave SIGNOFF PASS on the tile
and on the top at the release bars. The targets of the specification and
the figures of the release run are given below. Slacks, drop, power, DRC
and LVS are the sign-off's; insertion, skew, slew, flat timing, utilization,
channels, SLVT share, the slice check, scan shift and the four-state reset
run are the project's own checks, because the sign-off does not measure
them.

=================================  ========================================  ==============================================  ========
Target                             Specification                             Measured                                        Run
=================================  ========================================  ==============================================  ========
Core clock, tile                   1.125 GHz, setup at SS, hold at FF        setup +22.5 ps, hold +7.1 ps                    T17
Core clock, top                    1.125 GHz, setup at SS, hold at FF        setup +33.5 ps, hold +6.1 ps, the tiles by      P22
                                                                             their timing views
Flat timing across the levels      setup and hold met in both modes          setup +21.5 ps (``func`` SS), hold +4.8 ps      P22
                                                                             (FF)
Capture timing (scan)              setup and hold met at SS and FF           setup +789.2 ps, hold +4.8 ps                   P22
Insertion delay                    595 ps, 714 ps divided                    573.5 ps, 578.3 ps divided (flat, SS)           P22
Skew                               100 ps across levels, 80 ps in a tile     80.7 ps (``func``), 75.9 ps (``shift``),        P22
                                                                             32.2 ps in a tile
Clock-path slew                    100 ps                                    83.1 ps at SS, 63.1 ps at FF                    P22
Tile utilization                   58%                                       57.2%                                           T17
Outline                            16,850 um2 tile, 194,500 um2 top          16,841 um2, 193,956 um2                         T17, P22
Channels between tiles             12 um                                     11.988 um                                       P22
SLVT share                         32% per level                             22.4% tile, 19.2% top                           T17, P22
Static IR drop                     1% tile, 2% top, per rail                 tile 0.76% VDD, 0.50% VSS; top 1.62% VDD,       T17, P22
                                                                             1.57% VSS (estimate)
Power, workload at TT                                                        tile 20.97 mW, block 257.5 mW (estimate)        T17, P22
Slice placement                    98% within 1 um                           100.0% (largest distance 1.026 um)              T17
RTL match                          every register paired                     11,719 of 11,719 tile registers paired, none    T17, P22
                                                                             differing; 3,069 of 3,069 at the top
DRC, LVS                           no error beyond a stock block's           0 violations; LVS passes at both levels         T17, P22
Scan shift                         every chain                               4 tile and 36 top chains, 0 mismatches          T17, P22
Four-state reset                   no control output unknown                 0 unknown samples, RTL and routed netlists      P22
Sustained rate                     one track per 2 cycles                    2.0 cycles per track                            bench
Latency                            at most 209 cycles                        207 cycles                                      bench
Coverage                           90% of lines and branches                 100% and 100%                                   bench
=================================  ========================================  ==============================================  ========

The ``func`` mode runs at 1.125 GHz and the ``shift`` mode at 100 MHz.
Timing is signed off at SS (0.63 V, 100 C) for setup and at FF for hold,
with 5% OCV, 27 ps of setup and 8 ps of hold uncertainty, and the SRAMs
derated by 10% because their views are typical only.

==============================
5  Against release 1.0
==============================

``doc/recovery_figures.py`` read the build folders of the two release runs
and wrote ``runs/release_1_1_recovery.rst``. Its main rows are given below.

========================================  ======================  ======================
Figure                                    Release 1.0 (T13, P17)  Release 1.1 (T17, P22)
========================================  ======================  ======================
Placed cells, tile                        58,361                  57,859
Placed cells, top                         24,420                  20,449
Placed cells, flat                        491,308                 483,321
Cell area, tile, um2                      9,299.4                 9,262.9
Cell area, top, um2                       3,137.8                 2,772.5
Hold buffers, tile                        1,567                   1,065
Hold buffers, top                         6,838                   1,303
Setup repair cells, top                   4,385                   7,062
Cells without fill, top                   24,444                  20,473
Hold buffers, flat                        19,374                  9,823
Total power at TT, tile, mW               21.02                   20.97
Total power at TT, block, mW (estimate)   258.2                   257.5
Sign-off hold, tile, FF, ps               +3.5                    +7.1
Sign-off hold, top, FF, ps                +10.8                   +6.1
Flat setup, func SS, ps                   +8.4                    +21.5
Flat hold, func FF, ps                    +5.8                    +4.8
Insertion, divided, func SS, ps           587.9                   578.3
Skew across levels, func SS, ps           87.4                    80.7
Clock-path slew, SS, ps                   95.6                    83.1
========================================  ======================  ======================

Hold buffers fell by half across the block, and the top's cells without
fill by 16%. The tile's own hold at FF rose from +3.5 to +7.1 ps and the
top's fell from +10.8 to +6.1 ps, because the hold stages repair only to
1 ps above the target. Flat hold at FF fell from +5.8 to +4.8 ps, and the
clock-path slew at SS from 95.6 to 83.1 ps.

=============================
6  Open and weak items
=============================

One item of the specification is not met. It stands in the project's
pending list (``signoff/pending``) and is not a sign-off check:

- **Cell count.** The routed tile has 57,859 cells against the estimate of
  30,000, and the flat block about 483,000 (20,449 placed at the top)
  against about 256,000 (runs T17 and P22). The tile holds 11,719
  registers where the estimate counted 7,200, for the reasons given for
  release 1.0 (section 5 of its notes).

The items below pass their limits, but with little margin, on
assumptions, or with a weakness of the flow:

- **Power.** Power at TT hardly moved, from 21.02 to 20.97 mW a tile and
  from 258.2 to 257.5 mW the block (T17, P22). The 502 hold buffers
  taken out of each tile are under 1% of its cells, and the block's power
  lies mostly in the tiles' logic and the SRAMs (75.5 mW), while the top's
  own cells, where most buffers went, draw 14.2 mW. The recovery is in
  cells and area, not in power.
- **Setup repair at the top.** The top's setup repair cells rose from 4,385
  to 7,062 and its SLVT share from 12.6% to 19.2% (limit 32%). The stage
  logs of the two release builds show where: the repair after the tree
  found setup met (+19.8 ps) and resized 1,594 cells, where that of
  release 1.0 resized 10,680, and the repair on the global routes then
  found 335 ends missing by up to 121.3 ps, most of them the tiles'
  ``trk_data`` inputs at the end of the broadcast nets, and inserted 2,674
  buffers and swapped 933 cells to a faster threshold. Why the broadcast
  nets read slower on the global routes of release 1.1 has not been
  traced.
- **Hold stages and setup.** The hold stages time hold at FF alone and
  leave setup at SS to the final report and the sign-off, where it is met
  at +22.5 ps (tile) and +33.5 ps (top).
- **Final reports.** The finish stages' final timing reports read the
  constraints before the parasitics, unlike the hold stages and the
  sign-off. They are reports only, and no stage or check reads them.
- **Flow scripts.** Several flow scripts outside ``tools/`` still use
  options of the layout tool that OpenROAD lacks: the missed-only hold
  repair on the global routes (``flow/tile/route.tcl``,
  ``flow/tile/clock_tree.tcl``, ``flow/top/route.tcl``,
  ``flow/top/clock_repair.tcl``) and the timing extraction of the tool's
  own engine (the route, ECO and abstract stages and
  ``flow/hold_paths.tcl``).
- **Flat hold into the stub banks.** The worst flat hold path at FF, +4.8
  ps, runs from a tile into its stub bank, which neither level's own
  sign-off sees.
- **SRAM power.** The sign-off adds the specification's fixed power of each
  SRAM (2.5 and 0.6 mW) to the internal power of the macro's own typical
  view, about 3.2 mW, so it counts each SRAM at 3.8 to 5.7 mW. The block's
  power and the top's IR drop rest on that count and on typical-only views,
  and are estimates.
- **Bump pads.** The top's IR drop assumes 16 um bump pads on a 40 um grid,
  each over an M9 strap of its own net. The chip's bump plan must confirm
  them.
- **RTL match of the tile.** The sign-off proves the next state of 10,692
  of the 11,719 tile registers and leaves 1,027 compare points to 64 random
  runs of 20,000 cycles, which showed no difference (run T17).
- **DRC sample.** The sign-off's DRC runs the flow's deck on the windows
  that it draws, 37 of the tile's 182 and 397 of the top's 1,984. No other
  draw was run.
- **Extraction rules.** The kit has one set of extraction rules, which
  serves every corner, so the three SPEF files of each level are the same
  and the FF and SS timing differ only by the cells.

=====================
7  Hand-off
=====================

``make handoff`` of the release run wrote the views below into
``build/handoff/``, with their sizes and SHA-256 sums in
``build/handoff/manifest.tsv``. ``doc/integration.rst`` describes each view
and the constraints.

==============================================  ===========  ================================================================
File                                                  Bytes  SHA-256
==============================================  ===========  ================================================================
``refit_tile/refit_tile.gds``                    82,247,212  8601e57011a072801c77ef1261a963d0d671e42a9b4472b167355c9559c64646
``refit_tile/refit_tile.lef``                       120,130  032fdc7c4b1b8a71dd58490ce3d13305dc03c948b36dd1499edf4d5cc583911f
``refit_tile/refit_tile.v``                       7,459,568  587a509cf6ccc772e2047e677df5584c46855c0faec3a54ca51aa56c3e00dc6c
``refit_tile/refit_tile.slow.lib``                2,098,945  4672048439e5eb4ff18d81a0c18b874e390e3f532bcb11b48fdb1a2a46b1c9fd
``refit_tile/refit_tile.typical.lib``             2,075,278  e14cfbaaa60898f576e3afcaa11bb7def44eecadaff6821662d76adb643e4be6
``refit_tile/refit_tile.fast.lib``                2,073,216  c6b556c63f7ff47e3a1d083950d129bab7d7048cb79ca539fb9a41399545754c
``refit_tile/refit_tile.slow.spef``             104,612,912  e3d34a31ec6cf8889d74ccb4c3df75dd7733604e7654a7c31afb8e58a3a53c24
``refit_tile/refit_tile.typical.spef``          104,612,912  e3d34a31ec6cf8889d74ccb4c3df75dd7733604e7654a7c31afb8e58a3a53c24
``refit_tile/refit_tile.fast.spef``             104,612,912  e3d34a31ec6cf8889d74ccb4c3df75dd7733604e7654a7c31afb8e58a3a53c24
``refit_tile/refit_tile.func.sdc``                    5,509  bd5d8c7962dea8f20c5f61e624fea9cf025c6341a7eb9d077beb9871ae6bce66
``refit_tile/refit_tile.shift.sdc``                   2,313  48d38f5328434a38a2633ca19c1d0389a9c812ae86ff6055dfd98e683db6a000
``refit_tile/refit_tile.pins``                        1,211  1e4717e9a1cd3a243b839b814aca66d3dc692a64a3e639016e7523a0e30194ca
``refit_tile/slice_place.tcl``                        2,261  b286680ea31cb3d788615c36f48b079ffcc601d17490b078bc1595f73a8a2d2a
``refit_tile/slice_place.py``                        13,084  d4457e77d4e82df742587eb0516f5906c6535c87138e3369c5ec13137de6d614
``refit_tile/refit_tile.register_aliases.tsv``      831,655  25444f2cd974cbcaafd5f27736d35db6b87d555e51b8053d3bcde66472879806
``esker_trf/esker_trf.gds``                     139,557,836  0f51607209c8d6539b5ef05c1eb941e2ab3ee65d496732125a45c85ec1c0face
``esker_trf/esker_trf.v``                         2,394,149  0a5341334105a0c6596180a126608bb61eff29a3e8dba5f34be43526a760e3c6
``esker_trf/esker_trf.lef``                          94,464  8d691b4e7b8767d39cdde3fb9aca53dbb8e1496b8da82178503367df41bfedcd
``esker_trf/esker_trf.slow.lib``                  1,431,726  28143a0540e24619e964a3231978bd9d6860a16f340dcd56444b0ed324d18144
``esker_trf/esker_trf.typical.lib``               1,445,209  fa623b8ef6aeac7898a9556e09d6096f14d673b8d8f37e1346599eb9bc0cada4
``esker_trf/esker_trf.fast.lib``                  1,444,835  feb532bec8a944622a2e510b12a320022fa0bf07aafff1ec787260e5aa1eb86c
``esker_trf/esker_trf.slow.spef``                61,888,051  738a31f4b0b10655578465990889bc50cb44a06522616ae5fd744b50e050e973
``esker_trf/esker_trf.typical.spef``             61,888,051  738a31f4b0b10655578465990889bc50cb44a06522616ae5fd744b50e050e973
``esker_trf/esker_trf.fast.spef``                61,888,051  738a31f4b0b10655578465990889bc50cb44a06522616ae5fd744b50e050e973
``esker_trf/esker_trf.func.sdc``                      6,393  d6ea2b683543ef744e14836127a248c5f729973c872759652cc3c1fcb766816b
``esker_trf/esker_trf.shift.sdc``                     5,073  fe0c997e4ceb16554efa204f0aa80a4d228cd70c791b24d1f387bdc504a81a1e
``esker_trf/esker_trf.pins``                          1,737  da58df157819ceae25d7307f92c6c893c9172f604d63d7b07dee19e37102102e
``refit_tile/refit_tile.func.slow.sdc``             242,865  26264277df6db1059dd966a569c0f663cbd98f07a601aaf28b65b6ab0d1f103b
``refit_tile/refit_tile.func.typical.sdc``          242,887  c7284e6f34eed03b3a8d824b366b7af1f0c5852b8d864386b65b5c370b47f843
``refit_tile/refit_tile.func.fast.sdc``             242,862  20bf16e95831626ebfd6e85095ff5c3ab620528175730a6d654ebe1f54e69838
``refit_tile/refit_tile.shift.slow.sdc``            243,638  ebdd6730f1c19ac50dd7ad94166295f3a7abdae135500bd480581460a411a56f
``refit_tile/refit_tile.shift.typical.sdc``         243,660  7d030e9d52e60cc798a8f5195c6067a411e6c4af4ae7723236f37bddcb0254a6
``refit_tile/refit_tile.shift.fast.sdc``            243,635  0a697f575edccc9c765557486d7d1fbfe7697c644942f5fac173ead1da4a1649
``esker_trf/esker_trf.func.slow.sdc``               184,308  854491b3c8bd894ef0dfca90aa22cb261a9805ca71a78ccd050a0f8eeac5f3ab
``esker_trf/esker_trf.func.typical.sdc``            184,127  d30f8b111d009d3ff3c68cb3ffbc135c3d70900c97566f48faae85e79b72bbf3
``esker_trf/esker_trf.func.fast.sdc``               183,976  7ced83e9d3ee8c7f2b20e7e6764b3ef4c4b7bc028e841ab82e714593ce3869cb
``esker_trf/esker_trf.shift.slow.sdc``              183,988  b41cb929aefa05697147c8f8c72f80551e0bf491a0f02083d348eeaae3c3b888
``esker_trf/esker_trf.shift.typical.sdc``           183,990  ce2f4df4a4eebaafc8c861e81a63af314dfed9c79a53e6a9478ad0b36962b2b8
``esker_trf/esker_trf.shift.fast.sdc``              183,988  f97101f7025602bb9aef36488b1242e262e50b181e9596e39df18dafaea1622f
==============================================  ===========  ================================================================

The routed netlists, LEF views, Liberty views and written constraint files
are those of runs T16 and P21. The GDS files differ from theirs only in
the dates that the writer puts into the headers, and the SPEF files only
in their ``*DATE`` line (``runs/release_1_1.rst``). The three SPEF files of
each level are the same, because the kit has one set of extraction rules,
which serves every corner.

***********
Release 1.0
***********

=============
1  Release
=============

Release 1.0 of ESKER-TRF is built from commit 283627a. Its RTL,
constraints, flow and sign-off configuration are those of commit 5e2bcbc,
which was first signed off by ``make signoff`` from an empty build folder
(runs T11 and P16, ``runs/signoff_from_empty.rst``). The commits between
5e2bcbc and the release commit changed only documents, run records, layout
pictures, the sign-off record ``runs/signoff.csv`` (to the figures of T11
and P16) and the wording of the cell count row of ``signoff/pending``,
which names no sign-off check.

The commits after the release commit change only documents, run records
and a generator of figures for them, and no file that the build reads:

- f7fed53 adds ``doc/integration_figures.py``, which reads the figures of
  the integration notes from a build folder, and b48b01d gives its output
  a header line and clean reStructuredText;
- the commit that follows them brings these notes, the integration notes,
  the README, the run table and the records ``runs/release_1_0.rst`` and
  ``runs/release_1_0_figures.rst`` to the figures of the release run.

The layouts of the release run are the same, bit for bit, as those of runs
T11 and P16: the routed tile and top gave final DEF files and netlists with
the same SHA-256 sums. The release run is recorded as runs T13 (tile) and
P17 (top) in ``runs/release_1_0.rst``.

=====================
2  What was run
=====================

The release run was made in a fresh clone of the release commit, with
``build/`` an empty folder under ``/var/cache``. One background command ran
the steps below in order, each with its own log. The flow's stages ran at 6
threads (``TOOL_THREADS``), the sign-off runs at 8 cores (``-j 8``), on a
machine of 15 cores and 47 GB.

======================================================  ===============  ========  ===========================================
Step                                                    Started (UTC)    Time      Result
======================================================  ===============  ========  ===========================================
``make signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=1``        21:10, Dec 24    128 min   exit 0: SIGNOFF PASS on both levels, 12 of
                                                                                   12 own checks passed
``make handoff``                                        23:19            3 min     exit 0: 39 views, 12 written constraint
                                                                                   files within 0.001 ps, the changed budget
                                                                                   failing as it must
``signoff run signoff/refit_tile.toml -j 8 --release``  23:22            36 min    exit 0: SIGNOFF PASS, 28 passed
``signoff run signoff/esker_trf.toml -j 8 --release``   23:59            65 min    exit 0: SIGNOFF PASS, 30 passed
======================================================  ===============  ========  ===========================================

Within ``make signoff`` the tile's flow took 5 minutes from the RTL to its
GDS and views, the top's 6 minutes to its GDS, the tile's sign-off run 40
minutes, the top's 69 and ``make checks`` 9.

The two ``--release`` steps were first started with ``--record`` as well,
which the command refused before any check ran (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your
own``). They were started again at once without it, in the same clone and
build folder. The record ``runs/signoff.csv`` had been written by ``make
signoff`` in that clone and was the same as the committed one.

``make signoff`` built both levels from the RTL to GDS with their views,
ran ``signoff run`` whole on the tile and then on the top, and ran ``make
checks``, the project's own checks on the routed design. ``make handoff``
gathered the hand-off (section 6), had the timer write the stand-alone
constraint files and compared them with the project's own. The two
``--release`` runs judged each level again, whole, at the sign-off's release
bars, under which an open item fails the run. The top's run reads the
tile's report for its ``levels`` check, so the tile's ran first.

=====================
3  Verdicts
=====================

The last lines of the four sign-off runs read::

    make signoff, tile:    SIGNOFF PASS refit_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    make signoff, top:     SIGNOFF PASS esker_trf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    --release, tile:       SIGNOFF PASS refit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    --release, top:        SIGNOFF PASS esker_trf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``--release`` runs judge one item more than the runs of ``make
signoff``: the ``record`` check, which compared 16 figures of the tile and
18 of the top with ``runs/signoff.csv`` and passed. The top's ``levels``
check read the tile's report of its ``--release`` run, which said PASS.
The whole release run took 235 minutes.

Every own check of ``make checks`` passed (12 of 12 checks), and all twelve
written constraint files gave every port the slack of the project's own
constraints within 0.001 ps, while the file with one budget moved by
2 ps failed its comparison, as it must.

=====================
4  Signed off
=====================

Both levels are signed off: the release run gave SIGNOFF PASS on the tile
and on the top at the release bars. The targets of the specification and
the figures of the release run are given below. Slacks, drop, power, DRC
and LVS are the sign-off's; insertion, skew, slew, flat timing, utilization,
channels, SLVT share, the slice check, scan shift and the four-state reset
run are the project's own checks, because the sign-off does not measure
them.

=================================  ========================================  ==============================================  ========
Target                             Specification                             Measured                                        Run
=================================  ========================================  ==============================================  ========
Core clock, tile                   1.125 GHz, setup at SS, hold at FF        setup +22.5 ps, hold +3.5 ps                    T13
Core clock, top                    1.125 GHz, setup at SS, hold at FF        setup +26.0 ps, hold +10.8 ps, the tiles by     P17
                                                                             their timing views
Flat timing across the levels      setup and hold met in both modes          setup +8.4 ps (``func`` SS), hold +5.8 ps (FF)  P17
Capture timing (scan)              setup and hold met at SS and FF           setup +799.4 ps, hold +5.8 ps                   P17
Insertion delay                    595 ps, 714 ps divided                    571.8 ps, 587.9 ps divided (flat, SS)           P17
Skew                               100 ps across levels, 80 ps in a tile     87.4 ps (``func``), 79.1 ps (``shift``),        P17
                                                                             32.3 ps in a tile
Clock-path slew                    100 ps                                    95.6 ps at SS, 87.9 ps at FF                    P17
Tile utilization                   58%                                       57.5%                                           T13
Outline                            16,850 um2 tile, 194,500 um2 top          16,841 um2, 193,956 um2                         T13, P17
Channels between tiles             12 um                                     11.988 um                                       P17
SLVT share                         32% per level                             22.2% tile, 12.6% top                           T13, P17
Static IR drop                     1% tile, 2% top, per rail                 tile 0.76% VDD, 0.50% VSS; top 1.62% VDD,       T13, P17
                                                                             1.57% VSS (estimate)
Power, workload at TT                                                        tile 21.0 mW, block 258.2 mW (estimate)         T13, P17
Slice placement                    98% within 1 um                           100.0% (largest distance 1.026 um)              T13
RTL match                          every register paired                     11,719 of 11,719 tile registers paired, none    T13, P17
                                                                             differing; 3,069 of 3,069 at the top
DRC, LVS                           no error beyond a stock block's           0 violations; LVS passes at both levels         T13, P17
Scan shift                         every chain                               4 tile and 36 top chains, 0 mismatches          T13, P17
Four-state reset                   no control output unknown                 0 unknown samples, RTL and routed netlists      P17
Sustained rate                     one track per 2 cycles                    2.0 cycles per track                            bench
Latency                            at most 209 cycles                        207 cycles                                      bench
Coverage                           90% of lines and branches                 100% and 100%                                   bench
=================================  ========================================  ==============================================  ========

The ``func`` mode runs at 1.125 GHz and the ``shift`` mode at 100 MHz.
Timing is signed off at SS (0.63 V, 100 C) for setup and at FF for hold,
with 5% OCV, 27 ps of setup and 8 ps of hold uncertainty, and the SRAMs
derated by 10% because their views are typical only.

=============================
5  Open and weak items
=============================

One item of the specification is not met. It stands in the project's
pending list (``signoff/pending``) and is not a sign-off check:

- **Cell count.** The routed tile has 58,361 cells against the estimate of
  30,000, and the flat block about 491,000 (24,420 at the top) against about
  256,000 (runs T13 and P17). The tile holds 11,719 registers where the
  estimate counted 7,200: the 14-stage ring carries the seed word as well
  (5,558 registers), the slot register file holds 1,904, the gain and
  reciprocal pipeline about 2,040, where every product is split from its
  rounding and saturation, and the sequencer about 1,040 (specification,
  section 10.4). Scan flops, the clock trees, repair and hold buffers come
  on top. The specification plans the sizes from the first synthesis
  (52,700 a tile and 9,600 at the top).

The items below pass their limits, but with little margin or on
assumptions:

- **Hold buffers at the top.** The top's routed repair pads every path end
  under its hold margin of 10 ps, which inserts 6,838 hold buffers (run
  P17). Buffering only the ends that miss the margin needed about 1,700 in
  partial runs (P13, P15), but has had no whole run and is not released.
- **Root of the divided tree.** The divider takes its clock from a tap that
  follows the tile's mean insertion, while the root of the divided tree does
  not move with it. With a tile of another insertion (run P15) this left a
  long wire between them, and skew rose to 194 ps and clock slew to 209 ps.
  The release is not affected, but a change of the tile needs both moved
  together.
- **Tile hold.** The tile's own hold at FF is +3.5 ps (run T13), while flat
  timing, which reads the tiles in place, can read hold inside a tile 4 to 6
  ps worse than the tile alone. The block's flat hold is +5.8 ps at FF (run
  P17).
- **Clock slew.** The worst clock-path transition is 95.6 ps at SS against
  the 100 ps that the constraints set (run P17), at a leaf buffer of a
  register group's tree.
- **SRAM power.** The sign-off adds the specification's fixed power of each
  SRAM (2.5 and 0.6 mW) to the internal power of the macro's own typical
  view, about 3.2 mW, so it counts each SRAM at 3.8 to 5.7 mW. The block's
  power of 258.2 mW and the top's IR drop rest on that count and on views
  that are typical only, and are estimates.
- **RTL match of the tile.** The sign-off pairs all 11,719 tile registers
  with the RTL and finds none differing, but it proves the next state of
  10,692 of them and leaves 1,027 compare points, the products and sums of
  the chi-square accumulator among them, to 64 random runs of 20,000 cycles,
  which showed no difference ("not a full proof", run T13). The routed
  netlist is proved equal to the synthesized one for all 11,719 registers.
- **Bump pads.** The top's IR drop assumes 16 um bump pads on a 40 um grid,
  each over an M9 strap of its own net. The chip's bump plan must confirm
  them.

The release has no SRAM views beyond the platform's typical example
memories; a chip built from it needs memories of the same pins and size
with views at every corner, and its timing and IR drop checked again
(``doc/integration.rst``, section 7).

=====================
6  Hand-off
=====================

``make handoff`` wrote the views below into ``build/handoff/``, with their
sizes and SHA-256 sums in ``build/handoff/manifest.tsv``. The sums are those
of the release run. ``doc/integration.rst`` describes each view and the
constraints.

==============================================  ===========  ================================================================
File                                                  Bytes  SHA-256
==============================================  ===========  ================================================================
``refit_tile/refit_tile.gds``                    82,509,410  8631aae3856e8216edd25d20a89914291315eb3f7a9a0405ce16b83e2cb61572
``refit_tile/refit_tile.lef``                       120,130  032fdc7c4b1b8a71dd58490ce3d13305dc03c948b36dd1499edf4d5cc583911f
``refit_tile/refit_tile.v``                       7,497,217  fd47c39ac0d828d3ebd367b95fc957f5aa8570f6d3aa17d898b3354fd14ea3c0
``refit_tile/refit_tile.slow.lib``                2,093,062  8b1839670ec8cbbf362c3962af7e2822ce47eed495f3f2cea691262f81384bf2
``refit_tile/refit_tile.typical.lib``             2,070,244  f0d29657aeb9c73a016cbe98a9f06519e36d9cacf13bbc8a861da6781cddb5e4
``refit_tile/refit_tile.fast.lib``                2,069,145  9318150fd6e75b89368b951831e319caadca0b3848d77c5471a6bf4f5d9500f4
``refit_tile/refit_tile.slow.spef``             104,973,150  cf2df4cae3eb3408dca546b32561dc2c25e359d36af2f4ed8250f8479c8309e0
``refit_tile/refit_tile.typical.spef``          104,973,150  cf2df4cae3eb3408dca546b32561dc2c25e359d36af2f4ed8250f8479c8309e0
``refit_tile/refit_tile.fast.spef``             104,973,150  cf2df4cae3eb3408dca546b32561dc2c25e359d36af2f4ed8250f8479c8309e0
``refit_tile/refit_tile.func.sdc``                    5,509  bd5d8c7962dea8f20c5f61e624fea9cf025c6341a7eb9d077beb9871ae6bce66
``refit_tile/refit_tile.shift.sdc``                   2,313  48d38f5328434a38a2633ca19c1d0389a9c812ae86ff6055dfd98e683db6a000
``refit_tile/refit_tile.pins``                        1,211  1e4717e9a1cd3a243b839b814aca66d3dc692a64a3e639016e7523a0e30194ca
``refit_tile/slice_place.tcl``                        2,261  b286680ea31cb3d788615c36f48b079ffcc601d17490b078bc1595f73a8a2d2a
``refit_tile/slice_place.py``                        13,084  d4457e77d4e82df742587eb0516f5906c6535c87138e3369c5ec13137de6d614
``refit_tile/refit_tile.register_aliases.tsv``      831,655  25444f2cd974cbcaafd5f27736d35db6b87d555e51b8053d3bcde66472879806
``esker_trf/esker_trf.gds``                     139,724,468  63d93afa35c827a78faa38aa4d251a900fce8d982df02d541823d100d10a954e
``esker_trf/esker_trf.v``                         2,692,110  45c43f0eb82ee48a1d18fbb4982b54afa9e50fe0b4a26e925b6b553473af5221
``esker_trf/esker_trf.lef``                          94,464  8d691b4e7b8767d39cdde3fb9aca53dbb8e1496b8da82178503367df41bfedcd
``esker_trf/esker_trf.slow.lib``                  1,432,236  9e3b6d6b8254b56a438b5e39dc69047171ea917a25c4348a28969a41e3fe25da
``esker_trf/esker_trf.typical.lib``               1,451,546  f10d2f367971d6bceffab2c674cb42859853d02449b113ad2aaba08a407491a8
``esker_trf/esker_trf.fast.lib``                  1,469,716  1ef76b84abc8c494cf9be8510a0472962892f89aa2d6906928243ecf9f6da04b
``esker_trf/esker_trf.slow.spef``                61,590,277  d3ae2ba75d1c291fe1e54c22ee58b3f006d8b5c6feca0dd938d6ca38c1c92535
``esker_trf/esker_trf.typical.spef``             61,590,277  d3ae2ba75d1c291fe1e54c22ee58b3f006d8b5c6feca0dd938d6ca38c1c92535
``esker_trf/esker_trf.fast.spef``                61,590,277  d3ae2ba75d1c291fe1e54c22ee58b3f006d8b5c6feca0dd938d6ca38c1c92535
``esker_trf/esker_trf.func.sdc``                      6,393  d6ea2b683543ef744e14836127a248c5f729973c872759652cc3c1fcb766816b
``esker_trf/esker_trf.shift.sdc``                     5,073  fe0c997e4ceb16554efa204f0aa80a4d228cd70c791b24d1f387bdc504a81a1e
``esker_trf/esker_trf.pins``                          1,737  da58df157819ceae25d7307f92c6c893c9172f604d63d7b07dee19e37102102e
``refit_tile/refit_tile.func.slow.sdc``             242,865  fe9fe28790530911b08811803f5ce51f47faca0faeddaf9a1868833ffb07452d
``refit_tile/refit_tile.func.typical.sdc``          242,862  ac9f06fb47cd02c2491e102d10eed0e77217d18d82013c5e030e6da7ef8134f6
``refit_tile/refit_tile.func.fast.sdc``             242,865  9ab86419451332d229c0d7a444cd94a334c5c52862ae6c3ee52e3864d606b061
``refit_tile/refit_tile.shift.slow.sdc``            243,638  2ddf813569d3fe56f3038e1e0cd3f452f168f9b5092540ee5904aac792ec648e
``refit_tile/refit_tile.shift.typical.sdc``         243,635  2cf00a6535f9e03079c6cf67ae0d7a2924defe23d12e950628a01baf0f0360fa
``refit_tile/refit_tile.shift.fast.sdc``            243,638  6ace9ee1e6c28d967dcbabd1f5a987b87a069ba9ccd4494790b03e6aa6fdcfd6
``esker_trf/esker_trf.func.slow.sdc``               184,332  2402bfe5b04b7c8ca79ae70c8d89ef7d7a6cf9a7271d8e8e2ae60ea6e0a8c444
``esker_trf/esker_trf.func.typical.sdc``            184,171  3ff1c22f87411324f4260bdf5003595f578d1417ea5c3259a86ad1770b4a5bcb
``esker_trf/esker_trf.func.fast.sdc``               184,000  03d2a112f11b3a2aeb202a1e57b9a9247ea750dd8e1aff1325e3c86397673fc1
``esker_trf/esker_trf.shift.slow.sdc``              184,000  63df0f148019250f108baa1c9004d3e96eca18020216329142f6276623effd3e
``esker_trf/esker_trf.shift.typical.sdc``           183,990  5dbe13577f4c5007017d4c58c1a9a4ca2579b3fc86245dee2e4338d5b0a80813
``esker_trf/esker_trf.shift.fast.sdc``              184,000  7c6903a1f75491fb3c70c6bf3b3c074abbe95080221e9f91aba35f7b94ec3b7a
==============================================  ===========  ================================================================

The GDS and SPEF files differ in their bytes from those of runs T11 and P16
only by the dates that their writers put in the headers: the layouts read
the same by a geometric comparison, and the SPEF files differ in their
``*DATE`` line alone. The three SPEF files of each level are the same,
because the kit has one set of extraction rules, which serves every corner.

