.. ===========================================================================
.. eco_stage.rst : metal-only ECO stage on planted changes
.. ===========================================================================

#####################################################
Runs M1 to M7: Metal-Only ECO on Spare Cells
#####################################################

1  Result
=========

The ECO stage was run on a change planted in the update sequencer, on the
routed tile of run T20 and the routed top of run P25, which hold the spare
cells. The change took one spare flop and five spare gates of the tile,
changed no cell of the frozen layout and rerouted 13 nets. The tile's
sign-off (run M1) passed every check that was run, among them ``frozen``,
``equiv``, ``rtl``, ``routing``, ``drc`` and ``slack``. The top's sign-off on
the changed tile (run M2) passed its timing, clock, macro and LVS checks,
and the own checks on both levels in place passed, flat timing, scan shift
and the four-state reset run among them. A second planted change, in the
top (run M3, section 5), went through the layout step cleanly but missed
setup by 21.0 ps in the step's own timing report.

The change was made in a scratch copy of the project, outside the
repository, and is printed below so that it can be repeated. It adds one
register and a term to the next state of ``trk_ready_q``. It is not
committed to ``rtl/`` or ``eco/``::

    --- a/rtl/update_sequencer.sv
    +++ b/rtl/update_sequencer.sv
    @@ -240,12 +240,15 @@
       // Look-ahead ready
       // --------------------------------------------------------------------------
       logic trk_ready_q;
    +  logic first_beat_q;

       always_ff @(posedge clk) begin
         if (!rst_n) begin
    -      trk_ready_q <= 1'b0;
    +      trk_ready_q  <= 1'b0;
    +      first_beat_q <= 1'b0;
         end else begin
    -      trk_ready_q <= !slot_valid[READY_STAGE] || slot_final[READY_STAGE] || !slot_valid[READY_STAGE-1] || slot_final[READY_STAGE-1];
    +      trk_ready_q  <= (!slot_valid[READY_STAGE] || slot_final[READY_STAGE] || !slot_valid[READY_STAGE-1] || slot_final[READY_STAGE-1]) && !first_beat_q;
    +      first_beat_q <= trk_valid && !trk_last;
         end
       end

The ECO folder was written by ``make eco-new ECO=planted LEVEL=tile``,
with the patch added as ``eco/planted/rtl.patch``. ``make eco-planted``
then built the patched copy, its synthesis, the change list, the changed
tile, its GDS and views and the top's GDS in 5 minutes 19 seconds at 4
threads. The start sums were those of the final DEF files of T20
(``1065786f...a9ddc``) and P25 (``e0fbcdd8...5bcf``) and of P25's netlist
(``d4388cd3...2abb``).

2  Change list
==============

Synthesis of the patched RTL gave 52,794 cells and 11,720 registers, one
more than the frozen tile. The change list derivation found the compare
points and spares listed below (``changes.rpt``)::

    changed compare points                1
      register     u_sequencer.trk_ready
    new registers                         1
      u_sequencer.first_beat_q
    gates of the new netlist              2
    gates after the remap                 5
    spares used                           6
    register  spare_30_flop_0              SDFHx1_ASAP7_75t_R         2.6 um  u_sequencer.first_beat_q
    gate      spare_30_nand2_1             NAND2x1_ASAP7_75t_R        4.5 um
    gate      spare_30_inv1_0              INVx1_ASAP7_75t_R          3.2 um
    gate      spare_30_nor2_1              NOR2x1_ASAP7_75t_R         0.8 um
    gate      spare_27_nand2_1             NAND2x1_ASAP7_75t_R        8.4 um
    gate      spare_27_inv2_0              INVx2_ASAP7_75t_R         10.9 um
    rewired   u_sequencer.trk_ready$_SDFF_PP0_/D

The fan-in of the two changed points stopped at three frozen nets and the
new register after two gates of the new netlist, an AND3 and an AND2. Their remap onto the spare
masters gave three gates for the ready term and two for the new
register's data input. The distances are those from each spare to the mean
place of the cells that it joins.

3  Layout change
================

The layout step applied 22 changes, touching 12 nets, and routed them in
2.2 seconds of detailed routing, which left one violation after its first
iteration and none after the second. The sign-off's ``frozen`` check measured 13
rerouted nets, one more than the step touched, since the router also moved
a neighbouring wire. The figures are compared below.

========================================  ===================  ===================
Figure                                    Before (T20, P25)    After (M1, M2)
========================================  ===================  ===================
cells_added, removed, resized, moved      n/a                  0, 0, 0, 0
nets_rerouted                             n/a                  13
Free spares in the tile                   525                  519
Tile cells, registers                     59,395, 11,719       59,395, 11,720
Tile utilization                          57.9%                57.9%
Tile sign-off setup SS, hold FF           +20.4 ps, +7.1 ps    +20.4 ps, +7.1 ps
Top sign-off setup SS, hold FF            +31.4 ps, +5.9 ps    +31.4 ps, +5.9 ps
Flat setup SS, hold FF (``func``)         not run              +20.9 ps, +3.6 ps
Flat hold SS (``func``)                   not run              +13.1 ps
Clock insertion, skew, slew SS            not run              568.1, 61.8, 85.8 ps
Scan shift mismatches, tile and top       not run              0, 0
Four-state reset, unknown samples         not run              0
Tile DRC, routing violations, opens       not run              0, 0, 0
========================================  ===================  ===================

The ECO's own flow report read setup +20.9 ps at SS and hold +6.4 ps at FF
on the sign-off's extraction, against the sign-off's +7.1 ps.

4  Runs and times
=================

The steps took the times below, with other runs sharing the machine.

=============================================  ============
Step                                           Time
=============================================  ============
Patched copy and register names                3 s
Synthesis of the patched tile                  36 s
Change list, with the remap                    46 s
Layout change and its final timing report      54 s
Tile GDS, views of three corners               97 s
Top GDS with the changed tile                  82 s
Tile sign-off, 21 checks, 4 jobs               31 min
Top sign-off, 12 checks, 4 jobs                7 min
Top sign-off, LVS of the merged GDS, 4 jobs    11 min
Flat timing, clocks, capture, spares checks    7.5 min
Scan shift and four-state reset checks         51 s
=============================================  ============

The sign-off runs and their last lines were::

    signoff run eco/planted/refit_tile.toml --only lock,design,size,equiv,rtl,structure,crossings,frozen,
        placement,grid,routing,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals -j 4
    SIGNOFF PARTIAL refit_tile (not signed off): 21 passed; not applicable: lock; not run: bench, coverage,
        mutants, gatesim, macros, antenna, power, ir, rebuilt, levels, faults, record

    signoff run eco/planted/esker_trf.toml --only frozen,macros,placement,corners,parasitics,slack,clocks,
        electrical,sdc,constrained,exceptions,levels,goals -j 4
    SIGNOFF FAIL esker_trf (not signed off): 10 passed; failed: frozen, levels, goals; ...

The top's LVS ran apart on the same configuration, on the top's GDS with
the changed tile merged, and passed (``PASS  lvs  7 of 7 items passed,
698 s``). The checks ``equiv`` and ``rtl`` of M1 matched all 11,720
registers, the spare flop to ``first_beat_q`` among them::

    PASS  equiv        5 of 5 items passed, 490 s
    PASS  rtl          6 of 6 items passed, 1038 s
            note: not a full proof: 1029 of 35416 compare points rest on 20000 random cycles

5  Top ECO
==========

A second change was planted in the top's stream parser (run M3) to take
the stage through its top path. It adds a register ``gap_q`` that holds a
first beat, and drops ``in_valid_q`` in the cycle after it::

    -      in_valid_q <= accept;
    +      in_valid_q <= accept && !gap_q;
    +      gap_q      <= s_axis_tvalid && !s_axis_tlast;

The first derivation stopped with ``no spare for INVx1_ASAP7_75t_R within
25 um of (168.0, 132.3) um; the nearest is 28.3 um away``, as the top's
spares stand by units. The top's reach was then set to 75 um. The change
took one spare flop and five gates (``spare_16``, ``spare_08`` and
``spare_19``), the layout step changed no cell and rerouted 15 nets with
no routing violation or wiring fault, and ``make eco-planted_top`` took 3
minutes 16 seconds.

The step's own timing report missed setup at SS by 21.0 ps, on the new
register's data input::

    s_axis_tvalid (in)                               1002.7
    load_slew12250/Y (BUFx6f_ASAP7_75t_SL)           1069.5
    spare_08_nand2_0/Y (NAND2x1_ASAP7_75t_R)         1096.2
    spare_08_nor2_0/Y (NOR2x1_ASAP7_75t_R)    21.4 fF, slew 331.9 ps   1245.2
    spare_16_flop_0/D (SDFHx1_ASAP7_75t_R)           1269.6
    slack (VIOLATED)                                  -21.0

The two gates of that input were drawn to the port buffers that feed them,
so that an x1 NOR drives the 25 um to the spare flop. Spares are chosen by
distance alone, and the stage leaves timing to the sign-off, which was not
run on M3. A choice that keeps the gates by their load, where the frozen
net's own buffer drives the long wire, was made in runs M4 to M7 (section
7).

6  Failures and what was not checked
====================================

The first top run failed ``frozen`` with ``frozen.start is the final layout
itself``. The top of a tile ECO keeps its layout, and its configuration had
named the frozen top DEF as both start and final layout. The configuration
now holds the top to its frozen netlist and ports, and the ECO writes its
own copy of the top DEF. ``frozen`` alone then passed on M2 (``ports`` and
``netlist``, 0 changes). ``levels`` failed because M1 was not a whole run,
and ``goals`` because the bench figures were not measured. Neither is a
fault of the change.

Each stop of the stage was seen to fail on a bad input. A copy of the
layout step that moved ``spare_00_nand2_0`` by one site stopped with
``cell moved: spare_00_nand2_0 14256 13500 R0 to 14310 13500 R0``. A start
sum with one changed digit stopped the build at ``sha256sum --check``. On a
netlist edited by hand, the derivation stopped on a new register behind
``u_gain.compute_gates[0].u_gate.u_icg``, and on a buffer whose nearest
spare lay 34.9 um away.

The spare flop that now holds ``first_beat_q`` stays off the scan chains,
as every spare flop is, so the changed tile has one functional register
that scan does not reach. The spare-cell check counted 519 free spares and
left the six used ones out by the list that the change list wrote.

The frozen layouts were not rebuilt by ``make`` in this run. Their files
were taken from T20 and P25 and held as they were (``make -o``), because
the flow scripts of the scratch copy had moved on since those builds, and
the checked sums tie the run to them. The bench, coverage, mutants and
gate-level simulation were left out, because the locked testbench fails on
the changed ``trk_ready`` by design. Power, IR drop, antennas, and at the
top DRC, routing, equivalence and structure, were not run. The top's
layout is the frozen one there, and only its GDS was merged again.

7  Runs M4 to M7: Spare Choice by Load and Timing Stop
======================================================

The stage was changed after run M3 in three ways (Specification, sections
12.2 and 12.3). Gates are now chosen from the sinks back, so that a gate
that drives a register input stands at that register, and a spare BUFx4
drives any new net longer than 25 um. A new register takes only a spare
flop on its own clock root. The routed change is extracted and timed in
both modes at both corners, one corner a session, before any final view is
written, and the step fails on a slack below 0 ps. Four trial runs were
made on the layouts of runs T21 and P26 in the project's build, with
``make eco-new`` and ``make eco-NAME TOOL_THREADS=4``, while ``make`` took
the frozen stages as up to date. The ECO folders were not committed, and
their patches are printed below.

7.1  Changes
------------

Run M4 is the tile change of run M1 (section 1), as the same patch. Run M5
is the parser change of run M3 (section 5), with the reset of ``gap_q``
written out::

    --- a/rtl/stream_parser.sv
    +++ b/rtl/stream_parser.sv
    @@ -119,11 +119,15 @@
         in_state_q <= state_q;
       end

    +  logic gap_q;
    +
       always_ff @(posedge clk) begin
         if (core_reset) begin
           in_valid_q <= 1'b0;
    +      gap_q      <= 1'b0;
         end else begin
    -      in_valid_q <= accept;
    +      in_valid_q <= accept && !gap_q;
    +      gap_q      <= s_axis_tvalid && !s_axis_tlast;
         end
       end

Run M6 adds a register on ``ctrl_clk`` in the register block, which holds
``awready`` low for one cycle after a write response is taken::

    --- a/rtl/register_block.sv
    +++ b/rtl/register_block.sv
    @@ -164,17 +164,21 @@
       assign aw_full_next = b_take ? 1'b0 : (aw_full_q | aw_take);
       assign w_full_next  = b_take ? 1'b0 : (w_full_q | w_take);

    +  logic b_taken_q;
    +
       always_ff @(posedge ctrl_clk) begin
         if (ctrl_reset) begin
           aw_full_q <= 1'b0;
           w_full_q  <= 1'b0;
           awready_q <= 1'b0;
           wready_q  <= 1'b0;
    +      b_taken_q <= 1'b0;
         end else begin
           aw_full_q <= aw_full_next;
           w_full_q  <= w_full_next;
    -      awready_q <= ~aw_full_next;
    +      awready_q <= ~aw_full_next & ~b_taken_q;
           wready_q  <= ~w_full_next;
    +      b_taken_q <= b_take;
         end
       end

Run M7 is a change list written by hand for the tile, with no patch. It
hangs the spare NAND2x1 and INVx1 of island 00, at (15, 13) um, on the data
input of ``u_cov.lane[0].u_lane.s11_update_q[17]``, the endpoint of the
tile's worst setup path at (82, 83) um. The pair keeps the function, with
the NAND2's second input on the island's high tie::

    create   eco_net_1
    create   eco_net_2
    connect  spare_00_nand2_0  A  _039300_
    connect  spare_00_nand2_0  B  spare_00_hi
    connect  spare_00_nand2_0  Y  eco_net_1
    connect  spare_00_inv1_0   A  eco_net_1
    connect  spare_00_inv1_0   Y  eco_net_2
    connect  u_cov.lane\[0\].u_lane.s11_update_q\[17\]$_DFF_P_  D  eco_net_2

7.2  Spares and routing
-----------------------

The spares that the derivation took are listed below for the two top
runs. In M5 both gates at register inputs now stand by their registers,
and the new register's data comes from a NOR2 of island 19, 5.8 um from the
spare flop of island 16. Run M6 took ``spare_19_flop_0``, one of the two
spare flops on ``ctrl_clk``, 51.3 um from ``awready_q``, although spare
flops on ``clk`` lay closer. Its output runs 44.7 um to the gates at
``awready_q``, so a BUFx4 of island 16 drives it, and the frozen net
``_12153_``, driven by an x1 gate, reaches the NAND2 at the spare flop
through a BUFx4 of island 19. The lines of ``changes.rpt`` were::

    M5  register  spare_16_flop_0    SDFHx1    9.9 um  u_stream_parser.gap_q on clk
        gate      spare_16_nor2_0    NOR2x1    7.3 um  at register input
        gate      spare_16_inv1_0    INVx1     3.0 um  at mean
        gate      spare_16_nand2_0   NAND2x1   1.5 um  at mean
        gate      spare_19_nor2_0    NOR2x1    5.8 um  at register input
        gate      spare_19_nand2_0   NAND2x1   9.4 um  at mean
    M6  register  spare_19_flop_0    SDFHx1   51.3 um  u_register_block.b_taken_q on u_clock_divider.u_select/Y
        gate      spare_16_inv2_0    INVx2     3.5 um  at register input
        gate      spare_19_nand2_0   NAND2x1   6.6 um  at mean
        gate      spare_09_nor2_0    NOR2x1   18.2 um  at register input
        gate      spare_09_inv1_0    INVx1    21.3 um  at mean
        gate      spare_09_nand2_0   NAND2x1  11.5 um  at mean
        buffer    spare_16_buf4_0    BUFx4     2.5 um  drives eco_net_1, 44.7 um
        buffer    spare_19_buf4_0    BUFx4    22.8 um  drives a branch of _12153_

Run M4 took the spare flop and five gates of island 30, all within 3.2 um
of their anchors, where M1 had taken two gates of island 27 up to 10.9 um
away. No run changed, added or moved a cell, and each routed without a
violation or a wiring fault after its last detailed routing iteration.
The figures are listed below.

=====  =====  ============  ===========  ===========  ================
Run    Level  Spares used   Changes      Nets         Detailed route
                                         rerouted
=====  =====  ============  ===========  ===========  ================
M4     tile   6             22           11           2.1 s
M5     top    6             23           14           9.2 s
M6     top    8             28           16           4.1 s
M7     tile   2             8            5            2.6 s
=====  =====  ============  ===========  ===========  ================

7.3  Timing
-----------

The timing stop gave the worst slacks below, in ps, with the sign-off's
extraction and one corner a session. The frozen layouts' own final reports
read +20.9 ps setup at SS and +7.1 ps hold at FF in the tile, and +30.5 ps
and +6.1 ps at the top, so none of the passing changes moved the worst
setup at SS or the worst hold at FF of its level. The last column gives the worst setup and hold of the
data inputs that the change list rewired, over both modes and corners.

=====  ==============  ==============  ===============  ===============  =================
Run    func SS         func FF         shift SS         shift FF         Rewired inputs
       setup, hold     setup, hold     setup, hold      setup, hold      setup, hold
=====  ==============  ==============  ===============  ===============  =================
M4     +20.9, +11.5    +166.4, +7.1    +5666.5, +11.5   +5810.9, +7.1    +76.5, +25.8
M5     +30.5, +14.5    +180.1, +6.1    +700.3, +14.5    +781.3, +6.1     +108.4, +27.7
M6     +30.5, +14.5    +191.8, +6.1    +700.3, +14.5    +781.3, +6.1     +395.0, +69.7
M7     -326.0, +11.5   +167.5, +7.1    +5666.3, +11.5   +5812.0, +7.1    -326.0, +245.6
=====  ==============  ==============  ===============  ===============  =================

The new register of M5 now meets setup by 153.5 ps at SS, where M3 missed
by 21.0 ps. Its NOR2 drives 1.6 fF instead of 21.4 fF, and the frozen
BUFx6f of the port drives the long wire::

    s_axis_tlast (in)                           12.2 fF  slew 47.9   996.6
    rebuffer9271/Y (BUFx12f_ASAP7_75t_SL)       22.9 fF  slew 24.9  1030.9
    rebuffer564/Y (BUFx6f_ASAP7_75t_SL)         23.3 fF  slew 40.4  1079.0
    spare_19_nor2_0/Y (NOR2x1_ASAP7_75t_R)       1.6 fF  slew 44.9  1136.7
    spare_16_flop_0/D (SDFHx1_ASAP7_75t_R)                          1137.0
    slack (MET)                                                      153.5

Run M7 stopped twice in a row. The first ``make eco-m7`` routed the change
and stopped in the timing stop with the path printed, and the second,
21.6 seconds long, timed the kept routed database again and stopped in the
same way. Neither wrote ``refit_tile.final.def``, ``.v`` or ``.odb``. The
end of the printed report was::

    timing stop: the routed ECO misses 1 checks
    mode    corner    setup (ps)     hold (ps)  verdict
    func    slow          -326.0         +11.5  missed
    ...
    failing path, func slow setup, slack -326.0 ps:
      19.9  219.0   91.1 1116.5 ^ _083549_/Y (INVx1_ASAP7_75t_SL)
       0.9   40.5   61.7 1178.2 v spare_00_nand2_0/Y (NAND2x1_ASAP7_75t_R)
      19.4  304.6  136.8 1315.0 ^ spare_00_inv1_0/Y (INVx1_ASAP7_75t_R)
            311.6   26.8 1341.8 ^ u_cov.lane[0].u_lane.s11_update_q[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                        -326.0   slack (VIOLATED)
    Error: eco_final.tcl, 67 timing stop: no final view is written

The clock root stop was seen to fail on a copy of M6 with the top's reach
set to 40 um (``make eco-m6_reach ECO_REACH_top=40``), which stopped in
the derivation after 44.5 seconds::

    change_list: stopped: no free spare flop on u_clock_divider.u_select/Y within 40 um of
        (136.1, 133.1) um for register u_register_block.b_taken_q; the nearest is
        spare_19_flop_0 at 51.3 um; 2 free spare flops on other clocks are in reach

7.4  Times
----------

The steps took the times below at 4 threads, with another run sharing the
machine. The timing stop covers the four timing sessions and the final
views.

=============================================  ==========  ==========  ==========  ==========
Step                                           M4          M5          M6          M7
=============================================  ==========  ==========  ==========  ==========
Patched copy and synthesis                     42 s        3 s         3 s         40 s
Change list, with the remap                    43 s        51 s        53 s        4 s
Layout change                                  10 s        16 s        11 s        12 s
Sign-off extraction                            47 s        36 s        36 s        44 s
Timing stop                                    17 s        9 s         10 s        37 s
GDS, views of three corners, top GDS           3 min 2 s   1 min 8 s   1 min 17 s  not built
Whole ``make eco-NAME``                        5 min 42 s  3 min 4 s   3 min 11 s  1 min 56 s
=============================================  ==========  ==========  ==========  ==========

7.5  What was not checked
-------------------------

No sign-off run was made on M4 to M6, so the equivalence of the changes,
the ``frozen`` count of rerouted nets, DRC, LVS, antennas, clocks, slew
and capacitance limits are unproven for them, and the equivalence rests on
the derivation's random simulation. The changed tile of M4 was timed alone
with the tile's constraints. The top was not timed with M4's tile views,
and flat timing, scan shift and the four-state reset run were not repeated.
The testbench was not run on any of the changes, whose function was not
judged. Every change list was derived on T21 and P26, not on the release
candidate. A change that needs a BUFx4 beside the frozen pin of a weakly
driven net was met only once (M6), and one whose output net exceeds the
reach of every BUFx4 was not met.

8  Runs M8 to M10: the Planted Changes on the First Candidate
=============================================================

The three changes of runs M4 to M6 were put through the stage again on the
layouts of the first release 1.2 candidate (runs T22 and P28), in a fresh
clone of its record commit 6d9ec6c beside the checkout, whose ``build/``
was a copy of the candidate's. ``make tile-final top-gds`` there ran no
stage and printed nothing, so ``make`` found the frozen layouts up to date
without ``-o``. The folders were written by ``make eco-new`` (``planted_tile``,
``planted_parser`` and ``planted_control``) with the patches of section 7.1,
and their start sums equalled the candidate's final DEF and netlist sums
(tile DEF ``1065786f...a9ddc``, top DEF ``3982ed72...06577``, top netlist
``ce380cf5...de3bd``). Each ``make eco-NAME`` ran at 6 threads, one after
the other.

=====  ==========  ======  ===========  ========  =======  ===============  ===============
Run    Change      Time    Spares used  Nets      Cells    func SS setup,   Rewired inputs,
                                        rerouted  changed  FF hold, ps      setup, hold, ps
=====  ==========  ======  ===========  ========  =======  ===============  ===============
M8     tile        317 s   6            11        0        +20.9, +7.1      +76.5, +43.9
M9     parser      170 s   6            14        0        +44.0, +6.1      +121.0, +40.2
M10    control     161 s   8            16        0        +44.0, +6.1      +292.2, +175.1
=====  ==========  ======  ===========  ========  =======  ===============  ===============

Every change met setup and hold in both modes at both corners in the
stage's own report, with no routing or antenna violation. The control
change took ``spare_19_flop_0`` on ``u_clock_divider.u_select/Y``
(``ctrl_clk``), 51.3 um from ``awready_q``, with a BUFx4 on its 44.7 um
output net. No sign-off run was made on M8 to M10: the first candidate's
divided clock tree had grown by one level (``spare_cells.rst``, section
6), so a second candidate replaced it before the proof's sign-off runs.
These runs show the stage on a layout signed off whole, and the make
behaviour of the scratch copy, and are not the proof of the release.

9  The Planted Changes on the Release Candidate: the Stage
==========================================================

The proof of the stage on the release candidate's layouts (runs T25 and
P43) began in a fresh clone of the release commit ba77581 beside the
checkout, whose ``build/`` was a copy of the candidate's, from 01:09 UTC
on 26 December with nothing else running. ``make tile-final top-gds``
there ran no stage and printed nothing. The folders were written by ``make
eco-new`` (``planted_tile``, ``planted_parser`` and ``planted_control``)
with the patches of section 7.1, and their start sums equalled the
candidate's (tile DEF ``1065786f...a9ddc``, top DEF ``4985ed0c...4da231``,
top netlist ``b185802b...d120a86``). Each ``make eco-NAME`` ran at 6
threads, one after the other.

=======  ======  ======  ===========  ========  =======  ===============  ===============
Change   Level   Time    Spares used  Nets      Cells    func SS setup,   Rewired inputs,
                                      rerouted  changed  FF hold, ps      setup, hold, ps
=======  ======  ======  ===========  ========  =======  ===============  ===============
tile     tile    260 s   6            11        0        +20.9, +7.1      +76.5, +43.9
parser   top     151 s   6            13        0        +55.4, +6.1      +120.6, +42.3
control  top     153 s   8            16        0        +55.4, +6.1      +340.2, +159.1
=======  ======  ======  ===========  ========  =======  ===============  ===============

The slacks are the stage's own report (sign-off extraction, one corner a
session): setup at SS and hold at FF in ``func``; ``shift`` met as well at
both corners. The rewired inputs give the worst of the changed registers' data inputs
in ``func`` at SS. No cell was added, removed,
resized or moved. The control change took ``spare_19_flop_0`` on
``u_clock_divider.u_select/Y`` (``ctrl_clk``), 51.3 um from
``awready_q``, with a BUFx4 on its 44.7 um output net.

The tile change's sign-off ran next, ``make eco-planted_tile-signoff
SIGNOFF_JOBS=4`` from 01:20 to 02:07 UTC with nothing else running, with
``ECO_SIGNOFF_ONLY_TILE`` and ``ECO_SIGNOFF_ONLY_TOP`` as in section 8. The
verdict lines read::

    SIGNOFF PARTIAL refit_tile (not signed off): 21 passed; not applicable: macros, antenna; not run: bench, coverage, mutants, gatesim, power, ir, rebuilt, levels, goals, faults, record
    SIGNOFF PARTIAL esker_trf (not signed off): 12 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, grid, routing, antenna, power, ir, drc, rebuilt, levels, goals, faults, record
    13 of 13 checks passed
    eco planted_tile: failed: refit_tile esker_trf

Every item that ran passed. The target reports the two levels as failed,
because it counts only SIGNOFF PASS and a run with ``--only`` ends PARTIAL.
Left out at the tile: the bench group (bench, coverage, mutants,
gatesim), since the locked testbench describes the unchanged design and
cannot pass a planted change; power and ir, since the change adds, moves
and resizes no cell and the grid is frozen; and rebuilt, levels, goals,
faults and record, which judge a release, not a change. Left out at the top,
whose layout the tile change does not touch: the same, and the checks of
the top's own RTL, netlist and routing (lock, design, size, equiv, rtl,
structure, crossings, grid, routing, antenna, drc); the top's sign-off
read the changed tile's views, and the own checks read the changed tile's
netlist and parasitics in place.

==========================================  =============  ==============
Figure                                      Candidate      Tile change
==========================================  =============  ==============
Sign-off setup, tile, SS, ps                +20.4          +20.3
Sign-off hold, tile, FF, ps                 +7.1           +7.1
Sign-off setup, top on the tile, SS, ps     +55.4          +55.4
Sign-off hold, top on the tile, FF, ps      +6.1           +6.1
Flat setup, ``func`` SS, ps                 +20.9          +20.9
Flat hold, ``func`` / ``shift`` FF, ps      +3.2 / +3.2    +3.2 / +3.2
==========================================  =============  ==============

The parser change's sign-off run started after it, at 02:07 UTC, and was
stopped unfinished at 02:17; the register-block change's has not started. With them, the divided
clock's arrival at ``spare_19_flop_0`` in sign-off is still to be read. They run again beside the release run. Until they
pass, the stage is not proven on the release's layouts.
