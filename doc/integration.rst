.. ===========================================================================
.. integration.rst : integration notes for the chip team
.. ===========================================================================

####################################
ESKER-TRF Integration Notes
####################################

================
1  Block
================

ESKER-TRF is delivered as a hardened top level, ``esker_trf``, which contains
eight instances of the hardened refit tile, ``refit_tile``. The scouting
processor instantiates two blocks, one for each half of the tracker's phi
sectors. The block is a rectangle of 620.9 x 322.9 um with two rows of
four tiles around a central spine. Both levels are implemented on ASAP7 at 1.125 GHz, at
the slow corner (SS, 0.63 V, 100 C).

The block should be placed with its southwest corner next to the chip's
clock generator, its west edge towards the link receiver and its east edge
towards the scouting packer.

===================
2  Pins
===================

The pin groups of the top and their sides are listed below.

=========================================  ======  =====  ==============================================
Pins                                       Edge    Count  Position
=========================================  ======  =====  ==============================================
``s_axis_*``                               west    259    at the spine's height
``m_axis_*``                               east    130    at the spine's height
``clk``, ``rst_n``, ``ctrl_rst_n``,        south   106    southwest corner, in the head column
``s_axil_*``, ``ctrl_clk_o``
``scan_en``, ``test_mode``, ``scan_in``,   south   74     east of the AXI4-Lite pins
``scan_out``
=========================================  ======  =====  ==============================================

Signals route on M1 to M7 inside the block, and M8 and M9 carry its power
mesh. The pin order of both levels is a deliverable (section 7).

==============
3  Clocks
==============

The clocks seen at the block's pins are listed below.

================  =====  ==============  ====================================================
Clock             Dir    Frequency       Use
================  =====  ==============  ====================================================
``clk``           in     1.125 GHz       core clock, and scan shift at 100 MHz
``ctrl_clk_o``    out    562.5 MHz       the divided control clock, forwarded
================  =====  ==============  ====================================================

The block divides ``clk`` by two for its control domain and forwards the
divided clock on ``ctrl_clk_o``. Its rising edges coincide with rising
edges of ``clk``, and there is no asynchronous crossing. The AXI4-Lite port
is timed against ``ctrl_clk_o`` at its pin, so the AXI4-Lite master must be
clocked by ``ctrl_clk_o`` or by a clock of the same phase at the block's
boundary. ``ctrl_clk_o`` stops low while ``ctrl_rst_n`` is asserted.

Inside the block ``clk`` reaches the registers and SRAMs about 450 ps after
the pin, and at most 595 ps. The chip's clock tree should balance the
block's pin to that insertion.

With ``test_mode`` = 1 the control domain runs on ``clk`` directly. In
functional operation ``scan_en`` and ``test_mode`` must be held at 0.

=============================
4  Resets and power-up
=============================

``rst_n`` resets the core and ``ctrl_rst_n`` the control domain. Both are
asynchronous, active low, and synchronized inside the block. Each must be
held low for at least 16 ``clk`` cycles with ``clk`` running. The AXI4-Lite
master must be reset together with ``ctrl_rst_n``, because a transaction in
progress at a control reset is abandoned without a response.

At power-up both resets are asserted together and released in either order.
The control registers then hold their reset values with CTRL.PAUSE = 1, so
no track is accepted until software clears PAUSE (section 8). A core reset
alone loses the tracks in flight and keeps the control registers. Track
acceptance resumes after it without software action if PAUSE was 0. A
control reset alone sets PAUSE again and restores the configuration
registers to their reset values. The material tables are not reset.

=====================
5  Port budgets
=====================

The budgets outside the block are given below. They count from the mean
clock arrival at the block's registers, so a common insertion delay inside
the block does not reduce them.

===========================  ======  ===========================  ==============  ==============
Ports                        Mode    Clock                        Outside block   Inside block
===========================  ======  ===========================  ==============  ==============
``s_axis_*``, in and out     func    ``clk``, 888.8 ps            445 ps          443.8 ps
``m_axis_*``                 func    ``clk``, 888.8 ps            355 ps          533.8 ps
``s_axil_*``, in and out     func    ``ctrl_clk_o``, 1777.6 ps    800 ps          977.6 ps
``scan_*``, ``test_mode``    func    ``clk``, 888.8 ps            40% of period   60% of period
every port                   shift   ``clk``, 10 ns               4 ns            6 ns
===========================  ======  ===========================  ==============  ==============

Every input is modelled as driven by a ``BUFx4_ASAP7_75t_R`` and every output
as loading 5 fF. The paths from ``rst_n`` and ``ctrl_rst_n`` to their
synchronizers are bounded to one ``clk`` period (888.8 ps).

===================
6  Scan
===================

The block has full scan with 36 chains, shifted at 100 MHz with
``scan_en`` = 1 and ``test_mode`` = 1. Each tile has 4 chains and the top 4
of its own. The chains are stitched by location after placement. Their
owners and lengths are listed below.

===========  ==============  ===================================================
Chains       Owner           Length
===========  ==============  ===================================================
4k to 4k+3   tile k          2,929 to 2,930 flops (run T3)
32 to 35     top             766 to 767 flops (run P2)
===========  ==============  ===================================================

Capture is done with ``test_mode`` = 1 and ``scan_en`` = 0, with ``clk`` at
10 ns. The clock gates are transparent while ``scan_en`` is high.

==================
7  Hand-off views
==================

The views handed to chip integration are listed below. The Makefile builds
each of them from a clean checkout, for both levels.

=======================  ==============================================================
View                     Content
=======================  ==============================================================
GDS                      layout of the tile and of the top with the tiles merged
LEF                      abstract of the tile and of the top
Liberty                  timing model of each level, one per corner (slow and fast)
netlist                  final Verilog netlist of each level
SPEF                     extracted parasitics of each level, per corner
SDC                      constraints of each level, one file per mode (``func``,
                         ``shift``)
placement script         the slice placement script of the tile's datapath
pin order                the pin scripts of the tile and the top (``flow/tile/pins.tcl``
                         holds the tile's)
=======================  ==============================================================

Timing figures at the SRAM pins rest on typical-only views of the macros and
are estimates. The constraints derate those instances by 10% instead of
5%.

=============
8  Power
=============

The block is fed on M9, where a 40 um grid of feed points stands for the
chip's bumps during sign-off. The static IR-drop limit of 3% per
rail is split between the levels, because their drops add. The top takes
2%, from its feed points to the tile power pins, and each tile 1%, from its
pins on M6 to its cells. The drop of the chip's grid above M9 is not part
of these figures.

The macros are counted at 2.5 mW for each ``fakeram_256x64`` and 0.6 mW for
each ``fakeram7_64x28``, 24.8 mW for the sixteen. The power of the logic is
taken from the activity of the testbench's sustained workload.

=====================
9  Software
=====================

The configuration and the material tables may change only while the block
is paused and empty. Writes at any other time complete with SLVERR and
change nothing, so software must check every write response. The sequence
after power-up or a control reset is as follows:

#. Wait until the AXI4-Lite port accepts transfers after the reset.
#. With CTRL.PAUSE = 1 (its reset value), load the material tables. For each
   of the 64 entries, write TABLE_ADDR with BROADCAST = 1 and the entry, then
   write the 28-bit value to TABLE_DATA.
#. Write BEAMSPOT_X, BEAMSPOT_Y, BL_VAR, INIT_COV[0..8] and BIN_THR[0..6].
#. Read STATUS until EMPTY = 1 and TABLE_BUSY = 0.
#. Write CTRL.PAUSE = 0.

After a control reset the tables keep their contents, but the configuration
registers are back at their reset values and must be written again. To
change the configuration in operation, software sets PAUSE, reads STATUS
until EMPTY = 1, writes the new values and clears PAUSE. The tracks in
flight when PAUSE is set are refit with the old values. Note that EMPTY
stays low while the link has sent only the first beat of a packet.
