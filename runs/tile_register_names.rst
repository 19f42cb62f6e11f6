.. ===========================================================================
.. tile_register_names.rst : register names for the sign-off RTL comparison
.. ===========================================================================

##############################################
Run T10: Register Names for the RTL Comparison
##############################################

1  Result
=========

The tile was rebuilt from synthesis to the routed tile with every register
named as a flat Yosys read of the RTL names it. The sign-off RTL comparison
(``signoff run signoff/refit_tile.toml --only rtl,equiv``) now pairs all
11,719 registers, and none of them differs from the RTL. Its figures before
and after the change are listed below.

==========================================  ==================  ==================
Figure                                      Before (run T9)     After (run T10)
==========================================  ==================  ==================
RTL registers without a partner             8,199               0
Paired registers whose next state differs   805 of 3,520        0 of 11,719
Paired registers proved equal               2,345               10,692
Undecided, resting on 64 random runs        370                 1,027
Differences in the random runs              n/a                 0
rtl check                                   fail                pass (1)
equiv check                                 pass                pass
==========================================  ==================  ==================

(1) The first run of T10 failed only on its pending row, which no longer
covered a failure. The row was removed and both checks were run again on
the same build, with the result below::

    PASS  equiv        5 of 5 items passed, 79 s
    PASS  rtl          6 of 6 items passed, 478 s
            note: not a full proof: 1027 of 35413 compare points rest on 20000 random cycles

The rest of the tile is close to T9, as the next table shows. The timing
figures are those of the finish stage's own report on the routed tile, not
of a sign-off run.

==========================================  ==================  ==================
Figure                                      Run T9              Run T10
==========================================  ==================  ==================
Synthesized cells, registers                52,653, 11,719      52,790, 11,719
Synthesized area                            7,902.5 um2         7,903.2 um2
Placed cells (no fill, taps or decaps)      58,859              58,361
Utilization                                 58%                 57%
Setup slack, slow corner                    +13.2 ps            +16.3 ps
Hold slack, fast corner                     +6.2 ps             +6.1 ps
Clock skew, slow corner, rise and fall      66.4 ps, 71.3 ps    67.0 ps, 77.7 ps
Slice registers within 1 um of slot         100.0%              100.0% (99.97%)
Slice registers placed                      7,849               7,849
Equivalence, synthesized and placed         equivalent          equivalent
==========================================  ==================  ==================

2  Cause
========

The check reads the RTL with Yosys and slang, flattens it, and names every
register after the nets that carry its output. An unpacked array is one
vector there, counted over all its bits with element 0 in the top bits, so
bit 5 of term 0 of a ring stage is ``u_state.stage[3].cov[149]``. Synthesis
named the same register by element (``u_state.stage[3].cov[0][5]``), which
no name of the RTL matches. Every register in an unpacked array was left
without a partner: the state ring and its views (``u_state.cov_at``,
``cov_stage0``, ``done_seed``), the slot register file and the product and
residual arrays of the gain stage. T9's points file shows both sides of the
same register::

    only in the RTL: u_gain.cov_terms[0].u_sat.value[18]
    only in the final netlist: u_gain.s1_cov_product_q[0][18]

A register is paired under any name of a net that copies it. T10 shows
this: synthesis kept 2,125 registers under another name of the same net
than the list asks for (``u_state.cov_stage0[0]`` for ``cov_stage0[0]``),
and all of them were paired.

3  The differing pairs of T9
============================

A paired register can only be proved equal where the registers that its next
state reads are paired too. ``flow/register_cones.py`` reads the RTL flat to
gates with Yosys, marks every net that an unpaired register of T9 reaches
through logic, clock gate enables included, and looks at the inputs of each
differing register. It was run on T9's ``rtl/points.txt`` as
``python3 flow/register_cones.py --design designs/refit_tile.json --points
POINTS --work build/analysis --out build/analysis/t9_cones.tsv``. Each of
the 805 differing pairs reads at least one unpaired register, so none of
them is a real difference. They fall into the groups below.

===========================================================  =====  ==========================================
Differing registers                                          Count  Unpaired register read (example)
===========================================================  =====  ==========================================
``u_sequencer.res_data_q``, ``pad_data_q``                   246    ``done_dx``, ``done_chi2``
``u_gain.s8_gain_residual_q``                                90     ``u_gain.residual_at``
``u_cov.lane[l].u_lane.s8_operand_a_q``, ``s8_operand_b_q``  180    ``u_state.file_entry[s].hp``
``u_cov.lane[l].u_lane.s10_recip_q``                         90     ``u_state.file_entry[s].recip_file.recip``
``u_chi2.block[b].s9_square_q``, ``s11_increment_q``         100    ``residual_stage8``, ``recip_stage10``
``u_gain.recip[r].u_recip.norm_*_q``                         44     ``u_gain.recip[r].u_recip.variance``
``u_gain.s3_hp1_q``, ``s3_hp4_q``, ``s12_beam_q``            54     ``hp_stage2``, ``d0_stage11``
``u_state.stage[13].flag_sat``                               1      ``chi2_stage12``
===========================================================  =====  ==========================================

Of the 370 undecided points of T9, 368 read no unpaired register. They are
the products and sums whose proof the check leaves to its random runs, as
the 1,027 of T10 are.

4  Fix
======

``flow/register_names.py`` reads the RTL as the check does up to the flat
design with its constant and unread registers removed, and writes the name
of each register, the first in the alphabet of the public names of its
output net with the tile's ports last. It also writes a table of every
other name of each register. make runs it before synthesis into
``build/tile/names/``, and the synthesis stamp holds its hash.

The synthesis script reads the RTL with ``-arrays bits`` and gives the list
to the register policy, so that registers take the listed names and no
array gains rows. The equivalence reference is read with the same array
names.

The slice placement tries its patterns on every name of a register from the
table, and finds each ring word by its bit range in the flat stage vector.
All 7,849 scripted registers land on the same rows as in T9 and within
0.3 um of their T9 columns. The scan swap, scan stitch, constraints and
testbench name no register of the tile, and needed no change.

5  Attempts
===========

Two builds were made, listed below.

=========  ============================================  ====================================================
Attempt    Synthesis                                     Outcome
=========  ============================================  ====================================================
1          list, arrays named by element                 8,616 listed names not found (SEQ-014), stopped at
                                                         synthesis
2 (T10)    list, arrays named by bit (``-arrays bits``)  2,125 listed names not found (SEQ-014), all
                                                         registers paired, 0 differing, 1,027 undecided
=========  ============================================  ====================================================

6  Open items
=============

Synthesis still reports ``SEQ-014 2125 registers of the list are not in the
netlist``. These registers keep another name of the same net, mostly the
output port of the submodule that holds them (``u_state.done_seed`` for
``done_seed``) or their own name (``u_gain.s1_cov_product_q[140]`` for
``u_gain.cov_terms[0].u_sat.value[0]``), which the check accepts.

No whole sign-off run was made on T10, so setup, hold, clocks, layout and
decks are unchecked by the sign-off command, and the top's pending row on
the tile's whole run stays until one passes. The fall skew at the slow
corner rose from 71.3 ps to 77.7 ps in the finish report, near the 80 ps
limit inside a tile. The top was not rebuilt on the new tile.
