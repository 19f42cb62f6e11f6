.. ===========================================================================
.. top_clock_groups.rst : top clock tree built by register groups
.. ===========================================================================

##############################################
Runs P10 to P12: Top Clock Tree by Groups
##############################################

1  Cause
========

Run P9 clocked all of the top's registers from one root at the trunk's end
and hung the SRAM clock pins on the nets one level above the tree's leaves.
Three faults followed from it. The SRAM clock buffers took their inputs from
long nets spread along the spine, and their edges reached 209.9 ps, against
the 100 ps that the constraints now set on clock paths. The SRAM clock pins
spread over 70 ps, so that the earliest one set the skew across the levels
at 97.9 ps. The top's registers were balanced as one tree, and the
parser's landed about 30 ps ahead of the tiles' registers, so that its
framing registers could not take ``s_axis_tvalid`` in time::

    s_axis_tvalid -> u_stream_parser.tready_q$_DFF_P_/D   (run P9, func SS)
      445.0   957.9 v input external delay  (reference clocked at 512.9)
             1288.2   data arrival time      (7 levels, port and hold buffers)
             1323.3 ^ tready_q/CLK           (early, 434.5 from the edge)
      -10.2   slack (VIOLATED)

2  Fix
======

``flow/top/clock_tree.tcl`` now builds two trees of one shape from the
trunk's end, one to the tile pins alone and one to taps at the same columns
for the top. The top's registers are sorted into groups by the instance
patterns of the RTL (``clock_groups`` in ``flow/top/settings.tcl``), each
group is split at the columns, and each part gets a root on its column's
tap. Each column's SRAMs hang on one buffer of their own, with a buffer
beside every SRAM clock pin. Branches over 100 um get repeaters, and the
trunk has a buffer every 120 um instead of 160 um. ``clock_repair.tcl``
pads every root to the target of its group (``group_offsets``), as derived
in section 8.2 of the specification.

Run P10 had one group for the whole parser at T + 10 ps. It met the input
path at +10.1 ps, but the hold repair put 1,059 buffers on the stream data
inputs. Run P11 split the parser: the framing registers stay at T + 10 and
the data registers go to T - 20 with the feeder. Both runs left the control
registers at T, 8 ps ahead of the core bridge at SS and 45 ps ahead at FF,
where the bridge's 2,560 hold buffers sat. Run P12 moves the divided tree to
T + 30. The three runs took the top from synthesis to the filled layout with
the tile of run T9, in 3 to 5 minutes each on 8 threads.

The input path now reads::

    s_axis_tvalid -> u_stream_parser.tready_q$_DFF_P_/D   (run P12, func SS)
      445.0   976.7 v input external delay  (reference clocked at 531.7)
             1306.4   data arrival time      (115.4 port wire and buffer,
                                              7 levels 193.1, hold buffer 21.1)
             1364.8 ^ tready_q/CLK           (early, 476.0 from the edge)
        9.8   slack (MET)

The cause of this path is its logic more than its clock. From the port to
the register it takes 330 ps of the 339 ps that the budget leaves it,
because ``tready_next`` is decided in the same cycle from ``s_axis_tvalid``
and ``s_axis_tlast`` through ``accept`` and the next state. The clock can
only move the framing registers later within the skew limit. A registered
input stage in ``stream_parser`` would take the port off this path and add
a cycle of latency (208 of the 209 allowed), but that is a change of the
RTL and was not made.

3  Figures
==========

The figures below are from ``make check-flat-timing check-clock-insertion
check-clock-slew`` on the sign-off exports of each run, with the tile of run
T9, and from ``flow/cell_kinds.py`` on the final DEF. P9's figures are those
of its whole sign-off run. For P10 to P12 the exports came from
``signoff run signoff/esker_trf.toml --only parasitics,slack,electrical
-j 8`` (``--only parasitics`` alone writes both the layout and the
parasitics). Arrival spreads are late arrivals at SS.

=====================================  ========  ========  ========  ========  ========
Figure                                 Limit     P9        P10       P11       P12
=====================================  ========  ========  ========  ========  ========
Flat setup, func SS, ps                0         -10.2     +10.1     +8.7      +9.8
Flat hold, func SS, ps                 0         +15.3     +15.3     +15.3     +15.3
Flat setup, func FF, ps                0         +139.2    +182.2    +181.2    +176.9
Flat hold, func FF, ps                 0         +5.4      +5.4      +5.4      +5.4
Insertion, core, ps                    595       535.3     549.3     553.3     554.1
Insertion, divided, ps                 714       493.6     521.6     523.2     547.5
Skew across the levels, ps             100       97.9      72.5      71.4      78.3
  spread of the tile pins, ps                    12.8      n/a       5.9       10.2
  spread inside a tile, ps             80        33.7      33.7      33.7      33.7
  spread of the top's sinks, ps                  94.3      n/a       70.9      71.6
Clock slew, SS and FF, ps              100       209.9     82.5      86.9      89.1
                                                 200.2     64.8      72.3      67.6
Hold buffers at the top                          5,546     6,917     7,040     5,343
Sign-off setup and hold, ps            0         +12.7     +23.4     +17.3     +23.9
                                                 +7.7      +7.1      +7.1      +6.0
Cells without fill                               23,775    24,867    25,011    23,844
=====================================  ========  ========  ========  ========  ========

The skew of P12 lies between ``u_mtab_1.u_ram/clk`` at 475.8 ps and
``u_tile_0`` at 554.1 ps. The worst clock slew is 89.1 ps at the input of
a leaf buffer of the output repacker's tree in column 2. The hand-built
buffers stay under 70 ps and the SRAM clock buffers under 58 ps. The
sign-off's slack and electrical checks passed on P10 to P12, the latter
with the new clock-path limit. The arrivals of P10 were not kept, so its
spreads are not given.

4  Hold buffers
===============

Most hold buffers are not on paths from the spine into the tiles. In P12
they go to the core bridge's copies of the control registers (1,763), the
stream data inputs (944) and the SRAM write data (1,210). The bridge's share
follows the divided tree. In the flat arrivals of P11 the control registers
sat 8 ps ahead of the bridge at SS and 45 ps ahead at FF, because the
divided tree is mostly cells and the core tree mostly long wires. Moving
the divided tree to T + 30 cut the bridge's hold buffers from 2,560 to
1,763 and the top's from 7,040 to 5,343.

In every run the routed repair on extracted wires inserted far more
buffers than it had endpoints (P9: 3,190 for 236, P12: 4,303 for 299),
after a repair of slew and load on the nets over the tiles. Run P13
(``top_hold_repair.rst``) found that the repair went on padding ends that
already met the margin.

5  Not checked
==============

No whole sign-off run was made on P10 to P12, and the other own checks
(scan, capture, four-state reset, channels, SLVT share) were not run on
them. The layout pictures in the documents are still those of P9. The
padding of each root is within half a delay buffer, about 12 ps, of its
target, so groups land up to that far from the table of section 8.2 (the
framing registers of P12 at about T + 15 ps).
