.. ===========================================================================
.. top_power_grid.rst : static drop of the top's grid on the P4 layout
.. ===========================================================================

##########################################
Run P4G: Top Power Grid on the P4 Layout
##########################################

1  Result
=========

The top's grid was rebuilt on the routed database of run P4 and measured by
the sign-off's ir check alone, without a new route. Each variant was made
in a scratch session that read the P4 database, removed every special wire
and supply pin of VDD and VSS, ran the grid script and wrote a DEF. The
sign-off ran on that DEF with a scratch copy of the top's configuration.
Rebuilt with the old script, the DEF is byte for byte P4's own, and the
check read 4.635% and 3.283%, as in P4. The drop of each variant is listed
below at the check's supply of 0.7 V, against the top's share of 2%
(14 mV).

=====  =============================================  ============  ============
Step   Grid and feed model                            VDD           VSS
=====  =============================================  ============  ============
0      P4 grid, one point a bump                      4.64% (32.4)  3.28% (23.0)
1      SRAM M5 and M7 straps, M8 at 10 um, points     4.29% (30.0)  2.51% (17.6)
2      as 1, 16 um bump pads                          2.91% (20.4)  2.13% (14.9)
3      as 2, table M6 straps                          2.71% (19.0)  2.01% (14.1)
4      as 3, M9 straps 3.2 um                         2.27% (15.9)  1.96% (13.7)
5      as 4, M8 at 6.4 um                             2.12% (14.9)  1.88% (13.2)
6      as 5, table M5 straps 0.216 um                 1.95% (13.7)  1.79% (12.5)
=====  =============================================  ============  ============

Drops are in mV in parentheses. Step 6 is the grid of the flow's script.
It leaves 0.3 mV of margin on VDD. The worst places are still the material
tables (``u_mtab_6`` on VDD, ``u_mtab_4`` on VSS), and the spine cells read
at most 7.7 mV. The check's own lines for it read::

    pass drop/VDD 1.9529 % (at most 2), 13.7 mV at u_mtab_6.u_ram (452.977, 180)
    pass drop/VSS 1.7853 % (at most 2), 12.5 mV at u_mtab_4.u_ram (151.549, 179.616)
    note: static, with ideal supplies: VDD at the 570 points of power.sources; VSS at the 640 points of power.sources

2  Cause
========

The check counts each SRAM at its Liberty power plus the specification's
fixed power, because the fakeram views carry an internal power of their
own. Each ``fakeram_256x64`` came to 5.67 mW and each ``fakeram7_64x28`` to
3.77 mW, 75.5 mW for the sixteen against 24.8 mW in the specification. The
tiles have no whole run of their own, so they drew no current. All of the
88.6 mW that the top's grid carried in P4 was thus drawn in the spine, and
most of it by the SRAMs.

A material table draws 5.4 mA on a footprint of 14.6 x 6.0 um, six times
the current density of a bank. The check feeds a macro at the middle of
each of its M4 pins. In P4 the current then had three M5 straps of
0.12 um, one M6 strap of each net and a single M7 strap above the table.
The largest segment drops around ``u_mtab_7``, from the check's current
file and the layers' resistance, were 6 mV on M4, 2 mV in an M4 to M5 via,
4 mV on M5, 6 mV in one M5 to M6 via of two cuts (1.1 mA), 4 mV on M6,
7 mV on M7, 3 mV on M8 and 9 mV on M9. No single layer held most of the
drop. The M9 loss came from the feed model. A bump was one 1.6 um square
on a 1.6 um strap, so the current of a whole 40 um cell, about 1 mA and
more near the SRAMs, entered M9 at one point. The spine cells read up to
23 mV only because they share the straps that carried the SRAM current.

3  Fix
======

The grid script finds the SRAMs by master and gives each bank and each
table a macro grid of its own. The bank grid adds M5 straps at 1.08 um and
M7 straps at 4.32 um over the bank and keeps the spine's M6 straps. The
table grid also adds M6 straps at 2.7 um and makes its M5 straps 0.216 um
wide, so that each M5 to M6 via holds four cuts. M8 straps stand at 6.4 um
instead of 20 um over the whole core, and the M9 straps are 3.2 um wide.

The feed model now takes each bump as a 16 um pad that feeds its own M9
strap over the whole 16 um, at the same 40 um grid as before. The pad size
is an assumption of the top, stated in the specification, and must be
confirmed by the chip's bump plan. On its own (step 1 to 2) it took 9.6 mV
off VDD.

The routing cost is in the spine's signal layers over the SRAMs. The share
of the area covered by supply metal is listed below for the P4 grid and the
new one.

=========================  ==========  ==========  ==========  ============
Area                       M5          M6          M7          M8, M9
=========================  ==========  ==========  ==========  ============
over the 16 SRAMs, P4      4.5%        11.1%       10.2%       16.4, 8.5%
over the 16 SRAMs, new     23.8%       12.0%       24.6%       54.7, 19.1%
over the 8 tables, new     37.6%       22.7%       21.2%       66.7, 19.1%
whole spine, P4            4.3%        10.1%       10.1%       15.8, 8.1%
whole spine, new           7.5%        10.1%       12.1%       52.8, 16.2%
=========================  ==========  ==========  ==========  ============

In P4 the signal wires used 16% of the M5 tracks, 43% of the M6 tracks
and 10% of the M7 tracks over the SRAMs. The spine's M6 straps are
unchanged outside the tables, so the feeder buses keep their M6 tracks
over the banks. M8 and M9 carry no signal.

4  Not checked
==============

The new grid was not routed. The signal wires of P4 stayed in place under
the new straps, so shorts and spacing to them, DRC of the 3.2 um M9
straps and of the partial vias at the ends of the table straps, and
timing after a new route were not checked. The sign-off ran the ir check
and the power run that it needs, with the design file and the tile views
(run T8) that P4 was built with. The tiles still draw no current here.
With 110 mW added to each tile (the placed tile's estimate) in a further
scratch configuration, the same grid read 5.63% on VDD (39.4 mV at ``u_tile_4``) and 3.18% on VSS
(22.2 mV at ``u_tile_3``), while the SRAMs stayed at 13.7 mV. Once the
tile's own power is known, the mesh over the tiles will need the same
study.

5  Outline of run P7
====================

The same grid was built on the routed P7 database, whose outline of
610.8 x 317.5 um follows the smaller tile, and the feed points of the top's
configuration were written from it. There the tiles draw their own run's
power (21.2 mW each, 258 mW in all). The check read::

    pass drop/VDD 1.931 % (at most 2), 13.5 mV at u_mtab_5.u_ram (298.051, 177.312)
    fail drop/VSS 3.2956 % (at most 2), 23.1 mV at u_mtab_7.u_ram (594.403, 176.928)

Every other SRAM reads 12.3 mV or less on VSS. The M9 straps start at the
core's west edge and alternate every 20 um, so on the narrower core the
last VSS strap, and with it the last column of VSS bumps, lies at
x = 573.4 um, 21 um west of the table in the east column. On P4 a VSS
strap ran at x = 614.2 um over that table. The M9 straps and the bump grid
must therefore be placed from the SRAM columns, or the bump plan must give
each net a column over the east end, before VSS meets its share.

6  M9 between the bump columns
==============================

Two more variants were built on the same routed database of the new
outline and measured the same way.

=====  =============================================  ============  ============
Step   Grid and feed model                            VDD           VSS
=====  =============================================  ============  ============
7      as 6 on the P7 outline                         1.93% (13.5)  3.30% (23.1)
8      as 7, a 1.6 um M9 strap of each net between    1.77% (12.4)  2.44% (17.1)
       the bump columns
9      as 8, M9 pattern started half a feed pitch     1.62% (11.3)  1.57% (11.0)
       from the core's west edge
=====  =============================================  ============  ============

In step 8 each net has an M9 strap at least every 30 um, but the east table
``u_mtab_7`` still lay 21 um from a VSS bump and held the worst drop alone
(every other table read 10.2 mV or less). Started half a pitch in, the
pattern puts a bump column of each net within 10 um of the east tables, and
both rails pass. Step 9 is the grid of the flow's script. The placement of
the bump columns against the SRAM columns depends on the outline, so a
change of the tile's width needs this check again.

The check counts each SRAM at its Liberty power plus the fixed power that
the locked limits add to each instance (``power.macro_mw``, 2.5 and
0.6 mW). The fakeram views' own internal power is about 3.2 mW a macro, so
each bank is counted at 5.7 mW and each table at 3.8 mW, against the
specification's 2.5 and 0.6 mW. The drop above rests on that higher count
and on views that are typical only, so it is an estimate.
