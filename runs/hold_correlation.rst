.. ===========================================================================
.. hold_correlation.rst : flow and sign-off hold on the same layout
.. ===========================================================================

##################################################################
Runs T14, T15 and P18 to P20: Hold Timing as the Sign-off Reads It
##################################################################

1  Cause
========

Release 1.0 padded hold at both levels, because the flow read hold better
than the sign-off on the same layout: the routed repair kept 6 ps in the
tile and 10 ps at the top, and still left the tile at +3.5 ps at its own
sign-off. To find the terms that differ, ``flow/hold_paths.tcl`` writes the
full hold path to each of the 200 worst endpoints at FF, once under the
flow's conditions and once as the sign-off times it, and
``flow/hold_correlation.py`` sets the two side by side, term by term. The
sign-off side runs OpenROAD on the sign-off run's own libraries, parasitics
and constraints, and every slack it reads is checked against the slack
that the sign-off run recorded for the endpoint (``sta.tsv``). A sign-off
path whose slack is 0.1 ps off was seen to stop the comparison.

On the release layouts (runs T13 and P17) the flow's conditions were those
of the routed repair: both corners in one session, scan shift free, and the
layout tool's own extraction. The table below gives the mean of each term,
flow minus sign-off, over the 200 endpoints. Positive slack means that the
flow reads hold better.

================================  ==========  ==========
Figure (ps)                       Tile, T13   Top, P17
================================  ==========  ==========
Endpoints within 1 ps             70          172
Largest difference                5.93        15.33
Slack                             +1.58       +0.59
Launch clock                      +0.09       -1.05
Data path, cells                  +0.65       +0.54
Data path, wires                  +0.07       +0.02
Capture clock                     -1.02       -1.37
Uncertainty                       0.00        0.00
Clock reconvergence pessimism     +0.06       +0.26
Library hold time                 +0.14       +0.01
================================  ==========  ==========

Uncertainty, derates and the libraries are the same on both sides. Three
causes account for the rest.

* Extraction. The layout tool's extractor reads 73.8 pF on the routed tile
  against the sign-off's 67.1 pF (10% more), 2% less resistance, and about
  twice as many resistors on a long net. The data cells see the larger
  load, and long clock wires read faster. On the tile's worst path the wire
  from ``clkbuf_0__011756_`` to ``clkbuf_leaf_4__011756_`` reads 15.2 ps in
  the flow and 19.5 ps at the sign-off, 5.9 ps of capture clock in all.
  Cut resistances set on the technology, the options ``-cc_model``,
  ``-context_depth`` and ``-coupling_threshold``, and the older engines of
  the extractor changed the total by no more than 4 points.
* Reference register of the port delays. The constraints time the ports
  from the register whose clock arrival lies nearest the mean. With both
  corners in one session that choice spans both, so at FF the flow's
  reference register arrives 1.8 ps (tile) and 3.0 ps (top, shift) later
  than the sign-off's. Timed on the sign-off's own parasitics, the tile's
  flow still read every input port path exactly 1.80 ps better, and only
  111 of the 200 endpoints agreed within 1 ps.
* Modes. The flow times both modes in one session from the functional
  constraints with scan shift free, while the sign-off's shift mode clocks
  the control registers through the divider's bypass. On the top's own
  parasitics ``u_register_block.aw_word_q[9]/SI`` still read 8.1 ps better
  in the flow.

2  Fix
======

After the routed repair, each level now has two hold stages (``hold`` and
``hold_shift`` in ``flow/tile/`` and ``flow/top/``). Each stage times one
mode at the fast corner alone, from that mode's constraints, and takes its
parasitics from OpenROAD's extraction of the routed DEF with the kit's rules
and cut resistances (``flow/common/extract.tcl``), as the sign-off does.
It repairs only the ends under its margin, routes the changed nets again
and extracts once more, for up to three rounds. Setup at SS is not timed in
these sessions. It is read afterwards in the final report and at the
sign-off.

The routed repair and the top's ECO still extract with the layout tool, for
setup and slew, and now repair hold there only where it misses (margin 0).
The top's routing hook also turns off the tool's crosstalk cure, which had
buffered about 1,000 nets into and over the tiles and SRAMs that broke no
limit, and whose faster edges sped the core bridge paths into hold repair.

The hold stages read the parasitics before the constraints, as the
sign-off does, because the port delays take their reference register when
the constraints are read. Run P19 read them the other way round, so that
its reference register came from the layout tool's own estimate of the
clock, and its hold stages read the stream inputs 2.58 ps better than the
sign-off. P19 then stood at +3.5 ps at the sign-off on
``s_axis_tdata[157]`` into ``u_stream_parser.in_data_q[157]``, with 80 of
its 200 worst endpoints within 1 ps of the sign-off, while the flow read
+6.1 ps. Runs T15 and P20 read them in the right order.

With the flow's hold equal to the sign-off's, each margin is the target plus
1 ps: 7 ps in the tile (target +6 ps) and 6 ps at the top (target +5 ps).

3  Figures
==========

The comparison was repeated on the new layouts, the flow side now as the
hold stages time it. The full tables are in ``hold_correlation/``, each
written by ``flow/hold_correlation.py``.

=====================================  ==========  ==========  ==========  ==========
Figure                                 T13         T15         P17         P20
=====================================  ==========  ==========  ==========  ==========
Endpoints within 1 ps of sign-off      70          200         172         200
Largest difference, ps                 5.93        0.22        15.33       0.50
Mean difference, ps                    +1.58       -0.02       +0.59       -0.01
Hold margin, ps                        6           7           10          6
Hold buffers                           1,567       1,065       6,838       1,303
Cells without fill                     58,361      57,859      24,444      20,473
Sign-off setup, SS, ps                 +22.5       +22.5       +26.0       +33.5
Sign-off hold, FF, ps                  +3.5        +7.1        +10.8       +6.1
Flat setup, func SS, ps                                        +8.4        +21.5
Flat hold, FF, ps                                              +5.8        +4.8
Flat hold, SS, ps                                              +11.8       +11.7
=====================================  ==========  ==========  ==========  ==========

Hold buffers and cells are counted by ``flow/cell_kinds.py`` on the final
DEF. T13 and P17 are the release run of release 1.0. The T15 and P20
sign-off figures come from ``signoff run ... --only
parasitics,slack,electrical,clocks``, whose four checks passed at both
levels, and their flat figures from ``make check-flat-timing
check-clock-insertion check-clock-slew check-capture`` on those exports,
every one of which passed. P20 also takes the divided clock's root of
``clock_tree.rst``.

In T15 the repair on the tile's global routes inserts 169 hold buffers for
ends that miss, the routed repair 9 and the hold stages 542, against 1,567
hold buffers in all in T13. At the top the repair on the global routes
inserts 451, the routed repair and the ECO 8 and the hold stages 260. The worst flat
hold path at FF runs from a tile into its stub bank
(``u_tile_1/u_sequencer.bank_addr[6]`` to ``u_bank_1.u_ram/addr_in[6]``,
+4.8 ps), a path that only flat timing sees.

The earlier runs T14 and P18, with the parasitics read after the
constraints, gave 200 of 200 endpoints within 0.15 ps (tile) and 0.61 ps
(top), a tile hold of +6.9 ps and a top hold of +6.1 ps, 1,146 and 1,546
hold buffers, and flat hold of +4.3 ps at FF. A rebuild of both from the
floorplan, after the hold repair moved into its hook, gave both final DEFs
again bit for bit.

4  Nets into and over the Tiles
===============================

In release 1.0 the routed top's repair found "1041 net(s) into or over
blocks that need sharper edges" (RSZ-9972), resized 945 cells and inserted
1,009 buffers in 962 nets, and the ECO 35 more. Those nets broke no Liberty
or SDC limit. The tool's crosstalk cure picks them only once wires exist,
and only over the tiles and SRAMs, which is why the placement estimate
never saw them. On the routed wires of P17 the slew and load check of the
timer found 10 pins over their limits, all on the ``test_mode`` port's
net, which the placement estimate gives no wire. With the cure off, the
routed repair of P20 finds 2 slew violations and inserts 6 buffers in 2
nets. The top's slew and load repair cells fell from 2,670 to 1,517.

5  Not Checked
==============

No whole sign-off run was made on T14, T15 or P18 to P20. The layouts of T15
and P20 were signed off whole as runs T16 and P21, bit for bit the same
(``signoff_from_empty_1_1.rst``).
