.. ===========================================================================
.. integration.rst : integration notes for the chip team
.. ===========================================================================

####################################
ESKER-TRF Integration Notes
####################################

=============
1  Block
=============

ESKER-TRF is delivered as the hardened top level ``esker_trf``, which holds
eight instances of the hardened refit tile ``refit_tile`` and sixteen SRAM
macros. The tiles stand in two rows of four with their pin edges facing a
central spine, where the SRAMs, the broadcast feeders and the result bus
lie. The scouting processor carries two blocks, one for each half of the
tracker's phi sectors. Both levels are implemented on ASAP7 and timed at
1.125 GHz at the slow corner (SS, 0.63 V, 100 C).

The block should be placed with its southwest corner next to the chip's
clock generator, its west edge towards the link receiver and its east edge
towards the scouting packer. It routes its signals on M1 to M7. M8 and M9
carry its power mesh, and the chip's bumps feed it on M9 (section 6).

Every figure in these notes names the run that it comes from. They come
from the release run of release 1.1 (``doc/release.rst``): runs T17 (the
tile) and P22 (the top), built by ``make signoff`` and ``make handoff`` from
an empty build folder in a fresh clone of the release commit, and judged by
the sign-off at its release bars. Their layouts are the same, bit for bit,
as those of runs T16 and P21. The figures were read from that build folder
by ``doc/integration_figures.py``, whose output is the record
``runs/release_1_1_figures.rst``. The outlines are given below.

=======  ======================  ============  ============  =====
Level    Outline                 Area          Goal          Run
=======  ======================  ============  ============  =====
tile     136.188 x 123.660 um    16,841 um2    16,850 um2    T17
top      610.848 x 317.520 um    193,956 um2   194,500 um2   P22
=======  ======================  ============  ============  =====

The routed tile fills 57.2% of its core (limit 58%, run T17).

=============
2  Pins
=============

2.1  Top
========

Every signal pin of the top lies on the west, east or south edge. The pin
order file ``pins/esker_trf.pins`` gives the side, layer and region of each
group, and the pin stage places the pins of a group in any order within
their region. Pins on the west and east edges are on M4, within the band of
the spine between the two tile rows (y = 128.8 to 188.7 um), and pins on the
south edge are on M5. The groups and their places in run P22 are listed
below.

=====================================================  ===========  =====  ==========================================
Pins                                                   Edge, layer  Count  Place (run P22)
=====================================================  ===========  =====  ==========================================
``s_axis_*``                                           west, M4     259    y = 129.9 to 187.6 um
``m_axis_*``                                           east, M4     130    y = 129.9 to 187.6 um
``clk``                                                south, M5    1      head column, x = 11.4 um
``rst_n``, ``ctrl_rst_n``, ``ctrl_clk_o``              south, M5    3      head column, x = 23.8 to 24.0 um
``s_axil_*``                                           south, M5    102    head column, x = 1.0 to 23.7 um
``scan_en``, ``test_mode``                             south, M5    2      head column, x = 13.3 to 14.3 um
``scan_in``, ``scan_out``                              south, M5    72     head column and channel mouths
=====================================================  ===========  =====  ==========================================

The pins of each tile chain go to the mouth nearest that chain's pins on its
tile, and the top's own chains take the mouths in turn from west to east.
The mouths of run P22 and their chains are given below.

===============  ======================  ==========================================
Mouth            x (um, run P22)         Chains
===============  ======================  ==========================================
head column      1.4 to 14.2             0, 1, 16, 17, 32
channel 1        162.2 to 172.1          2 to 5, 18 to 21, 33
channel 2        310.4 to 320.3          6 to 9, 22 to 25, 34
channel 3        458.6 to 468.4          10 to 15, 26 to 31, 35
===============  ======================  ==========================================

The supply pins are the M9 straps of the power mesh (section 6.1).

2.2  Tile
=========

The tile has 772 signal pins, all on M5 on its south edge, which is
136.188 um long. The top places tiles 0 to 3 in the upper row (R0) and tiles
4 to 7 in the lower row (MX), so the pin edge of every tile faces the spine
and the order from west to east is the same in both rows. The pin order file
``pins/refit_tile.pins`` divides the edge into the segments below, given as
shares of the edge from its west corner. Each segment holds its ports west
to east in the order given, every bus from bit 0 up.

===============  =================================================================
Share of edge    Ports
===============  =================================================================
0.010 to 0.030   ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``
0.035 to 0.485   ``cfg_*``, ``tload_*``, ``trk_*``
0.490 to 0.510   ``rst_n``, ``scan_en``, ``clk``, ``test_mode``
0.520 to 0.655   ``res_valid``, ``res_data``
0.665 to 0.965   ``bank_*``, ``mtab_*``
0.970 to 0.990   ``scan_in[2]``, ``scan_out[2]``, ``scan_in[3]``, ``scan_out[3]``
===============  =================================================================

The tile's supply pins are M6 straps (section 6.1).

=============
3  Clocks
=============

The clocks at the block's pins are listed below. The block has no
asynchronous crossing.

================  =====  ===========================  ==========================
Clock             Dir    ``func``                     ``shift``
================  =====  ===========================  ==========================
``clk``           in     1.125 GHz (888.8 ps)         100 MHz (10 ns)
``ctrl_clk_o``    out    562.5 MHz, ``clk`` / 2       ``clk``, forwarded
================  =====  ===========================  ==========================

The block divides ``clk`` by two for its control domain (``ctrl_clk``),
whose rising edges coincide with rising edges of ``clk``. With
``test_mode`` = 1 the divider is bypassed and the control domain runs on
``clk`` itself. ``ctrl_clk_o`` is driven from the control clock tree at the
insertion of the AXI4-Lite registers, and it stops low while ``ctrl_rst_n``
is asserted. The AXI4-Lite master must be clocked by ``ctrl_clk_o`` as it
leaves the block, or by a clock of the same phase at the block's boundary,
because the AXI4-Lite budgets refer to ``ctrl_clk_o`` at its pin.

3.1  Insertion
==============

``clk`` enters at the southwest corner. A trunk runs up the head column and
along the spine, and a balanced tree takes it to the eight tile clock pins,
each in the middle of its tile's pin edge. A tile's registers are clocked at
the arrival at its clock pin plus the mean insertion of its own tree, which
the tile's view stage measures over the tile's 11,719 registers and writes
beside its Liberty views (``build/tile/refit_tile.insertion``). The top
clocks its register groups, the control registers and the SRAMs from a
second tree of the same shape, each at its own target against that arrival
(specification, section 8.2). The SRAMs are clocked 40 ps ahead of the
tiles' registers, because they need 50 ps of hold on their inputs and the
tiles drive those inputs straight from registers. The divider
takes its clock from the trunk net that passes nearest it, so that the
divided tree lands ahead of its target, 30 ps after the tiles' registers,
at either depth that the tree builder gives it, and delay buffers at its
root bring it to the target (specification, section 8.1). With
``test_mode`` = 1 the divider's bypass passes three delay buffers, which
bring it to the divider's latency at the slow corner.

The insertion from the ``clk`` pin at the slow corner is given below.

==============================================  ========  ================================  ==========
Quantity                                        Limit     Measured                          Run
==============================================  ========  ================================  ==========
``clk`` to any core flop or SRAM, flat          595 ps    573.5 ps                          P22
``ctrl_clk`` to any control flop, flat          714 ps    578.3 ps                          P22
``clk``, mean at the top's own registers                  503.9 ps                          P22
``ctrl_clk``, mean at the control registers               532.0 ps                          P22
``ctrl_clk_o`` at its pin                                 615.7 ps (574.6 early,            P22
                                                          656.8 late)
``clk``, mean in a tile from its clock pin                220.9 ps                          T17
Skew across the hierarchy, flat                 100 ps    80.7 ps (``func``),               P22
                                                          75.9 ps (``shift``)
Skew inside a tile, flat                        80 ps     32.2 ps                           P22
Skew inside a tile, the tile alone              80 ps     28.1 ps                           T17
Clock-path slew, flat, every tree pin           100 ps    83.1 ps (SS), 63.1 ps (FF)        P22
==============================================  ========  ================================  ==========

The flat insertion, skew and slew figures come from the project's own
scripts on the sign-off's extracted views. The mean arrivals are the
sign-off's clock figures over each level's own registers, the tile's skew
alone is the sign-off's figure on the tile, and the arrival at
``ctrl_clk_o`` is the midway of the early and late arrival in the header of
the top's written ``func`` constraints at SS (section 5.3). The skew across
the hierarchy lies between the earliest SRAM clock (``u_mtab_3``, 497.6 ps)
and the latest control register (``u_register_block.w_data_q[14]`` on
``ctrl_clk``, 578.3 ps), 19.3 ps inside the limit. Clocking the SRAMs
earlier to save hold buffers on their inputs would take from that margin.

The stream and scan budgets count from the mean arrival of ``clk`` at the
block's registers (section 5). The chip's clock tree must therefore deliver
``clk`` to the block's pin early enough that the chip's registers which
exchange data with the block see the same edge at that mean, 503.9 ps after
the pin at the slow corner (run P22; 503.7 ps as the written constraints
give it, section 5.3).

=====================================
4  Resets and power-up
=====================================

``rst_n`` resets the core and ``ctrl_rst_n`` the control domain. Both are
asynchronous, active-low inputs, and each enters a two-flop synchronizer on
``clk``, so either can be driven from any clock domain. The logic behind the
synchronizers has synchronous resets, so ``clk`` must run during a reset.
The minimum length and release of each reset are given below.

================  ============  ==============================================  =========================================
Reset             Minimum low   Outputs during the reset                        Release
================  ============  ==============================================  =========================================
``rst_n``         16 ``clk``    ``s_axis_tready`` and ``m_axis_tvalid`` low     The core leaves reset by the 3rd ``clk``
                  cycles        from the 3rd ``clk`` edge after the fall        edge after the rise.
``ctrl_rst_n``    16 ``clk``    AXI4-Lite ready and valid outputs low within    The divider restarts by the 3rd ``clk``
                  cycles        3 ``clk`` cycles, ``ctrl_clk_o`` stopped low    edge after the rise, and the control
                                                                                domain stays in reset for two more
                                                                                ``ctrl_clk`` edges.
================  ============  ==============================================  =========================================

At power-up both resets are asserted together for at least 16 cycles with
``clk`` running, and released in either order. The control registers then
hold their reset values with CTRL.PAUSE = 1, so no track is accepted until
software clears PAUSE (section 11). No port accepts a transfer while the
logic behind it is in reset.

A core reset alone loses the tracks in flight, clears the counters and keeps
the control registers. A control reset alone returns the control registers
to their reset values, sets PAUSE and lets the tracks in flight finish with
the configuration that they started with. It abandons an AXI4-Lite
transaction in progress without a response, so the AXI4-Lite master must be
reset together with ``ctrl_rst_n``. The material tables are not reset. The
Specification, section 5.2, gives every effect.

Inside the block the path from each reset pin to its synchronizer is bounded
to one ``clk`` period (888.8 ps) without clock latency, and has no hold
check.

=====================
5  Port budgets
=====================

5.1  Top
========

The budgets of the stream and scan ports count from the edge of ``clk`` at
the mean insertion of the block's registers. The constraints take a register
clocked at that mean as the reference pin of every input and output delay,
so a common insertion inside the block does not reduce the budget outside
it. The AXI4-Lite budgets count from ``ctrl_clk_o`` at its pin. The budgets
at the top's pins are given below.

=========================================  ======  ===============================  ============  ============
Ports                                      Mode    Clock, period                    Outside       Inside
=========================================  ======  ===============================  ============  ============
``s_axis_*`` in, ``s_axis_tready`` out     func    ``clk``, 888.8 ps                445 ps        443.8 ps
``m_axis_*``                               func    ``clk``, 888.8 ps                355 ps        533.8 ps
``s_axil_*``, in and out                   func    ``ctrl_clk_o``, 1777.6 ps        800 ps        977.6 ps
``scan_*``, ``test_mode``                  func    ``clk``, 888.8 ps                355.5 ps      533.3 ps
every port                                 shift   ``clk``, 10 ns                   4 ns          6 ns
``rst_n``, ``ctrl_rst_n``                  both    asynchronous                                   888.8 ps
=========================================  ======  ===============================  ============  ============

Hold is checked with no delay outside the block (minimum input and output
delays of 0). Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output loads 5 fF. Timing takes 27 ps of setup and 8 ps of hold uncertainty
and 5% OCV. In run P22 the port registers lie within 21.3 ps (``clk``, 373
registers) and 10.4 ps (``ctrl_clk``, 97 registers) of their mean arrival
at the slow corner in ``func``, against the sign-off's limits of 44.4 ps and
88.9 ps. The tile's 1,005 port registers lie within 8.4 ps of its mean
(run T17).

5.2  Tile
=========

The tile's budgets are referred to the tile's mean clock arrival in the
same way. The top's feeders, capture registers and SRAMs keep the outside
share, as given below.

=========================================================  ===============  ============
Ports                                                      Outside (top)    Inside
=========================================================  ===============  ============
``trk_*``, ``res_*``, ``cfg_*``, ``tload_*``, ``rst_n``    533.3 ps (60%)   355.5 ps
``bank_*`` and ``mtab_*`` outputs                          533.3 ps (60%)   355.5 ps
``bank_rdata``, ``mtab_rdata``                             400.0 ps (45%)   488.8 ps
``scan_*``, ``test_mode``                                  355.5 ps (40%)   533.3 ps
every port, ``shift``                                      4 ns (40%)       6 ns
=========================================================  ===============  ============

The read data budget covers the SRAMs' clock-to-output of 218 ps (240 ps
with the derate of section 7) and the wire to the tile pin. It rests on the
typical-only SRAM views and is an estimate.

5.3  Written constraints
========================

The files in ``constraints/`` place every budget on ``clk`` with the
procedure ``at_mean_arrival`` of the sign-off installation, which takes the
register nearest the mean clock arrival as the reference pin of the input
and output delays. Chip integration has no such procedure, so
``make handoff`` has the timer write one constraint file for each level,
mode and corner (``LEVEL.MODE.CORNER.sdc``, such as
``esker_trf.func.slow.sdc``). Each file is written from the routed design
with the SPEF of its corner, the project's constraints and propagated
clocks, and every budget on ``clk`` is resolved to a plain delay from the
ideal clock edge. The other constraints are written as the timer holds
them. The project's own files are handed over too, for the reasons that
their comments give, but they can be read only where the sign-off is
installed.

The header of each written file gives the clock arrivals that its delays
were resolved with. They count from the ideal edge at the input of the
``BUFx4_ASAP7_75t_R`` that the constraints place on ``clk`` as on every
input, and early and late differ by the 5% derate of the clock path. The
mean is taken over the level's own registers, so the tiles' registers,
which lie inside their timing views, do not count at the top. The reference
register's midway arrival matches that mean within 0.1 ps in every file.
The arrivals of the ``func`` files (runs T17 and P22) are given below.

======================================  ===============  ===============  ===============
Rising edge of the clock, ps            SS early, late   TT early, late   FF early, late
======================================  ===============  ===============  ===============
``esker_trf``, ``clk`` at reference     469.9, 537.5     368.2, 422.3     314.2, 358.9
``esker_trf``, ``clk`` mean (midway)    503.7            395.3            336.5
``esker_trf``, ``ctrl_clk_o`` at pin    574.6, 656.8     438.8, 500.6     362.3, 412.9
``refit_tile``, ``clk`` at reference    213.9, 251.8     157.1, 182.1     124.0, 144.9
``refit_tile``, ``clk`` mean (midway)   232.9            169.6            134.4
======================================  ===============  ===============  ===============

The ``shift`` files of the tile hold the same figures. Those of the top
differ by up to 8.5 ps, and each file's header gives its own. The
reference register is the register nearest the mean, so it differs from
file to file (a track counter, a register of the core bridge or of the
output repacker at the top, and of the state pipeline or the sequencer in
the tile). Each file's header names it.

A delay with a reference pin counts from the clock's arrival at that pin.
The written delays therefore take that arrival as follows.

==================  ============================================================
Delay               Written value
==================  ============================================================
input, maximum      budget plus the late arrival of the reference
input, minimum      0 plus the early arrival of the reference
output, maximum     budget less the early arrival of the reference, less the
                    port's reconvergence credit
output, minimum     0 less the late arrival of the reference, plus the port's
                    reconvergence credit
==================  ============================================================

An output check against a reference register gets back the pessimism of
the clock path that the port's own register shares with it, and a plain
delay cannot carry that credit. The credit of each port's worst path is
therefore written into its output delays. It is 20.4 to 39.3 ps on the
top's outputs and 7.4 ps on each of the tile's at SS in ``func``, and each
file's header gives its range. Input delays get no such credit. For
example, the top's ``func`` file at SS gives ``s_axis_tvalid`` input delays
of 982.5 ps (445 + 537.5) and 469.9 ps, and ``m_axis_tlast`` output delays
of -141.6 ps (355 - 469.9 - 26.7) and -510.8 ps (0 - 537.5 + 26.7).

The top's stream and scan budgets thus start at the edge of ``clk`` as it
reaches the top's registers on average, 503.7 ps after the ``clk`` pin at
SS. A chip register that sends to ``s_axis_*`` has 445 ps from its own
clock edge to the pin only if that edge comes no later than the block's
mean arrival, and a register that receives from ``m_axis_*`` keeps its
355 ps only if its edge comes no earlier. The minimum delays of 0 assume
the same edge, so a chip edge earlier than the mean takes hold margin from
the inputs and a later one from the outputs. The chip's registers that
exchange data with the block must therefore be clocked at the block's mean
arrival (section 3.1).

The AXI4-Lite budgets are not resolved, because they count from
``ctrl_clk_o`` at its pin and not from a register. ``ctrl_clk`` is
generated at the divider's select cell as ``clk`` divided by two, so its
rising edges fall on every other rising edge of ``clk``, and ``ctrl_clk_o``
is generated at the output pin as a copy of ``ctrl_clk``. Its edges
therefore leave the block at the latency of the divider and the control
clock tree, 574.6 to 656.8 ps after the ``clk`` edge at SS. In ``shift``
the divider is bypassed and ``ctrl_clk_o`` is ``clk`` itself, forwarded.
The written files keep both generated clocks, and the timer takes the
latency of ``ctrl_clk_o`` from the netlist and SPEF. Because
``ctrl_clk_o`` and the control registers share the divider and the top of
the control tree, the timer also credits the pessimism of that shared path
on the AXI4-Lite checks, under both sets of constraints alike. The 800 ps
budgets and the hold checks at 0 count from the ``ctrl_clk_o`` edge at the
block's pin, so the AXI4-Lite master must be clocked by that edge or by a
clock of the same phase at the boundary (section 3). The Liberty view of
the top has no arc from ``clk`` to ``ctrl_clk_o``, so a chip timer that
uses the view must give ``ctrl_clk_o`` the latency of the table above.

Each written file is read back in a new timer session on the hand-off
netlist and SPEF of its corner, without the sign-off's procedures, and
compared with the project's own constraints in the same session setup.
The worst setup and hold slack of every port must agree within 1 ps. A
query that matches nothing, a line that the timer cannot read, a warning
while the file is read (other than the one on ``scan_en`` reaching the
tiles' timing views) and a clock left ideal each stop the session. The
results on the hand-off of runs T17 and P22 are given below.

============  ======  =====  ================  =================================
Level         Mode    Ports  Slacks compared   Worst difference, SS, TT and FF
============  ======  =====  ================  =================================
refit_tile    func    772    1,540             0.0001 ps
refit_tile    shift   772    1,540             0.0010 ps
esker_trf     func    569    1,078             0.0001 ps
esker_trf     shift   569    1,078             0.0010 ps
============  ======  =====  ================  =================================

Every run of ``make handoff`` also moves the maximum output delay of one
port (``bank_addr[0]`` in the tile's ``func`` file at SS) by 2 ps and
requires the comparison to fail on exactly that port. It did, with a
difference of 2.0000 ps. A port name that does not exist, a misspelt
command and a driving cell that no library holds were each seen to stop
the session once.

5.4  Port slack
===============

The worst slack of each interface's ports, inside the block, against the
budgets above is given below by mode and corner, as setup / hold in ps. It
is read from the comparison runs of ``make handoff`` (section 5.3), which
time every port under the written constraints on the routed design with
the SPEF of each corner, and agrees with the project's own constraints
within 0.001 ps. A port with no timed path counts in "No path": the 22
unused ``s_axis_tdata`` bits 234 to 255, the byte offset bits 0 and 1 of
``s_axil_araddr`` and ``s_axil_awaddr``, ``scan_en`` and ``test_mode``,
which the constraints hold constant in each mode (``scan_en`` is timed on
its own in section 8). The top's reset inputs
have no hold check (section 4).

==========================  =====  =======  ======  ================  ================  ================
Top interface               Ports  No path  Mode    SS                TT                FF
==========================  =====  =======  ======  ================  ================  ================
``s_axis_*``                259    22       func    +51.5 / +49.5     +150.8 / +24.3    +202.9 / +7.6
                                            shift   +5602.3 / +51.9   +5707.2 / +26.1   +5760.8 / +6.2
``m_axis_*``                130    0        func    +45.0 / +152.4    +169.2 / +96.3    +240.1 / +65.6
                                            shift   +5513.5 / +147.0  +5652.8 / +96.6   +5695.6 / +88.3
``s_axil_*``                102    4        func    +352.3 / +229.6   +518.3 / +156.8   +610.4 / +99.5
                                            shift   +5374.7 / +229.6  +5540.7 / +156.8  +5632.8 / +99.5
``scan_*``, ``test_mode``   74     2        func    +91.3 / +19.8     +212.4 / +22.3    +274.0 / +12.0
                                            shift   +5552.7 / +30.6   +5679.3 / +24.3   +5739.3 / +10.5
``rst_n``, ``ctrl_rst_n``   2      0        func    +789.2 / none     +823.9 / none     +844.5 / none
                                            shift   +789.2 / none     +823.9 / none     +844.5 / none
==========================  =====  =======  ======  ================  ================  ================

The tile's ports, timed alone against the tile's budgets (section 5.2),
are given below. In the block the top's feeders, capture registers and
SRAMs hold the outside share, so these figures are what the tile leaves of
its own share.

==========================  =====  =======  ======  ================  ================  ================
Tile interface              Ports  No path  Mode    SS                TT                FF
==========================  =====  =======  ======  ================  ================  ================
``trk_*``                   183    0        func    +43.6 / +20.8     +129.9 / +12.5    +174.0 / +7.0
                                            shift   +5688.1 / +20.8   +5774.4 / +12.5   +5818.4 / +7.0
``res_*``                   139    0        func    +65.5 / +99.6     +164.5 / +65.2    +199.7 / +38.4
                                            shift   +5710.0 / +99.6   +5809.0 / +65.2   +5844.2 / +38.4
``cfg_*``, ``tload_*``      280    0        func    +59.4 / +6.6      +155.0 / +9.8     +198.9 / +7.1
                                            shift   +5703.9 / +6.6    +5799.5 / +9.8    +5843.4 / +7.1
``bank_*``, ``mtab_*``      158    0        func    +59.7 / +24.5     +154.9 / +15.7    +200.5 / +7.2
                                            shift   +5704.2 / +24.5   +5799.4 / +15.7   +5845.0 / +7.2
``scan_*``, ``test_mode``   10     2        func    +253.0 / +22.7    +341.5 / +16.1    +384.4 / +7.4
                                            shift   +5719.7 / +22.7   +5808.2 / +16.1   +5851.2 / +7.4
``rst_n``                   1      0        func    +98.9 / +19.8     +163.8 / +19.6    +195.0 / +14.2
                                            shift   +5743.4 / +19.8   +5808.3 / +19.6   +5839.5 / +14.2
==========================  =====  =======  ======  ================  ================  ================

The figures are those of runs T17 and P22. The large setup slack in
``shift`` comes from its 10 ns period.

=============
6  Power
=============

6.1  Supply pins and feed points
================================

The block has one supply (VDD, VSS) and no power domains. The top's supply
pins are its vertical M9 straps, which run the height of the core
(y = 5.1 to 312.4 um). The chip's bumps of each net stand on a square grid of
40 um, and the grids of the two nets are offset by 20 um in x and in y. Each
bump column lies over a 3.2 um strap of its own net, and between the
columns each net has a further 1.6 um strap. The pattern starts half a bump
pitch from the core's west edge, which puts a bump column of each net
within 10 um of the east material tables. The straps of run P22 are listed
below.

=====  ========  ==========================  ==========  =====
Net    Width     Centres, x (um)             Pitch       Count
=====  ========  ==========================  ==========  =====
VSS    3.2 um    23.4 to 583.4               40 um       15
VSS    1.6 um    34.2 to 594.2               40 um       15
VDD    3.2 um    43.4 to 603.4               40 um       15
VDD    1.6 um    54.2 to 574.2               40 um       14
=====  ========  ==========================  ==========  =====

The top's grid is taken to be fed by 16 um bump pads, each centred on a
3.2 um strap of its own net and feeding it over the whole 16 um. The pad
size is an assumption of the top and must be confirmed by the chip's bump
plan. Sign-off gives each pad as points one strap width apart along the
strap, 540 for VDD and 600 for VSS on 15 columns of each net.
``flow/top/feed_points.py`` writes them from the placed layout into the
top's sign-off configuration. The bump columns are placed from the outline,
so a change of the tile's width moves them and the drop must be checked
again. The Specification, section 9, lists the grid by layer.

The tile's supply pins are horizontal M6 straps, 0.288 um wide and 5.4 um
apart for each net, across the width of the core, with VDD and VSS 2.7 um
apart (22 VDD and 23 VSS straps in run T17). The top joins them from its M7
straps. Under them the tile has M5 straps at a 10.8 um pitch and rails on
M1 and M2.

6.2  IR-drop shares
===================

The specification limits the static IR drop to 3% per rail and shares it
between the levels, because their drops add. The shares and the measured
figures are given below, at the sign-off's supply of 0.7 V.

=======  ==========================================  =======  ======================  ======================  ======
Level    From, to                                    Share    VDD                     VSS                     Run
=======  ==========================================  =======  ======================  ======================  ======
top      bump pads to the top's cells, SRAMs and     2%       1.62% (11.4 mV)         1.57% (11.0 mV)         P22
         tile power pins
tile     M6 pins to the tile's cells                 1%       0.76% (5.3 mV)          0.50% (3.5 mV)          T17
=======  ==========================================  =======  ======================  ======================  ======

The drop of the chip's grid above the bump pads belongs to the chip and is
not part of these shares. The top's worst points are material tables
(``u_mtab_4`` on VDD, ``u_mtab_6`` on VSS), with each tile drawing the
20.97 mW of its own run. The tile's worst points are a register of the state
pipeline on VDD and a leaf buffer of its clock tree on VSS. The top's figures rest on the SRAM power of section
6.3 and are estimates.

6.3  Power figures
==================

The specification counts each SRAM at a fixed power, as given below, and
the logic from the activity of the testbench's sustained workload.

======================  ==========  ==========  ==========
Macro                   Per macro   Instances   Total
======================  ==========  ==========  ==========
``fakeram_256x64``      2.5 mW      8           20.0 mW
``fakeram7_64x28``      0.6 mW      8           4.8 mW
======================  ==========  ==========  ==========

The sign-off adds this fixed power to the internal power of each macro's
Liberty view, about 3.2 mW a macro, so it counts each bank at about 5.7 mW
and each table at about 3.8 mW. The power figures below and the top's IR
drop rest on that count and on SRAM views that are typical only, and are
therefore estimates. The sign-off's power over the workload at the typical
corner is given below.

=================================================  ============  ======
Figure                                             Power         Run
=================================================  ============  ======
Tile                                               20.97 mW      T17
Block, the eight tiles at 20.97 mW each            257.5 mW      P22
The sixteen SRAMs                                  75.5 mW       P22
The top's own cells                                14.2 mW       P22
=================================================  ============  ======

The activity comes from a simulation without cell delays, so glitch power
is left out.

====================
7  SRAM macros
====================

Each tile has one stub bank and one material table in the spine, driven
only by that tile through a wrapper. Both macros are the example memories of
the ASAP7 platform, with every signal pin on one side edge on M4. They stand
R0 or MY with their pin edge facing a gap under their own tile's memory
pins, and are listed below.

================  ==================  ================  ==========================
Memory            Macro               Size              Instances
================  ==================  ================  ==========================
stub bank         ``fakeram_256x64``  16.72 x 42.00 um  ``u_bank_0.u_ram`` to
                                                        ``u_bank_7.u_ram``
material table    ``fakeram7_64x28``  14.63 x 6.00 um   ``u_mtab_0.u_ram`` to
                                                        ``u_mtab_7.u_ram``
================  ==================  ================  ==========================

The views of the macros are given below.

==================  ====================================================================
View                Source and content
==================  ====================================================================
LEF                 platform, pins and obstructions
Liberty             platform, typical corner only (0.7 V, 25 C)
Simulation model    ``sim/fakeram_256x64.sv``, ``sim/fakeram7_64x28.sv``, written for the
                    project. Read data follow in the cycle after ``ce``, a write returns
                    the old word, and the output holds between accesses.
Layout              none, so the macros stay empty cells in the top's GDS and the checks
                    take them by their LEF
Power               the Liberty view's internal power plus the specification's fixed
                    figures (section 6.3)
==================  ====================================================================

Because only a typical view exists, the constraints derate the macros' own
delays by 10% instead of 5% at every corner. Every figure that rests on
timing or power at the SRAM pins is an estimate: the tile's read data
budget, the hold repair on the SRAM inputs at the fast corner, the top's
slack on paths through the macros, the block's power and the top's IR drop.
A chip built from these views needs memories of the same pins and size with
their own views at every corner, and the block's timing and IR drop must
then be checked again.

==============
8  Scan
==============

The block has full scan with 36 chains, shifted at 100 MHz with
``scan_en`` = 1 and ``test_mode`` = 1. Chains 4k to 4k + 3 belong to tile k
and chains 32 to 35 to the top. The flops are swapped to SDFH scan flops
after the floorplan and stitched by location after global placement. The
chain lengths are given below.

=========================  ========================================  ======
Chains                     Flops                                     Run
=========================  ========================================  ======
4k to 4k + 3, tile k       2,930, 2,930, 2,930 and 2,929             T17
32                         572, the control registers alone          P22
33 to 35                   831, 831 and 832                          P22
=========================  ========================================  ======

Chain 32 holds every register on ``ctrl_clk``, so that no chain links a
control register to a core register. Capture runs with ``test_mode`` = 1,
``scan_en`` = 0 and ``clk`` at 10 ns. The clock gates are transparent while
``scan_en`` is high. In functional operation ``scan_en`` and ``test_mode``
must be held at 0.

``scan_en`` is timed as a data input of ``clk`` at the 10 ns test clock,
with the port budget of section 5.1. The test controller changes it no
earlier than the ``clk`` edge at the port after which it changes, and it
must be stable from 4.0 ns after that edge. It is then settled 6.0 ns
before the capture edge that follows the last shift edge, and 6.0 ns
before the first shift edge that follows the capture. ``test_mode`` is
static and is changed only with the clock stopped. The block's own margins
on these budgets are given below, from every path of ``scan_en`` to the
SE pins of the scan flops and the clock gates (``make check-scan-enable``).

========  =========  ================  ================  ======
Corner    Endpoints  Setup slack, ps   Hold slack, ps    Run
========  =========  ================  ================  ======
SS        97,437     +4072.6           +56.4             P46
FF        97,437     +4978.0           +39.4             P46
========  =========  ================  ================  ======

The latest paths end at the clock gates of tile 1, so ``scan_en`` could
settle as late as 8.0 ns after the edge at SS.

==============================
9  Views and rebuild
==============================

The views handed to chip integration are listed below. ``make handoff``
copies or writes them into ``build/handoff/``, one folder for each level,
and lists every file with its size and SHA-256 sum in
``build/handoff/manifest.tsv``.

==========  ==================================  ============================================
View        Tile                                Top
==========  ==================================  ============================================
GDS         routed tile                         routed top with the tiles merged and the
                                                SRAMs as empty cells
LEF         abstract of the routed tile         abstract of the routed top
Liberty     one per corner (SS, TT, FF), from   one per corner (SS, TT, FF), from the
            the routed tile                     routed top
Netlist     final routed netlist                final routed netlist, tiles as instances
SPEF        one per corner (SS, TT, FF)         one per corner (SS, TT, FF)
SDC         ``func`` and ``shift`` per corner,  ``func`` and ``shift`` per corner, written
            written (section 5.3), and the      (section 5.3), and the project's own
            project's own
Pin order   ``refit_tile.pins``                 ``esker_trf.pins``
Placement   slice placement script, its
            layout stage and the register
            name table (section 10)
==========  ==================================  ============================================

The views are built from a clean checkout by the targets below. A stage
reruns only when the content of its inputs changes.

=====================  ==============================================================
Target                 Builds
=====================  ==============================================================
``make tile-final``    routed tile, its GDS, its LEF and Liberty views, and the mean
                       insertion of its registers
``make top-gds``       routed top (final DEF and netlist) and the GDS with the tiles
                       merged, after the tile
``make top-views``     the top's LEF and Liberty views, from the routed top
``make signoff``       both levels to GDS, the whole sign-off run of each level, which
                       extracts the SPEF of each corner, and the project's checks
``make handoff``       the views above in ``build/handoff/``, with the written
                       constraints and their comparison (section 5.3)
=====================  ==============================================================

Each Liberty view is written in a session of its own with only that
corner's libraries loaded, because with several corners loaded the fast
view takes the slow clock-to-output. The views are written from the
functional constraints without the driving cell on the inputs. The top's
Liberty views give ``ctrl_clk_o`` as a clock output with no arc from
``clk``, so the chip's constraints must define it as a clock generated at
that pin, as the block's own SDC does.

The tile's views are taken from the routed tile by default. CI builds them
from the placed tile instead, and ``make handoff`` refuses such views. The
SPEF files come only from the whole sign-off run of each level, so
``make handoff`` stops when one is missing or older than its level's final
DEF. The top's floorplan reads the tile's LEF and its clock balance reads the
tile's mean insertion, so every change of the tile rebuilds the top.

The project's own SDC files are handed over as they stand in
``constraints/``. They call a procedure of the sign-off installation to
find the reference register of the port budgets (section 5.1), so they can
be read only where that installation is present. The written files of
section 5.3 need nothing beyond the views above, and ``make handoff`` lists
the views in the manifest only after every written file has passed its
comparison.

==================================
10  Slice placement
==================================

The registers of the covariance engine and the state pipeline are placed
in bit-sliced columns by ``flow/slice_place.py`` before global placement.
The tile's slice placement stage runs it on the database after the scan
swap, and gives it the core box, the rows, the fixed cells (taps) and every
register with its cell and width. The script matches the registers by name
to a plan of 34 columns, listed below from west to east.

Synthesis names each register as a flat Yosys read of the RTL does, so that
the sign-off RTL comparison can pair it. An unpacked array is then counted
over its whole width with element 0 in the top bits (``u_state.stage[3].cov[149]``
for bit 5 of term 0), and a register may take the name of a wire that
copies it (``cov_stage12[0]`` for ``u_state.stage[12].cov[0]``). The name
table ``refit_tile.register_aliases.tsv``, written before synthesis by
``flow/register_names.py``, lists every other name of each register, and the
script tries its patterns on all of them.

============================================  ==============================================  =======
Column names                                  Registers                                       Count
============================================  ==============================================  =======
``seed0`` to ``seed4``                        seed track word in the state ring               5
``chi20``, ``chi21``                          chi-square sums in the ring                     2
``dx0`` to ``dx4``                            corrections in the ring                         5
``file_hp0`` to ``file_ms``                   slot register file (HP, reciprocals, MS)        8
``cov0`` to ``cov8``                          covariance terms in the ring                    9
``lane0`` to ``lane4``                        covariance lane registers, two flops wide       5
============================================  ==============================================  =======

Each column holds one block of 18 rows for each stage or slot, up to 14,
with the bits in order from the bottom. The 252 rows (68.04 um) end four
rows below the top of the core. The ring columns are folded, so that stage
13 sits next to stage 0 and each stage two blocks from the next. A wide gap
in the middle of the array is left for the residual, gain and reciprocal
logic, and each lane stands between the two covariance terms that it
updates. A column that would cover a tap moves to the nearest clear place.
The script stops when a column matches no register, a register matches two
columns, or the columns do not fit the core.

It writes a ``place_inst`` command with status LOCKED for every matched
register, the slot table ``slice_slots.tsv`` (register, x, y, orientation)
and a column report. In run T17 it placed 7,849 of the tile's 11,719
registers. The registers stay locked through global placement, and are
released for legalization and repair. They are locked again for the
repairs after the clock tree and for routing, and released after routing.

The slice check (``flow/checks/slice_check.py``, ``make check-slice``) reads
the slot table and the routed DEF, and measures the distance from the lower
left corner of every register to its slot. A register that is missing from
the layout counts as outside. At least 98% must lie within 1 um. The result
on the routed tile is given below.

===================================  ========  ===============
Figure                               Limit     Run T17
===================================  ========  ===============
Slots                                          7,849
Registers not found in the layout              0
Registers beyond 1 um                          2
Largest distance                               1.026 um
Registers within 1 um of their slot  98%       100.0%
===================================  ========  ===============

=================
11  Software
=================

The configuration and the material tables can change only while the block
is paused and empty. Writes at any other time complete with SLVERR and
change nothing, so software must check every write response. After power-up
or a control reset, software loads the block as follows:

#. Wait until the AXI4-Lite port accepts transfers.
#. With CTRL.PAUSE = 1 (its reset value), read STATUS until STOPPED = 1 and
   EMPTY = 1. After a control reset alone, this waits for the tracks in
   flight to finish.
#. Load the 64 material table entries. For each entry, write TABLE_ADDR
   with BROADCAST = 1 and the entry, then write the 28-bit value to
   TABLE_DATA.
#. Write BEAMSPOT_X, BEAMSPOT_Y, BL_VAR, INIT_COV[0] to INIT_COV[8] and
   BIN_THR[0] to BIN_THR[6]. The block of the other half of the tracker is
   loaded with BEAMSPOT_X and BEAMSPOT_Y negated (Interface specification,
   section 4.10).
#. Write CTRL.PAUSE = 0.

After a control reset the tables keep their contents, but the configuration
registers are back at their reset values and must be written again. To
change the configuration in operation, software sets PAUSE, reads STATUS
until STOPPED = 1 and EMPTY = 1, writes the new values and clears PAUSE.
The tracks in flight when PAUSE is set are refit with the old values. Note
that EMPTY stays low while the link has sent only the first beat of a
packet. The registers are specified in the Interface specification,
section 6.

==============================
12  Sign-off and open items
==============================

Both levels are signed off. The release run of release 1.2 judged each
level whole at the sign-off's release bars, under which an open item fails
(``doc/release.rst``). Its verdicts are given below.

=======  =====  ==========================================================================================
Level    Run    Verdict of ``signoff run --release``
=======  =====  ==========================================================================================
tile     T28    ``SIGNOFF PASS refit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``
top      P47    ``SIGNOFF PASS esker_trf: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
=======  =====  ==========================================================================================

The tile met setup at +20.4 ps (``func``, SS) and hold at +7.1 ps (FF) in
its sign-off (run T28), and the top, with the tiles by their timing views,
+65.1 ps and +5.9 ps (run P47). Every other check passed at both levels,
among them the match with the RTL (11,719 of 11,719 tile registers paired,
none differing; 10,691 next states proved and 1,028 compare points left to
random runs, which showed no difference), gate-level simulation of the routed netlists, IR drop,
DRC (0 violations) and LVS (no open in 63,824 tile nets and 23,646 top
nets, every port label on its pin).

One item of the specification is not met, and stands open in the project's
pending list without failing a sign-off check:

=======  ========================  ==================================================  ========
Level    Item                      Figure                                              Run
=======  ========================  ==================================================  ========
block    cell count                59,395 cells in a routed tile against the           T28, P47
                                   estimate of 30,000, and about 493,000 in the flat
                                   block (17,942 placed at the top) against about
                                   256,000. The tile holds 11,719 registers where the
                                   estimate counted 7,200.
=======  ========================  ==================================================  ========

The figures below pass their limits with little margin or rest on
assumptions, and an integrator should know them:

- The worst flat hold path at FF, +3.1 ps (run P47), runs from a tile's
  ``bank_ce`` register into its stub bank. Neither level's own sign-off
  sees it, because the tile ends at its pin and the top takes the tile by
  its view.
- The tile's own hold at FF is +7.1 ps (run T28). Flat timing, which reads
  the tiles' netlists and parasitics in place, can read hold inside a tile
  4 to 6 ps worse than the tile alone.
- The divider's clock tap follows the tile's mean insertion, and the root
  of the divided tree stands at the divider, so the two move together. A
  change of the tile's insertion still calls for the skew and the clock
  slew to be checked again.
- The SRAM power of section 6.3 is added to the internal power of the
  macros' own views, and the views are typical only, so power and the top's
  IR drop are estimates.
- The 16 um bump pads of section 6.1 are an assumption of the top.

The project's own checks on the routed design are given below. Their
insertion and skew figures are in section 3.1 and the slice figures in
section 10.

=================================  ==========================================  ========  ========
Check                              Figure                                      Limit     Run
=================================  ==========================================  ========  ========
SLVT share, tile and top           24.9% and 18.8%                             32%       T28, P47
Channels between tiles             11.988 um                                   12 um     P47
Flat setup, ``func`` SS            +20.9 ps                                    0         P47
Flat hold, ``func`` FF and SS      +3.1 ps and +12.7 ps                        0         P47
Capture, setup SS and hold FF      +832.5 ps and +3.1 ps                       0         P47
``scan_en``, setup SS and hold FF  +4072.6 ps and +39.4 ps (section 8)         0         P47
Clock slew, SS and FF              85.8 ps and 67.5 ps                         100 ps    P47
Scan shift, tile and top chains    0 unchained flops, 0 mismatches                       T28, P47
Four-state reset, RTL and netlist  0 unknown samples                                     P47
=================================  ==========================================  ========  ========

The constraints limit the transition on every clock path to 100 ps, and
the clock slew script judges every pin of the trees against it in both
modes. The sign-off's own check of the slew at the register clock pins
reads 51.4 ps on the tile and 39.3 ps on the top at TT, against its limit
of 60 ps (runs T17 and P22).

Some checks are weaker than their names suggest. The kit has no LVS deck,
so LVS traces the metal and vias of the GDS to the cells' pins without
extracting devices, and takes the SRAMs by their LEF pins and the tiles by
their pins. DRC runs the flow's deck on the windows that it draws, 37 of the tile's 182
and 397 of the top's 1,984, at the release too, and the markers of
the rules that stock blocks break too are not judged. The kit has no
antenna rules.

==================
13  Spare cells
==================

Both levels carry islands of spare cells for a logic change in metal
alone (Specification, section 11). Every spare is a regular-threshold
cell. Its inputs are held by the island's low tie cell and its output is
left open, and each island has a high tie cell for a constant one. The
spare gates, the tie cells and the tie nets are marked dont_touch in the
layout database, the flops are not. The islands of each level are given
below by their contents and the clock root of their flop, as
``doc/integration_figures.py`` reads them from the final DEF files of the
third release 1.2 candidate (runs T24 and P30).

=======  ===========  ===========  ============  ===========================================================
Level    Islands      Spares each  Flop clock    Spares in each island
=======  ===========  ===========  ============  ===========================================================
tile     0 to 34      15           ``clk``       flop 1, nand2 2, nor2 2, aoi21 1, oai21 1, aoi22 1, oai22 1,
                                                 xor2 1, inv1 1, inv2 1, buf2 2, buf4 1
top      0 to 18,     10           ``clk``       flop 1, nand2 1, nor2 1, aoi21 1, oai21 1, xor2 1, inv1 1,
         21, 22,                                 inv2 1, buf2 1, buf4 1
         24 to 32
top      19, 20, 23   10           ``ctrl_clk``  as the other islands of the top
=======  ===========  ===========  ============  ===========================================================

The tile holds 525 spares and 70 tie cells (64.3 um2), the top 330 spares
and 66 tie cells (42.8 um2), so the flat block holds 4,530 spares, 525
under each tile instance. The tile's islands stand on five shifted lines
over the core and at the register clusters of the update sequencer and
the covariance engine. The top's stand beside each tile's pin edge and
each stub bank, at the units' register clusters, and ten reach islands
(23 to 32) where logic cells lay farthest from a spare. Every logic cell of
the tile lies within 19.6 um, centre to centre, of a spare NAND2, NOR2,
inverter and flop (limit 25 um), and every one of the top within 36.1 um
(limit 40 um). The pictures below mark the islands with their numbers.

.. image:: images/refit_tile_spares.png

.. image:: images/esker_trf_spares.png

The spare flops are off the scan chains. A change that takes one and
needs it scanned must link it into a chain in metal, and the scan shift
simulation must then cover that link. Until then the changed level has one
functional register that scan does not reach. The spares need no
constraint and no entry in the sign-off, because they have no timing path
and the sign-off's structure check passes their tied inputs and open
outputs.

==============================
14  Metal-only ECOs
==============================

A change after the release is made in metal on the spare cells of the
frozen layout (Specification, section 12). Its folder ``eco/NAME`` holds the
patch of the RTL and tests and the ECO's own sign-off configurations. An
ECO is run with the targets below. With no folder under ``eco/``,
``make signoff`` runs nothing beyond the two levels and the own checks.

=======================================  ==========================================================
Target                                   Builds
=======================================  ==========================================================
``make eco-new ECO=NAME LEVEL=tile``     ``eco/NAME`` with the sign-off configurations of the
                                         level, and for a tile ECO of the top, and the sums of the
                                         frozen final DEFs (``LEVEL=top`` for a top ECO)
``make eco-NAME``                        the patched copy of the sources, its synthesis, the
                                         change list, the routed change and its timing in
                                         ``build/eco/NAME``, and once that meets, the changed
                                         layout, its GDS, and for a tile ECO the tile's LEF and
                                         Liberty views and the top's GDS with the changed tile
                                         merged
``make eco-NAME-signoff``                the ECO's sign-off runs and the own checks on its views
``make signoff``                         both levels, then every ECO under ``eco/``
=======================================  ==========================================================

The routed change is extracted and timed in both modes at the slow and
the fast corner before any final view is written (Specification, section
12.3). When setup or hold misses anywhere, ``make eco-NAME`` prints the
summary and the failing paths, writes no final DEF, netlist or database,
and fails. The routed database ``eco_route.odb`` is kept, so a second call
times it again and fails again, until the patch or the change list is
mended. The timing covers the changed level alone. A tile ECO is timed in
the tile with the tile's own constraints, and the top with the changed
tile's views is judged by the top's sign-off and flat timing below.

A tile ECO changes the GDS, netlist, LEF and Liberty that the top uses
eight times, so it is judged at both levels. The tile's sign-off runs on
the changed tile. The top's sign-off then runs on a copy of the frozen top
layout with the changed tile's views and GDS, and its ``levels`` check
reads the verdict of that tile run. The tile's ``[frozen]`` table holds the
frozen tile layout, and the top's holds the frozen top netlist and ports.
The own checks then run again on the views
that these two runs export, into ``build/eco/NAME/checks``. Among them flat
timing matters most, because hold inside a tile reads 4 to 6 ps worse with
the tiles' parasitics in place than in the tile alone. The clock insertion,
skew and clock-path slew are measured again too, since the router may move
clock wires beside the rerouted nets. The spare-cell check leaves out the
spares that the ECO used, which the change list names in
``build/eco/NAME/spares_used.list``. A top ECO is judged by the top's
sign-off and the same own checks.

The ECO is signed off when each of its runs says SIGNOFF PASS and every own
check passes. The figures of the layout change, the change list and the
spares used are in ``build/eco/NAME`` (``changes.rpt``, and the reports
``eco_figures.rpt`` and ``eco_timing.rpt`` of the layout step). The hand-off views of an
ECO are those in ``build/eco/NAME``. ``make handoff`` still copies those of
the frozen design.
