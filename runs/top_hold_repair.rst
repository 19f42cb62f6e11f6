.. ===========================================================================
.. top_hold_repair.rst : hold buffers of the routed top's repair
.. ===========================================================================

##########################################
Run P13: Hold Repair on the Routed Top
##########################################

1  Cause
========

The routing stage and the ECO repair the routed top on extracted wires in
rounds, with a hold margin of 5 ps (``hold_margin`` in
``flow/top/settings.tcl``). A round first repairs slew and load where a
limit is broken, and that repair also strengthens the drivers of about
1,000 nets that run into or over the tiles. On the routing stage's database
of run P12 it resized 983 cells and inserted 1,198 buffers. The stronger
drivers shorten the paths from the register block into the core bridge's
copies of the control registers by up to 22 ps, mostly at the inverter
ahead of each copy's enable multiplexer. One such path at the fast corner,
before and after that repair, reads::

    u_register_block.bin_thr_q[138]/QN -> u_core_bridge.cfg_bin_thr[138]/D
                                    before     after
      _13314_/Y  inverter            26.9       9.6   (INVxp33_R, then INVx1_SL)
      _18382_/Y  AO32x1              28.3      22.1
      slack                         +11.3     -11.0

Before the slew and load repair, 117 endpoints lay under the margin, all of
them stream data inputs (``u_stream_parser.in_data_q``), and the worst
stood at -0.24 ps. After it, 132 lay under the margin, 12 of them in the
core bridge, and 12 failed, the worst at -11.0 ps.

The hold repair then inserted 4,029 buffers, in a session that repeated
the ECO's first round on the same database (the ECO itself inserted 3,809
for 125 endpoints). After 13 passes it had inserted 1,387 buffers and every
endpoint met the margin, the worst at +6.86 ps. The next 29 passes inserted
2,642 more, while the worst slack and the total stayed where they were. The
repair goes on padding endpoints that already meet the margin unless it is
told to leave them alone. The repair on the global routes in
``flow/top/route.tcl`` is told so, but the routed repair was not.

The new buffers form chains that each end at exactly one pin, with 1 to 5
buffers (BUFx2 and BUFx4, since the kit's delay cells are barred with the
other xp cells). No net carries
copies for several loads. The table below sorts the pins at the chains'
ends by the hold slack that they had before the hold repair, on the same
extraction.

=========================================  =======  ========
Hold slack of the pin before repair, ps    Pins     Buffers
=========================================  =======  ========
under 0                                    12       48
0 to 5                                     120      255
5 to 10                                    338      691
10 to 20                                   684      1,418
20 to 40                                   556      1,291
over 40, or not an endpoint                271      340
=========================================  =======  ========

About 300 buffers served the 132 endpoints under the margin. About 3,400
went to 1,578 pins that already met it by 5 to 40 ps, and took them to 30
to 60 ps, and 340 went to pins with more slack or to gates ahead of
registers. The ratio of about 14 buffers an endpoint seen in every run is
this padding counted against the endpoints that missed. Setup at the slow corner does not drive it. The
routing stage undid four of its five rounds for setup losses of 52 to 65
ps, with the padding and without it, so these follow the slew and load
repair and the rerouting.

The padding also decided where the top's hold buffers stood in run P12.
The endpoints below show it, read on each run's ECO database with the
flow's extraction at the fast corner.

=======================================  ===========  ==========  ===========  ==========
Endpoint                                 P12 buffers  P12 slack   P13 buffers  P13 slack
=======================================  ===========  ==========  ===========  ==========
``u_bank_5.u_ram/wd_in[36]``             2            +59.2       0            +31.0
``u_core_bridge.cfg_bin_thr[138]/D``     5            +64.0       2            +13.1
``u_stream_parser.in_data_q[70]/D``      5            +39.9       3            +11.5
=======================================  ===========  ==========  ===========  ==========

In P12 one of these buffers (21.4 ps) stood on the input path from
``s_axis_tvalid`` into ``u_stream_parser.tready_q``, which set the flat
setup slack of that run.

2  Fix
======

The hooks of the routed repair (``tools/hooks/top_route.tcl`` and
``tools/hooks/top_eco.tcl``) now have the hold repair leave endpoints that
meet the margin alone, as the repair on the global routes does. The margin
stays at 5 ps. Run P13 repeats P12 from the clock repair's database through
routing, ECO and fill on 6 threads, with the tile of run T9. The routing
stage of P12, run again on 6 threads without the change, wrote the same
database bit for bit, so P12 stands as the reference.

The first round of the routing stage now inserts 303 hold buffers, where
P12 inserted 4,303. That round is still undone for setup, and the kept
second round inserts 310. The ECO's first round inserts 109, where P12
inserted 3,809, and a later round 12 more.

3  Figures
==========

The figures below compare the two runs. Hold buffers are counted with
``flow/cell_kinds.py`` on the final DEF and sorted by the pin that their
chain ends at, where a chain into a core bridge copy's enable multiplexer
counts with the core bridge. Sign-off figures are from ``signoff run
signoff/esker_trf.toml --only parasitics,slack,electrical -j 6`` on each
final DEF, and flat figures from ``make check-flat-timing
check-clock-insertion check-clock-slew`` on those exports.

===============================================  ========  ========
Figure                                           P12       P13
===============================================  ========  ========
Hold buffers at the top                          5,343     1,682
  core bridge copies of the control registers    2,223     861
  stream data inputs                             1,093     598
  SRAM write data                                1,219     20
  SRAM address and controls                      293       16
  other scan inputs                              460       184
  others                                         55        3
Hold buffers inserted by the ECO                 3,809     121
Cells without fill                               23,844    20,175
Sign-off setup, ps                               +23.9     +28.1
Sign-off hold, FF, ps                            +6.0      +1.9
Sign-off hold, SS, ps                            +17.4     +14.8
Flat setup, func SS, ps                          +9.8      +19.2
Flat hold, func SS, ps                           +15.3     +15.3
Flat hold, func FF, ps                           +5.4      +2.0
Flow's final setup and hold, ps                  +16.5     +20.4
                                                 +6.9      +5.1
Insertion, core, ps                              554.1     554.3
Skew across the levels, ps                       78.3      78.0
Clock slew, SS, ps                               89.1      89.1
Detailed routing and antenna violations          0         0
Global route overflow after the ECO, tracks      1,639     1,412
Wire length, um                                  767,405   763,493
===============================================  ========  ========

The sign-off's slack and electrical checks passed on both runs. The global
route overflow is counted against the adjusted capacity, and every such
edge still has free tracks. The flat setup of P13 is now set inside a tile
(``u_tile_4/u_gain.s9_gain_product_q[1][26]``). The input path from
``s_axis_tvalid`` lost its hold buffer, and the ECO's setup repair gave its
port buffer a faster cell, so the flow reads it at +83.3 ps, against +26.8
ps in P12.

4  Hold at sign-off
===================

The sign-off's hold slack at FF fell from +6.0 to +1.9 ps. Its worst path
is a scan link between two registers of the top::

    u_output_repacker.out_data_q[8]/QN -> u_result_collector.bus_data_q[47]/SI
      arrival 344.3, required 342.4 (uncertainty 8.0, pessimism -24.8, hold 6.1), slack +1.9 ps

The flow's extraction reads this path at +6.0 ps, 4.1 ps better than the
sign-off's, so it met the margin and got no buffer. The padding of P12 went
over such paths and hid the difference. A margin of 5 ps covers a
difference of this size, but an endpoint left at exactly 5 ps would keep
only 0.9 ps at sign-off.

5  Not checked
==============

No whole sign-off run was made on P13. The scan shift, capture, four-state
reset, channel, utilization and SLVT share checks were not run, though the
ECO's setup repair moved some cells to SLVT. The top's GDS was not merged
again and the layout pictures were not redrawn. The tile's routed repair
has the same form (``tools/hooks/route.tcl``) and inserted 1,059 hold
buffers for 316 endpoints in its last run. It was left as it is, because
the tile was not rerun. The slew and load repair inside the routed repair
still speeds the core bridge paths by up to 22 ps and adds about 1,200
buffers, and the kit's delay cells were not tried.

6  Outcome
==========

The change was not kept. Built on the tile with the RTL's register names
(run P14, ``signoff_from_empty.rst``), the top needed 1,454 hold buffers in
all with the repair as it stood, and the missed-only repair had left the
sign-off's hold at +1.9 ps. The routed hooks were returned to their former
form, and the top's hold margin was raised to 10 ps instead (run P16).
