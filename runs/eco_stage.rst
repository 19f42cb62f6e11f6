.. ===========================================================================
.. eco_stage.rst : metal-only ECO stage on a planted change
.. ===========================================================================

#####################################################
Runs M1 to M3: Metal-Only ECO on Spare Cells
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
net's own buffer drives the long wire, is still to be made.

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
