.. ===========================================================================
.. hold_margins.rst : hold margins of the routed repair at both levels
.. ===========================================================================

##############################################
Runs T12 and P15: Hold Margins at Both Levels
##############################################

1  Cause
========

Run P13 let the routed top's hold repair buffer only the endpoints under
the margin. The sign-off then read the top's hold at +1.9 ps at FF, because
the flow's extraction reads hold up to about 4 ps better than the sign-off,
and the worst path had been left at +6.0 ps against a margin of 5 ps::

    u_output_repacker.out_data_q[8]/QN -> u_result_collector.bus_data_q[47]/SI
      flow +6.0 ps, sign-off +1.9 ps   (run P13, func FF)

The tile's routed repair still padded endpoints that met its 6 ps margin.
In run T10 it inserted 1,053 buffers for 309 endpoints, and the flow read
the tile's hold at +6.1 ps. The sign-off's slack check on the same tile,
run again here, read +3.5 ps at FF on an input from the material table::

    mtab_rdata[16] -> u_gain.resolution_z[12]$_DFF_P_/D
      arrival 154.1, required 150.6 (uncertainty 8.0, hold 1.5), slack +3.5 ps

T10 thus kept less than the 5 ps that the tile needs at its own sign-off,
because flat timing with the top reads hold inside a tile 4 to 6 ps worse
than the tile alone.

2  Fix
======

The tile's routing hook (``tools/hooks/route.tcl``) now passes
``-hold_args {-hold_missed_only}`` as the top's hooks do. Both margins are
raised to 10 ps (``hold_margin`` in ``flow/tile/settings.tcl`` and
``flow/top/settings.tcl``). That covers the worst difference between the
flow and the sign-off seen so far (4.1 ps at the top, 3.6 ps in the tile
below) and leaves at least 0.9 ps above each level's target. The settings
change reruns each level from its floorplan. The tile's synthesis also
reran, because the make include had changed since T10, but its netlist came
out bit for bit unchanged, and the logs of every stage up to the routed
repair read as in T10.

Run T12 rebuilt the tile from synthesis to its views on 6 threads in 4 min
53 s. Its routed repair found 1,043 endpoints under the new margin and
inserted 974 buffers, then 2 more in a second round::

    [INFO RSZ-0046] Found 1043 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 974 hold buffers.
    [INFO RCX-0911] Round 2 kept: setup slack 16.637, total 0.000, hold slack 10.067

Run P15 rebuilt the top on the tile of T12 from its floorplan to GDS on 6
threads in 7 min 44 s. The routing stage kept its second round with 354
hold buffers (310 in P13), and the ECO inserted 23 (121 in P13), with the
flow's hold at +10.0 ps.

3  Figures
==========

The table below compares the runs before and after the change. Hold
buffers and cells without fill are counted with ``flow/cell_kinds.py`` on
the final DEF. The flow's figures are those of the last round kept by the
routed repair (tile) or the ECO (top). Sign-off figures are from ``signoff run ... --only
parasitics,slack,electrical -j 6`` on each final DEF, and the T10 column was
taken the same way on the T10 tile. Flat figures are from ``make
check-flat-timing check-clock-insertion check-clock-slew`` on the exports of
T12 and P15. P13 was flat-timed with the tile of run T9.

============================================  ==========  ==========  ==========  ==========
Figure                                        T10         T12         P13         P15
============================================  ==========  ==========  ==========  ==========
Hold margin of the routed repair, ps          6           10          5           10
Hold buffers                                  1,567       1,490       1,682       1,653
Cells without fill                            58,361      58,284      20,175      20,248
Flow's setup after repair, ps                 +16.3       +16.6       +20.4       +16.6
Flow's hold after repair, ps                  +6.1        +10.0       +5.1        +10.0
Sign-off setup, SS, ps                        +22.5       +22.6       +28.1       +19.4
Sign-off hold, FF, ps                         +3.5        +6.5        +1.9        +8.6
Sign-off hold, SS, ps                         +11.8       +12.2       +14.8       +19.2
Flat setup, func SS, ps                                               +19.2       +19.6
Flat hold, func and shift SS, ps                                      +15.3       +13.5
Flat hold, func and shift FF, ps                                      +2.0        +5.9
Insertion, core, ps                                                   554.3       575.2
Insertion, divided clock, ps                                          n/a         689.0
Skew across the levels, func SS, ps                                   78.0        194.3
Skew inside a tile, ps                                                n/a         32.3
Clock slew, SS, ps                                                    89.1        208.6
============================================  ==========  ==========  ==========  ==========

The sign-off's slack and electrical checks passed at both levels. The
worst hold paths at FF are now::

    u_gain.recip[1].u_recip.newton_y1_q[0] -> u_state.stage[6].stub_count[0]$_DFF_P_/D
      slack +6.5 ps   (run T12, func FF)
    u_result_collector.column_data_q[490] -> u_output_repacker.out_data_q[50]$_DFF_P_/D
      slack +8.6 ps   (run P15, func FF)

Flat hold is met in both modes at both corners. The worst flat hold path
at FF runs from a tile into its stub bank
(``u_tile_2/u_sequencer.bank_addr[1]`` to ``u_bank_2.u_ram/addr_in[1]``,
+5.9 ps), and the worst flat setup path from the spine feeder into tile 3
(+19.6 ps).

4  Clock Skew and Slew of P15
=============================

The flat clock checks fail on P15. The skew across the levels reads 194.3
ps (limit 100), from ``u_mtab_3.u_ram/clk`` at 494.7 ps to the divided
clock's ``u_register_block.write_entry_q[2]`` at 689.0 ps. The clock slew
reads 208.6 ps at SS and 176.7 ps at FF (limit 100) at
``clkbuf_0_net11985/A``, the root of the divided clock tree::

    func_SS: clkbuf_0_net11985/A 208.6 ps over 100.0 ps
    func_SS: ctrl_clk_delay14815/Y 115.3 ps over 100.0 ps

The hold margin does not reach these. It is read only by the routing and
ECO hooks, after the clock tree. The cause lies in the tile that P15 took.
The mean insertion of the tile's registers is 220.9 ps in T12, against
about 206 ps in the T9 tile of P13, so the top's clock repair aims every
group 20 ps later. The divider was then tapped from ``clk_trunk_4``
instead of ``clk_trunk_3`` and placed at x = 170 um, while the root
buffer of the divided tree stays at x = 140 um. Its four delay buffers
stand beside the divider and the last one (a BUFx4) drives the 30 um wire
to the root. In P13 they stood at x = 132 um, beside the root.

5  Not Checked
==============

No whole sign-off run was made on T12 or P15. The scan shift, capture,
four-state reset, slice placement, channel, utilization and SLVT share
checks were not run, and the top's layout pictures were not redrawn. The
top was not rebuilt with the tile of T12 and a margin of 5 ps, so the drop
of the top's sign-off setup from +28.1 to +19.4 ps (now on the path from
``u_spine_feeder.data_q[45]`` into tile 3) was not split between the new
tile and the new margin. The divided clock's insertion in P13 was not
recorded. The skew and slew faults of section 4 stay open, and the
placement of the divider against the root of its tree was not changed.

6  Outcome
==========

Neither change was kept. The clock faults of P15 show that the divider's
tap follows the tile's mean insertion while the root of the divided tree
stays where it was placed, so that a change of the tile can leave a long
wire between them. The whole run from an empty build (runs T11 and P16,
``signoff_from_empty.rst``) kept the tile as it was and the top's routed
repair in its padding form, with the top's margin at 10 ps.
