.. ===========================================================================
.. clock_tree.rst : divided tree root and clock slew at the top
.. ===========================================================================

####################################################
Run P20: Divided Tree Root and Clock Slew at the Top
####################################################

1  Cause
========

The divider register is tapped from the trunk net nearest to it, so that it
follows the tile's mean insertion, but the tree builder placed the root of
the divided tree at the middle of the control registers. In run P17 the
divider's output stands at (166.9, 130.8) um and the root
``clkbuf_0_net11684`` at (140.6, 131.4) um, 26.8 um away, and the last of
the four BUFx4 delay buffers beside the divider drives that wire. A tile of
another mean insertion moves the divider and not the root, which in run P15
gave 194.3 ps of skew and 208.6 ps of slew.

The worst clock-path slew of release 1.0, 95.6 ps at SS, lies on the same
tree. The tree builder took the port buffer of ``ctrl_clk_o`` as one of its
sinks ("net11684 has 573 sinks" for 572 registers) and placed
``clkbuf_leaf_0_net11684`` halfway between that buffer and its only
register, ``u_register_block.aw_word_q[9]``. The forwarding step then moved
the port off that leaf and hung a BUFx16f on the leaf's parent net, a
BUFx12 that drives 26.55 fF of wire to it::

    clk_forward_0/A, func SS: 95.6 ps, limit 100 ps, target 90 ps   (run P17)

A rebuild on the older tile of run T9 also showed a leaf of a register
group's tree at 108.6 ps, where one BUFx12 drove six leaves spread over
about 250 um, and the placement estimate had read 69.8 ps.

2  Fix
======

``flow/top/clock_tree.tcl`` places a root of its own, ``clk_divided_root``
(BUFx16f), at the divider's tap point and moves all 572 control register
clock pins onto it, so that the tree builder grows the divided tree from the
root's output. ``flow/top/clock_repair.tcl`` inserts the divided clock's
delay buffers ahead of that root, at the root's location, and logs both
distances. The ``ctrl_clk_o`` port buffer is taken off the control net
before the tree is built and joined again through the forward chain after
it. The clock repair now reads the tile's mean insertion from
``TILE_INSERTION``, which ``flow/top/top.mk`` exports, so that a view of
another tile can be given on the make line. The register trees are built
with at most 80 um between two of their cells
(``clock_buffer_distance``).

3  Figures
==========

The table compares the release with rebuilds of the top from its floorplan.
A and A3 take the release tile, A with the root alone and A3 with the 80 um
bound as well. B is A with ``TILE_INSERTION`` moved by 15 ps to 235.9 ps.
T9 and T9b take the views of the tile of run T9 (mean insertion 205.8 ps),
without and with the bound. P20 is the top with both changes and the hold
stages of ``hold_correlation.rst``, on the tile of run T15 (mean insertion
220.9 ps, as the release tile). Skew, insertion, slew and
flat setup come from ``make check-clock-insertion check-clock-slew
check-flat-timing`` on exports of ``signoff run ... --only
parasitics,slack,electrical,clocks``, whose checks passed on every run.

============================================  ======  ======  ======  ======  ======  ======  ======
Figure                                        P17     A       A3      B       T9      T9b     P20
============================================  ======  ======  ======  ======  ======  ======  ======
Divider tapped from ``clk_trunk_N``           4       4       4       4       3       3       4
Divider output to root, um                    26.8    0.8     0.8     0.8     0.9     0.9     0.6
Delay buffers, farthest from root, um         0.7     1.3     1.3     1.3     1.6     2.0     1.5
Skew across levels, func, ps                  87.4    86.8    83.8    92.3    75.5    76.1    80.7
Skew across levels, shift, ps                 79.1    77.9    75.1    83.1    75.5    74.5    75.9
Insertion, core, ps                           571.8   573.9   571.9   583.5   552.5   553.6   573.5
Insertion, divided, func, ps                  587.9   589.5   584.8   613.0   544.3   555.2   578.3
Clock-path slew, SS, both modes, ps           95.6    83.1    83.1    83.1    108.6   76.4    83.1
Clock-path slew, FF, both modes, ps           87.9    63.1    63.1    64.0    95.0    64.8    63.1
Flat setup, func SS, ps                       +8.4    +0.3    -8.0    +21.4   -1.8    +12.6   +21.5
============================================  ======  ======  ======  ======  ======  ======  ======

In A, A3 and B the worst clock-path slew, 83.1 ps, lies inside a tile
(``u_tile_*/clkbuf_leaf_11__011763_/A``), as in P17. The flat setup misses
of A3 and T9 lie on the stream inputs into the framing registers, whose
clock is the same in P17, A and A3. They come from the routed hold repair's
buffers on those inputs of release 1.0 (``hold21541`` adds 65.1 ps in A3),
and over five rebuilds that slack ranged from -8.0 to +21.4 ps. P20 repairs
hold by the hold stages instead, and its worst flat setup path at SS has
+21.5 ps.

4  Not Checked
==============

Run P15 was not rebuilt. Runs A to T9b had no whole sign-off run and no
scan, four-state or hand-off check, and their layouts are not kept.
