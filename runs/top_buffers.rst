.. ===========================================================================
.. top_buffers.rst : buffer growth and hold repair at the top
.. ===========================================================================

###########################################
Runs P5 to P7: Buffer Growth at the Top
###########################################

1  Result
=========

The top synthesizes to 9,572 cells, and run P5 routed it to 22,109 cells
without fill and taps. Runs P6 and P7 removed the causes of most hold
buffers and end at 21,250. The counts below are from ``flow/cell_kinds.py``
on each run's final DEF. Each run took the top from its floorplan to the
merged GDS with the tile of run T9, in about 8 minutes on 8 threads.

==========================  ========  ========
Kind                        Run P5    Run P7
==========================  ========  ========
Synthesized cells           9,741     9,751
Hold buffers                4,810     3,177
Setup repair                5,254     5,116
Slew and load repair        1,642     2,543
Port buffers                450       436
Clock tree                  188       203
Tiles and SRAMs             24        24
Cells without fill          22,109    21,250
==========================  ========  ========

2  Hold buffers
===============

In run P5 the hold repair after the tree found 1,115 endpoints and put in
4,465 buffers, and the routed repair another 3,347, which it took back with
its round. Two causes were found in the paths.

The top's four chains were cut by x across the control registers of the
register block and the core copies of their values in the core bridge, so
most links ran from a ``ctrl_clk`` register into a ``clk`` register with the
extra hold that the flow keeps on those paths. The worst read::

    u_register_block.read_tile_q[2]/QN -> u_core_bridge.core_reset_q/SI
      inter-clock uncertainty 68.0, slack -93.5 ps (fast corner)

In P6 the control registers form the first chain alone, and the hold
buffers after the tree fell from 4,703 to 2,101.

The remaining paths ran from the same control registers into the core
bridge on their functional inputs. Through the test bypass the control
registers skipped the divider register's clock-to-output and were clocked
83.5 ps earlier than in the functional mode, which the flow covered with
60 ps of extra hold on every such path. In P7 three delay buffers ahead of
the select's bypass input bring the bypass to within 7 ps of the divider's
latency at SS, and the extra hold is cut to 15 ps. The hold repair after the
tree then inserted 396 buffers on 214 endpoints.

The SRAMs hold their inputs 50 ps past the clock at every corner, and the
tiles drive their address and data inputs straight from registers. Their
clock pins now join the register tree one level above its leaves, which
clocks them about one buffer earlier than the registers.

3  Not removed
==============

Setup repair keeps about 5,100 repeaters on the broadcast nets from the
spine feeder to the eight tiles and on the result bus, which run up to
600 um along the spine. The routed repair adds about 2,500 hold buffers to
keep its margin of 5 ps on extracted wires, most of them on paths into the
tiles' ports and the SRAMs. Both are left for the closure of the timing
class.

==========================  ========  ========  ========
Run                         P5        P6        P7
==========================  ========  ========  ========
Hold endpoints after tree   1,115     682       214
Hold buffers after tree     4,524     2,128     422
Hold buffers, final         4,810     8,382     3,177
Setup slack, flow, ps       0.0       +2.6      -2.0
Hold slack, flow, ps        +4.6      +5.3      +5.4
==========================  ========  ========  ========

In P6 the routed repair kept its round of 3,401 buffers, where P5's was
taken back. The flow's slacks are from its own final report at the slow
and the fast corner. The sign-off figures of P7 are in its whole run's
record.

4  Run P8
=========

Run P8 balances the top's registers to the tile registers' mean insertion
(205.8 ps, written by the tile's view stage) instead of the middle of the
tile view's clock tree paths (190.7 ps), and carries the new power grid.
The top's registers moved about 20 ps later, which the flat setup of the
input stream asked for, and the hold repair grew again on the paths from
the tiles' outputs into the SRAMs, whose clocks stayed where they were.
The worst paths before the repair after the tree read::

    u_tile_3 (bank_addr) -> u_bank_3.u_ram (addr_in)

==========================  ========  ========
Kind                        Run P7    Run P8
==========================  ========  ========
Hold endpoints after tree   214       598
Hold buffers after tree     422       1,282
Hold buffers, routed        2,472     3,190
Hold buffers, final         3,177     5,154
Cells without fill          21,250    23,383
Setup slack, flow, ps       -2.0      0.0
Hold slack, flow, ps        +5.4      +5.0
==========================  ========  ========

The SRAM clocks join the register tree one level above its leaves whatever
the balance, so the later the top's registers, the later the SRAMs too,
while the tiles' outputs stay where they are. Clocking the SRAMs earlier
would take the rest of these buffers away, but the skew limit bounds it:
in P7 the earliest SRAM clock (``u_mtab_1``, 428.9 ps) and the latest tile
register (528.5 ps) were already 99.6 ps apart in the flat check, against
the limit of 100 ps. The remaining hold buffers are therefore kept.
