.. ===========================================================================
.. divided_tree.rst : a divided clock tree that lands ahead of its target
.. ===========================================================================

################################################################
Runs P33 to P42: A Divided Clock Tree Ahead of Its Target
################################################################

1  Cause
========

The clock repair pads each root of the top with BUFx4 delay buffers until
its registers' mean arrival is within half a buffer's delay of the target.
Padding can only make a root later. The divided (``ctrl_clk``) tree of the
release 1.2 candidates landed late: the control registers' mean was
576.0 ps in P28 and 551.1 ps in P30 against a target of 539.8 ps, where
P31's tree, one level shallower, gave 532.9 ps.

The tree builder takes all 572 control registers as the sinks of one tree
from ``clk_divided_root`` beside the divider at (176.6, 134.9) um. Ten of
them, ``u_register_block.aw_word_q[0..9]``, stand beside the AXI4-Lite
ports at (22, 10 to 15) um, some 280 um away, and the builder draws a
branch of repeaters at most 80 um apart to them (in P30, ``clkbuf_1_0_0``
to ``clkbuf_5_0__f`` from (107.9, 135.4) down the head column to
(22.7, 31.2) um). Every other branch is padded with stacked buffers to the
same depth, so that one branch sets the arrival of all 572 registers: 7
levels in P28 and P30, 6 in P31, with placements that moved by the 18
resized ``test_mode`` repeaters of commit 2ab7eff or by one spare flop in
the tree. The ``func`` figures below are from one-corner sessions on the
placement estimate (``flow/top/divided_report.tcl``, ``make
top-divided-report``), on the databases that each commit built.

=====================  ========  ===========  ===========  =================  ===========
Database               Cells to  Control SS   Against      Control / bridge   Lead at FF
                       register  ps           target ps    FF, ps             ps
=====================  ========  ===========  ===========  =================  ===========
P28 (f66305d)          8         576.4        +36.6        342.2 / 319.4      -22.8
P30 (2ab7eff)          8         551.5        +11.7        322.9 / 321.1      -1.8
P31 (9de3b02)          7         533.4        -6.4         315.1 / 319.4      +4.4
=====================  ========  ===========  ===========  =================  ===========

Cells to register counts the cells from the divider's output to a control
register's clock pin, the root included. The lead is the core bridge's
mean arrival less the control registers' at FF, after the clock repair.
The scan-stitch databases of P28 and P31 are equal bit for bit
(``aee8123d...ccdf4``), since commit 9de3b02 changed the clock tree alone;
P30's differs (``859f3663...6a390``).

The clock repair now prints the tree's early margin before padding and
stops when the tree lands later than its target plus ``padding_tolerance``
(half the 28 ps padding step, 14 ps). On P28's own clock tree database
(commit f66305d's tree of depth 7) it stopped::

    clk_divided_root: 572 registers, mean arrival 576.0 ps before padding, early margin -36.2 ps against the target 539.8 ps (tolerance 14.0 ps)
    Error: clock_repair.tcl, 183 the divided clock lands later than its target of 539.8 ps by more than the padding's tolerance of 14.0 ps, which padding cannot mend: clk_divided_root 36.2 ps late

On P28's placement with the clock tree of commit b6eb625, which leaves the
spare flops out of the tree as P31 does, the tree had depth 6, landed
6.9 ps early, and the stage went on.

2  First attempt: a root of their own for the far registers
============================================================

Commit 000b2ca kept the control registers within 100 um of the divider on
the tree builder's tree and gave the far ones a root of their own at their
centre (``clk_divided_far_0``), fed from the divider's output by a head
buffer and two repeaters about 92 um apart along the divider's row and the
head column, with a local tree below it. Each root was padded on its own.
The divider took the net of the spine tree's first buffer, which brought
each root within one delay buffer of the target. Each trial ran
``clock_tree.tcl`` and ``clock_repair.tcl`` at 6 threads on a copy of the
scan-stitch database named, with the tile of T21.

======  ============  =====  ===============  =================  ========  ==========================
Run     Placement     Tap    Before padding   Early margin       Delay     After the stage, SS / FF
                             near / far, ps   near / far, ps     buffers   ps, lead at FF ps
======  ============  =====  ===============  =================  ========  ==========================
P33     P30           trunk  508.5 / 524.8    31.3 / 14.9        1 / 1     514.4 / 296.1, +22.3
P34     P30           trunk  451.8 / 468.4    88.0 / 71.4        4 / 3     552.8 / 323.4, -5.1
P35     P28 (= P31)   trunk  452.6 / 468.4    87.2 / 71.4        4 / 3     552.8 / 323.9, -5.2
P36     P30           spine  505.9 / 522.5    28.7 / 12.2        1 / 1     529.3 / 318.9, +5.3
P37     P28 (= P31)   spine  506.7 / 522.5    28.0 / 12.2        1 / 1     530.1 / 319.7, +4.8
======  ============  =====  ===============  =================  ========  ==========================

In P33 the divider's select cell drove the 90 um wire to the far chain,
and the slew repair after the balance buffered it (``wire15539``), which
moved the control registers from 542.8 ps at the balance to 514.4 ps at
the end of the stage; the head buffer and ``dont_touch`` on the divided
roots came from that. The near tree had three levels below its root and
the far root one in P34 to P37, so the split held the depth, with a spread
of 0.8 ps at it.

P38 is P36 taken on to the filled top in the checkout and judged by the
sign-off's ``--only parasitics,slack,electrical,clocks`` and the flat clock
check. The sign-off items passed (setup +30.8 ps, hold +6.1 ps), but the
flat skew across levels was 139.5 ps in ``func`` at SS against the limit of
100 ps, since the far registers arrived at 616.8 ps and the near ones at
about 570 ps. After routing, the far chain's first wire ran 126.4 um for
93 um between its buffers, and the chain came out about 36 ps slower than
the placement estimate against the near tree, so two roots padded apart
on the estimate parted after routing. The attempt was dropped. Commit
d543b5c had written it into the Specification and the review rows, and
commits 856e352 and cbeefdd replace it there.

3  Second attempt: the trunk run nearest the divider
=====================================================

The divider's tap had been the trunk net whose driver lies nearest it,
``clk_trunk_4_net``, whose driver stands 62 um away and whose wire runs
east from there. Commit 856e352 takes the trunk net whose
straight run from driver to load passes nearest the divider,
``clk_trunk_3_net``, 23.7 um away and one trunk buffer earlier, and keeps
the tree builder's single tree. The divided tree then lands ahead of its
target at either depth, and the clock repair pads it.

======  ============  =====  ==============  ============  ========  ==========================
Run     Placement     Depth  Before padding  Early margin  Delay     After the stage, SS / FF
                             ps              ps            buffers   ps, lead at FF ps
======  ============  =====  ==============  ============  ========  ==========================
P39     P30           7      520.0           17.5          1         540.0 / 315.1, +5.2
P40     P28 (= P31)   6      501.8           35.6          2         548.0 / 322.4, -3.7
======  ============  =====  ==============  ============  ========  ==========================

Before padding the control registers stood at 303.1 ps (P39) and
295.3 ps (P40) at FF. The tap brings the tiles' registers to 507.4 ps and
the target to 537.4 ps. The two depths lie 18.2 ps apart. At depth 7 the tree lands
17.5 ps early, more than the 14 ps tolerance, so that a level more than
seen would still end within the tolerance. The lead at FF follows the
offset from the target as before (P39: +2.6 ps at SS and 5.2 ps ahead at
FF; P40: +10.5 ps and 3.7 ps behind; P31: -6.4 ps and 4.4 ps ahead; P30:
+11.7 ps and 1.8 ps behind), so the ``ctrl_clk`` target of T + 30 stands.
Through the test bypass the control registers stood at 532.8 and
540.8 ps at SS and at 320.1 and 327.3 ps at FF, 0.2 ps ahead of and 8.6 ps
behind the core bridge's mean.

P41 is P39 taken on to the filled top in the checkout. The flat clock
check, on the sign-off's extraction with the tile of T24:

========================================  ========  ========  ==========
Figure, ``func`` SS                       P30       P41       Limit
========================================  ========  ========  ==========
Insertion, divided, every sink, ps        589.2     576.2     714
Insertion, divided, logic registers, ps   585.0     571.7     714
Skew across levels, every sink, ps        85.0      73.7      100
Skew across levels, logic registers, ps   80.7      69.2      100
Insertion, core, ps                       564.4     562.2     595
Flat hold, ``func`` FF, ps                +3.2      +3.1      +3
========================================  ========  ========  ==========

The sign-off's slack and clocks items passed (setup +40.4 ps, hold
+6.0 ps), but its electrical check failed on the ``test_mode`` wire::

    FAIL  electrical   11 of 13 items passed, 201 s
            fail slew/func/SS: 3 pins over; worst load_slew20025/A 0.343 ns (at most 0.32), u_tile_2/test_mode 0.3232 ns (at most 0.32)

The placement is P30's, which passed that check with the divided tree of
depth 7 from the other tap; the routes moved with the tree. The placed
repair of ``test_mode`` keeps 10% of the limit in hand, and the routed
wire read 7.2% over, where P31 with no margin had read 1.4% over. The
margin is now 25% (``test_mode_slew_margin``), which moves the placement.

4  Routed top with the ``test_mode`` margin
============================================

P42 is commit 856e352 (both changes) built from the floorplan in a scratch
clone at 6 threads on the tile of T21, with the sign-off's ``--only
parasitics,slack,electrical,clocks`` (all four passed) and the flat checks
on its exports. The margin moved the placement, and the tree came out at
depth 6, 24.5 ps ahead of its target, with one delay buffer::

    nearest trunk run: clk_trunk_3_net, 23.7 um from the divider
    clk_divided_root: 572 registers, mean arrival 513.0 ps before padding, early margin 24.5 ps against the target 537.4 ps (tolerance 14.0 ps)
    ctrl_clk: 1 delay buffers, mean arrival 513.0 to 532.4 ps, target 537.4 ps
    bypass: 3 delay buffers, mean arrival 448.8 to 525.4 ps, target 532.4 ps

Before padding they stood at 301.5 ps at FF. After the clock repair the
control registers stood at 533.3 ps at SS
(4.2 ps before the target) and 313.6 ps at FF, 4.7 ps ahead of the core
bridge; through the bypass at 526.0 and 318.6 ps. Depth 6 landed 501.8 ps
on P28's placement and 513.0 ps on this one, a spread of 11.2 ps at one
depth.

========================================  ========  ========  ========  ==========
Figure                                    P22       P30       P42       Limit
========================================  ========  ========  ========  ==========
Sign-off setup, top, SS, ps               +33.5     +27.1     +55.4     met
Sign-off hold, top, FF, ps                +6.1      +6.1      +6.1      met
Worst ``test_mode`` repeater slew, ps     n/a       n/a       310.8     320
Insertion, core, ``func`` SS, ps          573.5     564.4     569.5     595
Insertion, divided, logic registers, ps   578.3     585.0     559.3     714
Insertion, divided, every sink, ps        578.3     589.2     563.7     714
Skew across levels, logic registers, ps   80.7      80.7      61.5      100
Skew across levels, every sink, ps        80.7      85.0      61.5      100
Flat hold, ``func`` FF, ps                +4.8      +3.2      +3.2      +3
Flat setup, ``func`` SS, ps               +21.5     +20.9     +20.9     met
Hold buffers at the top                   1,303     971       1,410     none
  ending at the core bridge               237       90        363       none
========================================  ========  ========  ========  ==========

P22 is the top of release 1.1, which has no spare flops, so its two
divided rows are one figure. The hold buffers are counted on the final
DEF by ``flow/hold_buffer_ends.py``, which follows each chain of hold
buffers to the first other cell and, where that is a gate, one cell
further. The core bridge's share follows the control registers' place
against their target at SS: 11.7 ps after it in P30, 4.2 ps before it in
P42, within the padding's tolerance. The flat hold at FF is the tile's
SRAM enable into stub bank 1 (``u_tile_1/u_sequencer.bank_ce`` to
``u_bank_1.u_ram/ce_in``, +3.2 ps), as in release 1.1's weak items; the
worst hold from the control registers into the core bridge is +8.5 ps in
``func`` and +14.4 ps in ``shift`` (``bridge_paths.tsv``).

The ``test_mode`` repeater's routed slew still reads 310.8 ps against
320 ps with 25% kept in hand at placement: the placement estimate of that
wire reads low, and only the sign-off sees it.
