.. ===========================================================================
.. specification.rst : ESKER-TRF block specification
.. ===========================================================================

#################################
ESKER-TRF Track Refitter
#################################

===========
1  Design
===========

ESKER-TRF refits Level-1 tracks with a Kalman filter and a beamline
constraint. The scouting processor carries two blocks, one for each half of
the tracker's phi sectors. A block receives every track of its half on a
256-bit stream, refits it with up to six stub updates and a seventh update
that constrains d0 to the beamspot, and sends the refit track in input order
on a 128-bit stream to the scouting packer, at a fixed latency.

The top level parses the input, hands each track to one of eight identical
refit tiles, and merges and repacks their results. Each tile interleaves 14
tracks in a 14-stage covariance loop. The block is implemented on ASAP7 at
1.125 GHz at the slow corner (SS, 0.63 V, 100 C) as two hardened levels.

The levels and their fixed names are listed below. Sign-off configurations,
design files, modes and clocks use exactly these names. The estimate is the
cell count that the block was first budgeted at, and the planned count comes
from the first synthesis at full size (runs T2 and P1, section 10.4).

==========  ===============  =============================  ==========  ==========  ===========
Level       Module           Instances                      Estimate    Planned     Ceiling
                                                            own cells   own cells   own cells
==========  ===============  =============================  ==========  ==========  ===========
tile        ``refit_tile``   ``u_tile_0`` to ``u_tile_7``   30,000      52,700      60,000
top         ``esker_trf``    1                              16,000      9,600       32,000
==========  ===============  =============================  ==========  ==========  ===========

The main figures of the block are given in the following table.

=====================================  ============================================
Quantity                               Value
=====================================  ============================================
Core clock ``clk``                     1.125 GHz (888.8 ps)
Control clock ``ctrl_clk``             562.5 MHz, ``clk`` divided by 2, synchronous
Scan shift clock                       100 MHz (10 ns), on ``clk``
Sustained rate                         one track every 2 cycles of ``clk``
Latency, last input beat to output     207 cycles (limit 209)
Covariance loop                        14 cycles, 14 tracks per tile
Memories                               8 x ``fakeram_256x64``, 8 x ``fakeram7_64x28``
Sizing parameter                       ``COV_TERMS_PER_PASS`` = 5 (3 to 9 accepted)
=====================================  ============================================

``COV_TERMS_PER_PASS`` (N below) is the number of covariance terms that a
tile updates in one pass. It is set in ``esker_pkg`` and never overridden at
an instance. The RTL, the reference model and the testbench take any value
from 3 to 9. The passes per update are NP = ceil(9 / N), which is 2 at the
planned value.

The ports, stream formats, arithmetic and register map are specified in the
Interface specification. Pins, views and the software sequence are given in
the Integration notes.

The RTL is frozen at commit a164b37, the last change to ``rtl/``. A later RTL
change must name its reason, a report, a review finding or a failing test,
in its commit message.

=============================
2  Data flow and pipeline
=============================

2.1  Path of a track
====================

A track arrives as two beats. The stream parser checks the framing and holds
beat 0. When beat 1 is accepted, the track dispatcher chooses the tile, and
the spine feeder broadcasts both beats along the spine to the tiles in two
consecutive cycles, with a valid for the chosen tile only.

The top packs each beat into 180 bits before the spine, keeping the header
and bits [41:0] of each stub and dropping the reserved bits. This is a design
decision against a full 256-bit broadcast. It takes 76 wires off a bus that
runs the length of the spine, which is the top's only east-west route below
M7.

The tile writes stubs 1 to 5 into its stub bank and passes the header and
stub 0 straight into the loop. The seed track word rides the ring with the
track. Parking it in the stub bank would save about 1,300 flops, but it would
add two writes per track and reads at the constraint and result passes on
the bank's single port, so the seed is kept in the state word.

After the last pass the tile forms its result word (refit track word,
chi-square sums, hit pattern and flags). The results of all tiles share one
result bus along the spine, onto which each tile column merges its result in
its own cycle. The output repacker bins the two chi-square sums against the
thresholds, forms the total chi-square and registers the output beat.
Binning is placed in the repacker rather than in the tiles, so that the
fourteen bin thresholds are held once in the top and do not run to every
tile. The four counters are kept in the top as well, at the parser and the
repacker, where every event that they count is seen, so the tiles have no
counter ports.

The units of the top are listed below. Each is one module in one file.

=======================  ==================================================================
Unit                     Function
=======================  ==================================================================
``stream_parser``        framing, beat 0 hold, dropping of malformed packets
``track_dispatcher``     tile choice by cycle or in rotation, ``s_axis_tready``
``spine_feeder``         broadcast of the packed beats, valid for each tile
``result_collector``     merge of the tiles' results along the spine, one per cycle
``output_repacker``      chi-square bins, total chi-square, output register
``register_block``       AXI4-Lite slave and control registers, on ``ctrl_clk``
``core_bridge``          transfers between the control and core clocks: table access
                         engine, counters, status, core copy of the configuration
``stub_bank``            wrapper of ``fakeram_256x64``, eight instances
``material_table``       wrapper of ``fakeram7_64x28``, eight instances
``clock_divider``        divider register and clock select cell
``reset_sync``           two-flop reset synchronizer
``clock_gate``           wrapper of the ICG cell
=======================  ==================================================================

2.2  Latency
============

The fixed latency at the planned sizing is made up as follows. Cycle T is
the cycle in which the last beat of a track is accepted at ``s_axis``.

=================================================  ========  =====================================
Step                                               Cycles    Boundary
=================================================  ========  =====================================
Input register, parser, dispatcher, spine feeder   3         beat 1 at the tile port in A = T + 3
Tile input register, loop entry                    2
Loop: 7 updates x NP passes x 14 cycles            196
Result format, tile output register                2         ``res_valid`` in X = A + 200
Result bus merge, repacker, output register        4         ``m_axis_tvalid`` in X + 4
Total                                              207       T + 207
=================================================  ========  =====================================

In general the latency is 11 + 98 x NP cycles (``TRACK_LATENCY``), of which
the tile takes 4 + 98 x NP (``TILE_LATENCY``). A track finds its loop slot at
its arrival phase or one cycle later, and the tile pads a wait of zero by one
cycle, so that every result leaves its tile exactly ``TILE_LATENCY`` cycles
after beat 1. Every track therefore has the same latency at ``m_axis``, and
the output is in input order.

This is a design decision against a release queue in the collector. With
each tile's result at a fixed cycle, the collector holds no list of due
times and only merges the result bus. Two results are never due in the same
cycle, because beat 1 of two tracks is accepted at least two cycles apart.

2.3  Dispatch
=============

The dispatcher gives each track to a tile when its last beat is accepted.
At one or two passes per update (N = 5 to 9) the tiles take their turns by
cycle, in a round robin over the even cycles of a 16-cycle frame. The frame
starts at cycle 0 in the first cycle after a core reset. A last beat is
accepted only in an even cycle of the frame, cycle 2k belongs to tile k, and
the track is accepted when that tile's registered ``trk_ready`` is high.
Section 2.4 shows that it is high at each of the tile's cycles from cycle 4
on. First beats are accepted only in the odd cycles. At full rate the
tracks go to the tiles in order, as in a rotation by track, and a slower
stream leaves some turns unused. A packet with ``stub_count`` 7 uses the
cycle of its last beat and reaches no tile. A packet malformed by its
framing uses none.

At three passes per update (N = 3 or 4) the dispatcher serves the tiles in
rotation instead, starting from the tile after the last one served, and
gives the track to the first tile that is ready. A tile is then ready when
its registered ``trk_ready`` is high and it received no track in the last
16 cycles (``DISPATCH_SPACING``). After a core reset the rotation starts at
tile 0. A packet with ``stub_count`` 7 takes its turn in the rotation and
reaches no tile, and a packet malformed by its framing takes none.

``trk_ready`` is the tile's look-ahead promise. High in cycle t, it promises
that a track whose beat 1 reaches the tile port in cycle t + 5 (``TRK_LEAD``)
finds a free loop slot at its arrival phase or the next. The tile computes it
from the valid and last-pass bits of its own ring for that arrival cycle.
A ready computed from the ring as it stands would be stale by the time the
track arrives, and could send a track to a tile whose two slots are taken.

The tile is chosen only when beat 1 is accepted. Beat 0 waits in the parser,
so a gap between the two beats at ``s_axis`` delays the choice instead of
breaking the promise. ``s_axis_tready`` for the second beat of a track is
high, at two passes or fewer, only in even cycles and when the tile of the
cycle is ready, and at three passes when some tile is ready, in both cases
with the core out of reset. For a first beat it is high when the parser can
hold the beat, acceptance is enabled (section 5.2) and, at two passes or
fewer, the cycle is odd.

2.4  Rate
=========

The stream carries two beats per track, so the input alone limits the block
to one track every two cycles. A tile takes at most one track in 16 cycles,
so eight tiles keep up with that rate only if every tile is ready at each of
its cycles.

At NP = 2 a track holds its loop slot for 196 cycles. Tile k receives beat 1
only in cycles 2k + 3 of the frame, and because 16 = 14 + 2 the loop phase
at these arrivals advances by 2 (mod 14) from one of the tile's cycles to
the next. The arrivals therefore fall on seven pairs of phases, p and p + 1,
and each pair returns every seventh cycle of the tile, 112 cycles later. A
track enters at its arrival phase or the next, both in its pair, and leaves
196 cycles later, before the pair's second return at 224 cycles. When a track
arrives, its pair holds at most the track of the previous return, so one
phase of the pair is free and the tile is ready. This holds after any gaps
in the stream, because the tile's cycles are fixed by the frame and not by
the tracks before. At NP = 1 a track holds its slot for 98 cycles, less than
one return, and both phases are free.

First and last beats alternate, and so do odd and even cycles. A beat
therefore waits at most one cycle for its phase, and the beat after it
finds the next cycle in its own phase. While acceptance is enabled, from
cycle 4 after a core reset, every beat is accepted at most one cycle after
the source offers it, whatever the source's rate or gaps. A source that
holds one beat keeps its own rate, a stream at full rate waits at most once
when it starts or resumes, and a result leaves at most 208 cycles after its
last beat is offered. In cycles 0 to 3 the tiles' ready bits are still
passing through their registers, and no last beat is accepted.

At NP = 3 (N = 3 or 4) a track holds its slot for 294 cycles, and both
phases of a pair can be taken. The slots then set the rate: 14 slots held
for 294 cycles give at most one track per 21 cycles per tile, or one every
294 / 14 / 8 = 2.625 cycles for the block. Fixed cycles would leave a freed
slot idle until its pair returns, which gives one track per 3.0 cycles, so
this sizing keeps the rotation.

The dispatch figures for each sizing are given below. The 209-cycle latency
limit applies at the planned sizing.

=====  ====  ===========  ==============  =============  ========================
N      NP    Latency      Slot held for   Tracks held    Cycles per track
             (cycles)     (cycles)        per tile       (block, full rate)
=====  ====  ===========  ==============  =============  ========================
3, 4   3     305          294             14             2.625 (slot bound)
5-8    2     207          196             13             2.0
9      1     109          98              7              2.0
=====  ====  ===========  ==============  =============  ========================

Values 3 and 4 miss the rate and the latency limit, and values above 5 add
lanes without raising the rate, so 5 is the planned value. The model's
schedule check measures the rate and the loop wait at 3, 4, 5 and 9 from an
empty block. It also runs 620 tracks at full rate after each of 1,282
openings (one idle gap of 1 to 40 cycles after 1 to 32 tracks back to back,
and irregular starts) at 5 to 9, and fails on any stall in the last 300.
It runs 148 sources on their own clock, one track every 2 to 9 cycles from
each cycle of the frame and with random gaps, and fails when a beat waits
more than one cycle.

=================
3  Refit tile
=================

3.1  Barrel and passes
======================

The tile is a barrel of 14 stages. Each stage holds the state of one track,
and a track returns to stage 0 exactly 14 cycles after it left it. A loop
slot is the position of a track in this rotation, numbered 0 to 13. One pass
is done per visit to stage 0, and an update takes NP passes, so a track takes
7 x NP passes.

Every track runs the six stub updates and then the beamline constraint. A
stub update whose index is at or above the stub count is a null update. It
takes its passes, reads no memory and changes nothing.

The first pass of an update reads the whole covariance block and computes
the residuals, HP, S, the reciprocal of S, the state correction and the
chi-square increment. It stores HP, the reciprocals and the multiple
scattering term in a 14-entry register file indexed by loop slot. Pass p
updates the covariance terms t = p x N + l for lanes l = 0 to N - 1 (t below
9). The later passes read their values from the register file, so every term
of an update is computed from the covariance before that update. At N = 5
the first pass updates P00 to P12 and the second P22 to P44.

The beamline constraint measures d0 against the beamspot projected on the
seed's sector, with the constraint variance in place of the material
variance. It touches only the r-phi block.

3.2  Units
==========

The units of the tile are listed below. Each is one module in one file.

=========================  ===========================================================
Unit                       Function
=========================  ===========================================================
``update_sequencer``       slot allocation, update and pass counters, stub bank and
                           material table schedule, stub write arbitration,
                           ``trk_ready``, result emission
``gain_stage``             residuals, HP, S, reciprocal (``recip_unit``), products
                           formed beside the reciprocal
``cov_update_engine``      N lanes (``cov_lane``), each P minus (HP HP)(1/S) plus the
                           multiple scattering term, rounded and saturated
``state_pipeline``         14 stages of the state word, and the slot-indexed register
                           file of HP, the reciprocals and the multiple scattering term
``chi2_accumulator``       r-phi and r-z chi-square sums
=========================  ===========================================================

3.3  Stage allocation
=====================

A stage has about 620 ps of logic at the slow corner (section 10.1), which
holds one 18 x 18 bit multiply but not always its rounding and saturation as
well. The 14 segments of logic between the stage registers are allocated as
follows.

=========  ==============================================================
Segment    Logic
=========  ==============================================================
0          coefficient products on P and on the corrections
1          HP sums, residuals
2          coefficient products on HP
3          S sums
4          normalization of S
5          reciprocal seed lookup
6, 7       m x y0, then 2 - t
8, 9       y0 x e
10         denormalization of the reciprocal
11         products with the reciprocal
12         rounding and saturation
13         saturating subtract or add, write-back
=========  ==============================================================

The products q, g and c of HP and the residuals are formed in parallel with
the reciprocal, so that only one multiply follows it. The reciprocal fans out
to every lane of the pass, so the lanes and their state columns are placed
around it (section 7.2). The registers of the covariance engine and the state
pipeline keep the names that a flat read of the RTL gives them, in which an
unpacked array counts its bits over all its elements (``cov_stage0[100]``
for bit 100 of stage 0's terms). Synthesis writes every other name of each
register into a table, and the slice placement script finds a register by
any of its names (``u_state.stage[0].cov[100]``).

3.4  Clock gating in the tile
=============================

The data registers of a stage are gated by the valid bit of the slot that
enters the stage. The register file is gated except on its writes. The valid
bits and the update and pass counters are never gated and have a synchronous
reset, so a reset reaches every one of them at the same edge. Data registers
have no reset.

A register file indexed by slot replaces HP and 1/S travelling with the
track. Gated on the passes that do not load them, travelling values would
hand one track's gains to a later track in the same stage.

================
4  Memories
================

The memories are top-level macros in the spine, one of each kind per tile.
Only their own tile drives them, each through a wrapper module. The
following table describes them.

==================  =====================  ==============  ====================  ==============================
Memory              Macro                  Size (um)       Wrapper, instances    Contents
==================  =====================  ==============  ====================  ==============================
stub bank           ``fakeram_256x64``     16.72 x 42.00   ``stub_bank``,        stubs 1 to 5 of the tracks
                                                           ``u_bank_0..7``       in flight, 42 bits each
material table      ``fakeram7_64x28``     14.63 x 6.00    ``material_table``,   variances by layer and eta bin
                                                           ``u_mtab_0..7``
==================  =====================  ==============  ====================  ==============================

Both macros have every signal pin on one side edge, on M4. Read data
appears in the cycle after the cycle in which ``ce`` is presented. Only
typical views of the macros exist, so every timing figure at their pins is
an estimate.

4.1  Stub bank
==============

The stub bank is addressed by loop slot and stub index,
``{1'b0, slot[3:0], index[2:0]}`` with index 1 to 5. A slot is reused only
after its previous track has left the loop, so the stubs need no second
buffer, and the upper half of the bank is unused.

The loop reads the bank at most once per cycle, at a fixed stage, in the
first pass of each non-null stub update from 1 to 5. These reads have
priority. The five writes of a new track take cycles with no loop read. The
tracks of a tile pass the read stage at different revolutions, because they
arrive at least 16 cycles apart and enter at least 15 apart, so at most five reads fall in any 14
consecutive cycles. The five writes therefore complete before the next track
arrives and before the track's own first stub read, one revolution after
entry at the earliest. An assertion in the tile checks both.

4.2  Material table
===================

The material table is addressed by ``{layer, eta}``. Each entry holds the
r-phi and r-z resolution variances and the multiple scattering variance of a
layer and eta bin (Interface specification, section 4.4). The loop reads the
table once per non-null stub update, in its first pass, at a fixed stage. For
stub 0 the address is taken from the input beat. The beamline constraint
reads no table.

4.3  Pause rule
===============

Configuration registers and tables change only while the block is paused
and empty. A pause bit (``CTRL.PAUSE``) stops the acceptance of new tracks,
and ``STATUS.EMPTY`` shows when the last track has left the block.
Configuration and table writes at any other time complete with SLVERR and
change nothing, so every track is refit with one consistent set of values.

The core keeps its own copy of the configuration, which it loads from the
control registers only while it is empty. The tiles and the repacker see only
this copy.

Table loads and read-back reach a tile only while the block is paused and
empty. The tile then gives them the table port, and an assertion checks that
it holds no track. Loop reads and table loads therefore never meet on the
port.

=================================
5  Clocks, resets and modes
=================================

5.1  Clocks
===========

The clocks of the block are listed below. There are no asynchronous clocks.

================  ===========================================  ==============  ==========================
Clock             Source                                       Period          Insertion limit
================  ===========================================  ==============  ==========================
``clk``           port ``clk``                                 0.8888 ns       595 ps to any flop or SRAM
``ctrl_clk``      select cell of ``clock_divider``             1.7776 ns       714 ps
``ctrl_clk_o``    output port, ``ctrl_clk`` forwarded          1.7776 ns
``clk`` (shift)   port ``clk``                                 10 ns
================  ===========================================  ==============  ==========================

The divider is a register on ``clk`` that toggles in every cycle. The select
cell gives ``ctrl_clk = test_mode ? clk : divider``, so rising edges of
``ctrl_clk`` coincide with rising edges of ``clk``. The bypass is selected by
``test_mode`` alone, so that the control clock does not change source between
shift and capture. ``ctrl_clk`` is a generated clock of ``clk``, and the
control and core domains form one synchronous domain for crossing checks.

Every pin of both clock trees, from the clock port to the register, clock
gate and SRAM clock pins, is limited to a transition of 100 ps at every
corner and in both modes, at the tile and at the top. The limit follows from
the characterized ranges of the clock pins, which are listed below. The
register and clock gate tables end at 320 ps, and the SRAM clock pin is
characterized only up to 227 ps. A limit of 100 ps keeps every clock edge in
the lower half of the SRAM's range and between the register tables' 80 ps
and 160 ps points, with margin for the difference between the extraction of
the flow and that of sign-off. It is 11% of the core clock period. The limit
is set in each mode's constraints with ``set_max_transition -clock_path``.

================================  ===================  ==========================
Clock pin                         Characterized        Used up to
================================  ===================  ==========================
Register and ICG ``CLK``          5 to 320 ps          100 ps
Buffers and inverters of a tree   5 to 320 ps          100 ps
``fakeram_256x64`` ``clk``        9 to 227 ps          100 ps
``fakeram7_64x28`` ``clk``        9 to 227 ps          100 ps
================================  ===================  ==========================

5.2  Resets
===========

``rst_n`` resets the core and ``ctrl_rst_n`` the control domain. Both are
asynchronous, active-low inputs into two-flop reset synchronizers
(``reset_sync``). The logic behind them uses synchronous resets, because no
ASAP7 scan flop has an asynchronous reset. The minimum length and the effect
of each reset are given below.

=================  =============  ================================================================
Reset              Minimum low    Effect of this reset alone
=================  =============  ================================================================
``rst_n``          16 ``clk``     Tiles, parser, dispatcher, collector, repacker, counters and the
                   cycles         core side of table accesses are cleared. Tracks in flight are
                                  lost without output. The core enters reset at the 3rd ``clk``
                                  edge after ``rst_n`` falls at the latest, and ``s_axis_tready``
                                  and ``m_axis_tvalid`` are low from then. A table access or
                                  counter read whose response the core registers before it enters
                                  reset completes with OKAY. One still in progress then, and any
                                  access to TABLE_DATA or a counter during the reset, completes
                                  with SLVERR. Control registers are not touched, and ``ctrl_clk``
                                  keeps running.
``ctrl_rst_n``     16 ``clk``     The divider is held, so ``ctrl_clk`` and ``ctrl_clk_o`` stop low.
                   cycles         The AXI4-Lite ready and valid outputs are low within 3 ``clk``
                                  cycles of ``ctrl_rst_n`` falling, until the control domain leaves
                                  reset. Control registers take their reset values (PAUSE = 1).
                                  Transactions in progress are abandoned without a response. The
                                  core accepts no first beat after the 3rd ``clk`` edge following
                                  the fall of ``ctrl_rst_n``, and a packet already started
                                  completes. Tracks in flight finish with the core copy of the
                                  configuration.
=================  =============  ================================================================

The core reset must cover its synchronizer (2 cycles), the synchronous reset
of every valid bit and counter at one edge (1 cycle), and the report of an
interrupted table access across to the control domain (two ``ctrl_clk``
edges, 4 cycles). The control reset must cover its synchronizer and the
forced-low outputs (3 cycles) and let the core see the reset. Both chains
take at most 7 cycles, so 16 leaves more than twice that margin.

The core leaves reset at the 3rd ``clk`` edge after ``rst_n`` rises at the
latest. The divider restarts by the 3rd ``clk`` edge after ``ctrl_rst_n``
rises. A counter on ``clk`` that follows the divider's phase
(``u_control_reset.restart_edges_q``) then holds the control domain in reset
for the first two ``ctrl_clk`` edges and releases it between ``ctrl_clk``
edges, so every control register has seen its reset on a running clock. The
control clock runs through a core reset, so a control domain that is out of
reset always completes its transactions.

When both resets are asserted together, both sets of effects apply. After
both are released the control registers hold their reset values, the core
is empty, and acceptance stays stopped until software clears PAUSE. No port
accepts a transfer while the logic behind it is in reset. Track acceptance
(first beats) is enabled only when the core sees PAUSE = 0, the control
domain is out of reset, no table access is pending and the core is out of
reset.

5.3  Modes
==========

The two modes are listed below. The functional SDC and the shift SDC are
kept apart, one per mode.

=========  ===========  =============  =============================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  =============================================
``func``   0            0              ``clk`` at 1.125 GHz, ``ctrl_clk`` = ``clk``/2
``shift``  1            1              ``clk`` at 100 MHz, ``ctrl_clk`` = ``clk``
=========  ===========  =============  =============================================

Capture (``test_mode`` = 1, ``scan_en`` = 0, ``clk`` at 10 ns) is not a
sign-off mode. It is timed by the project's capture timing analysis.

============================
6  Scan and clock gating
============================

The block has full scan. ASAP7 SDFH flops are swapped in after the floorplan
and stitched by location after the first global placement. Each tile has 4
chains and the top 4 of its own, and the top brings out all 36. Chains 4k to
4k + 3 belong to tile k and chains 32 to 35 to the top. In the RTL every
``scan_out`` is tied low.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``clock_gate``
wrapper, with their test enable on ``scan_en``, so every gated register
shifts in ``shift``. The gating rules of the tile are given in section 3.4.

=================
7  Floorplan
=================

7.1  Top
========

The top is a rectangle 610.8 um wide and 317.5 um tall, derived from the
tile size in section 10.3 (the plan's estimate was about 500 x 270 um). A head column about
20 um wide runs the height of the west edge. It holds the input register,
parser and dispatcher at the spine's height, and the register block, clock
divider and reset synchronizers at the southwest corner.

Two rows of four tiles fill the rest. The upper row is placed R0 and the
lower row MX, so that the pins of every tile face a central spine about
60 um tall. In each tile column the spine holds both tiles' stub banks and
material tables, the broadcast feeders and the result bus. The collector,
repacker and output register sit at its east end. The macros are placed R0
or MY, the stub bank 42 um tall, with their pin edge facing a gap under
their own tile's memory pin segment. Plain channels between the tiles of a
row are at most 12 um wide.

The spine is the top's only east-west route below M7. For this reason the
tiles' results share one result bus, onto which each column merges in its
due cycle, instead of eight buses running to the east end.

The routed top is shown below without its signal wires. The clock trunk and
its branches to the tiles are drawn in green, and the SRAM and register
clock trees in blue.

.. figure:: images/esker_trf_overview.png
   :width: 100%

   Routed top: tiles, SRAMs, clock trunk and pin sides

7.2  Tile
=========

A tile was planned at about 110 um wide and 100 um tall, and is built at
136.188 x 123.660 um (section 10.2). Its datapath is a
bit-sliced array. The registers of the covariance engine and the state
pipeline are placed by the slice placement script in columns, one column per
18-bit state word, bits in order and stages in data-flow order. The 14 stages
of a word stack to 252 rows of 0.27 um, about 68 um, and the ring is folded
so that the last stage sits next to the first. The logic is placed around
the columns. At least 98% of the scripted registers must lie within 1 um of
their slot after detailed placement, measured by the slice check on the
routed tile.

The gain stage and its reciprocal sit in the middle of the array, and the
sequencer and the input register near the pin edge.

The placement of the routed tile is shown below, with the scripted slice
registers in green.

.. figure:: images/refit_tile_slices.png
   :width: 70%

   Routed tile: placement with the slice register columns

7.3  Pins and layers
====================

The pins follow the data flow. The pin sides of both levels are listed
below.

===============  =================================================================
Level, edge      Pins
===============  =================================================================
top, west        ``s_axis_*``, at the spine's height
top, east        ``m_axis_*``, at the spine's height
top, south       ``clk``, ``rst_n``, ``ctrl_rst_n``, ``s_axil_*``, ``ctrl_clk_o`` at
                 the southwest corner in the head column, then ``scan_en``,
                 ``test_mode``, ``scan_in``, ``scan_out`` east of them
tile, south      all signal pins, west to east: ``cfg_*`` and ``tload_*``, ``trk_*``,
                 ``clk`` near the middle with ``rst_n``, ``scan_en``, ``test_mode``,
                 ``res_*``, then ``bank_*`` and ``mtab_*`` over the east third.
                 ``scan_in`` and ``scan_out`` sit at the ends of the edge.
===============  =================================================================

The tile has 772 signal pins on its 136.188 um edge, an average pitch of
about 0.18 um. Its power pins are on M6. Tiles route on M1 to M6 and the top on M1
to M7. M8 and M9 carry the top's power mesh.

===========================
8  Clock distribution
===========================

8.1  Trunk and trees
====================

The ``clk`` trunk runs from the southwest pin up the head column to the
spine and east along the spine to the middle of the tile columns, with a
buffer at least every 120 um. Two trees of one shape leave the trunk's end
along the middle of the spine. The tile tree drives the eight tile clock
pins alone, two from each column tap, so that every tap carries the same
load and the pins arrive together. The spine tree ends in taps at the same
four columns, and the SRAMs and the top's register groups are clocked from
these taps. A branch longer than 100 um gets repeaters at even spacing,
which keeps the clock-path slew under its limit of 100 ps at the slow corner.

Each register group is split at the columns, and each part gets a root on
its column's spine tap, from which the tree builder grows a local tree. The
four SRAMs of a column share one buffer on the column's spine tap, and each
SRAM clock pin has a buffer of its own beside it. Delay buffers ahead of
every root bring its mean arrival to the target of its group.

The divider takes its clock from the trunk net that passes nearest it,
counted to the straight run from the net's driver to its load, so that
the divided tree lands ahead of its target. The tree builder grows the
divided tree over all control registers from a root beside the divider.
Its depth follows its longest branch, the one to the AXI4-Lite address
registers beside their ports in the head column, some 280 um away, and
small moves of the placement give it 6 or 7 levels. The spare flops of
``ctrl_clk`` join the leaf net of the nearest control register once the
tree is built, since one of them as a sink put one level more into it.

Delay buffers can only make a root later, so the divided tree must land
ahead of its target before padding, at either depth. The padding cell is
BUFx4, about 28 ps a step at the slow corner, and the padding stops within
half a step of the target, so the tolerance is 14 ps. The clock repair
prints the tree's early margin before padding and stops with the figure
when the tree lands later than its target plus the tolerance. The rule is
an early margin of at least the tolerance at the deeper of the two depths,
so that a level more than seen still ends within the tolerance: the tap
gives 17.5 ps at depth 7 and 35.6 ps at depth 6, one and two delay buffers,
and the two depths lie 18.2 ps apart (runs P39 and P40). A split that held
the depth, with the far registers on a root of their own fed by
repeaters, landed them 46 ps behind the rest after routing, and the flat
skew reached 139.5 ps (run P38).

8.2  Group targets
==================

The targets below are mean arrivals at the slow corner, counted from the
mean arrival T at the tiles' registers. T is the arrival at the tile clock
pins plus the tile's own mean insertion of 205.8 ps. A register belongs to
the first group, in the order of the table, whose instance pattern matches
its name.

============  ===========================================  =======  ============================================
Group         Instances                                    Target   Bound by
============  ===========================================  =======  ============================================
Framing       ``u_stream_parser.state_q``, ``tready_q``    T + 10   input budget against the framing logic
Input         rest of ``u_stream_parser``                  T - 20   hold from the input ports
Feeder        ``u_track_dispatcher``, ``u_spine_feeder``   T - 20   setup into the far tiles, hold into the near
Collector     ``u_result_collector``                       T        capture from the tiles' result registers
Output        ``u_output_repacker``                        T        none, the output budget leaves over 400 ps
Control       all other ``clk`` registers                  T        paths to and from the tiles and ``ctrl_clk``
``ctrl_clk``  ``u_register_block``                         T + 30   hold into the core bridge at the fast corner
SRAMs         ``u_bank_*``, ``u_mtab_*``                   T - 40   SRAM input hold against the skew limit
============  ===========================================  =======  ============================================

The framing registers take ``s_axis_tvalid`` and ``s_axis_tlast`` through
the ready and state logic, about 320 ps from the port, and the input budget
counts 445 ps from T. With 27 ps of uncertainty, 37 ps of setup and about
69 ps of OCV on the two clock paths of some 500 ps, the capture edge must
satisfy::

    888.8 - 445 - 27 - 37 - 69 + (C - T) >= 320
                                   C - T >= 10 ps

The registers that take the stream data without logic are held from the
ports, whose minimum delay is 0 ps from T, so they are clocked ahead of T,
at the target of the feeder that they drive.

The divided tree is built mostly of cells and the core tree mostly of
long wires, so from the slow corner to the fast one the divided tree gains
about 40 ps on the core tree. The control registers are therefore clocked
30 ps behind T at the slow corner, which leaves them about 25 ps ahead of the
core bridge at the fast corner, where the bridge's copies of the control
registers need their hold. Their paths into the bridge keep a whole core
period for setup, and the latest control register stays below the latest
tile register.

The tap of section 8.1 keeps that lead. In one-corner sessions after the
clock repair, on the placement estimate, the control registers stood
5.2 ps ahead of the core bridge at FF where they ended 2.6 ps after their
target at SS (run P39), and 3.7 ps behind it where they ended 10.5 ps
after their target (run P40). The trees of runs P31 and P30 stood 4.4 ps
ahead at 6.4 ps before their target and 1.8 ps behind at 11.7 ps after it,
so the target stays at T + 30.

The SRAMs hold their inputs 50 ps past the clock, and the tiles drive those
inputs from their registers at T, so the SRAMs are clocked as early as the
skew limit allows::

    latest tile register               T + 17   (spread of 33.7 ps inside the tile)
    spread of the tile pins                 10
    spread of the SRAM clock pins           10
    margin                                  23
    earliest SRAM clock                 T - 40   (100 - 17 - 10 - 10 - 23)

The targets and limits of the whole tree are given below.

===============================================  ==========  =========
Quantity                                         Target      Limit
===============================================  ==========  =========
Insertion of ``clk`` to any core flop or SRAM    T + 17      595 ps
Insertion of ``ctrl_clk`` to any control flop    T + 30      714 ps
Skew across the hierarchy                        77 ps       100 ps
Skew inside a tile                               33.7 ps     80 ps
Clock-path slew at the slow corner                           100 ps
===============================================  ==========  =========

Without its early tap, clocked from the balanced trunk, the divided tree
would land about 150 ps behind the core registers on every path between the
domains. ``ctrl_clk_o`` leaves from buffers beside the control tree's leaf
nearest its port, at the insertion of the AXI4-Lite registers, and the
AXI4-Lite port delays refer to it at its port. Port budgets count from the
mean clock arrival at the registers.

=============
9  Power
=============

The static IR-drop limit of 3% per rail is split between the levels,
because their drops add. The top gets 2%, from its feed points to the tile
power pins, and the tile 1%, from its pins to its cells. The tile's power
pins are on M6. The top joins them from M8 through M7.

The top is fed by the chip's bumps. The bumps of each net stand on a square
grid of 40 um, and the two nets' grids are offset by 20 um in x and in y.
Each bump is taken as a 16 um square pad over an M9 strap of its own net,
and it feeds that strap over the whole length that the pad covers. The
nearest pads of the two nets are 28.3 um apart, which leaves 12 um between
them. The sign-off configuration gives each pad as source points one strap
width apart along the strap.

The top's grid is listed below by layer. The pitch is that of one net, and
the straps of the two nets alternate at half of it.

=====  =========  ==========  =================================================
Layer  Width um   Pitch um    Extent
=====  =========  ==========  =================================================
M1     0.018      rows        rails of the head column and the spine
M2     0.018      rows        rails of the head column and the spine
M5     0.12       5.4         head column and spine
M5     0.12       1.08        over each stub bank
M5     0.216      1.08        over each material table
M6     0.288      5.4         head column and spine
M6     0.288      2.7         over each material table
M7     0.544      10.8        whole core, across the tiles' M6 pins
M7     0.544      4.32        over each SRAM
M8     1.6        6.4         whole core
M9     3.2        40          whole core, one strap under each column of bumps
M9     1.6        40          whole core, one strap of each net between the
                              bump columns
=====  =========  ==========  =================================================

The M9 pattern starts half a bump pitch from the core's west edge, which
places a bump column of each net within 10 um of the east material tables.

The banks keep the spine's M6 straps, because the feeder buses cross them
on M6. A material table draws its current through 6 um of M4 pins, so it
gets its own M6 straps and wider M5 straps, which carry four cuts at each
crossing instead of two.

The macros are counted at fixed power, as the following table gives. The
sign-off adds this power to the internal power of the macros' Liberty views
(about 3.2 mW a macro), so the drop that it reports counts each SRAM at
more than this table gives.

======================  ==========  ===========  ==========
Macro                   Per macro   Instances    Total
======================  ==========  ===========  ==========
``fakeram_256x64``      2.5 mW      8            20.0 mW
``fakeram7_64x28``      0.6 mW      8            4.8 mW
======================  ==========  ===========  ==========

The power of the logic is taken from the activity of the workload run.

=============================
10  Derived budgets
=============================

10.1  Logic time per stage
==========================

A stage is bounded by SDFHx1 flops at the slow corner, with 84 ps from clock
to output and 38 ps of setup. The clock has 27 ps of setup uncertainty, up to
80 ps of skew inside the tile, and 5% OCV, which is applied late to the
launching flop and the logic. The logic time L follows from::

    1.05 x (84 + L) + 38 + 27 + 80 <= 888.8
                   1.05 x (84 + L) <= 743.8
                            84 + L <= 708.4
                                 L <= 624.4 ps

A stage therefore has about 620 ps of logic. The OCV on the branches of the
clock tree that launch and capture a path is counted in the 80 ps of skew.
Rounding and saturation may follow a multiply in the next stage, and SLVT
cells go first to the fan-out of the reciprocal and to the multiply paths.
SLVT cells stay at or below 32% of the cells at each level.

10.2  Tile area
===============

The state word of one stage holds the fields listed below.

=============================================  =========
Field                                          Bits
=============================================  =========
seed track word                                96
corrections dx0 to dx4, 5 x 18                 90
covariance terms t0 to t8, 9 x 18              162
chi-square sums, 2 x 16                        32
hit pattern                                    8
flags                                          2
update counter, pass counter, valid            6
Total                                          396
=============================================  =========

With the first-pass values in flight (stub, material entry, HP, residuals,
S and the terms of the reciprocal), a stage holds about 515 bits. The area
estimate of the tile is built up as follows. Every flop is counted as an
SDFHx1 (0.3645 um2). An 18 x 18 bit product is counted at 62 to 82 um2, and
a 14 x 18 bit product at 0.78 of that.

===================================================  ============  ===============
Item                                                 Count         Area (um2)
===================================================  ============  ===============
stage registers, 14 x 515 bits                       7,200         2,630
slot register file, 14 x 140 bits                    1,960         710
multipliers (14 of 14 x 18 bits, 30 of 18 x 18)      44            2,500 to 3,350
adders, saturation, muxes, sequencer, clock gates    estimate      1,000
Total                                                              6,840 to 7,690
Footprint at 58% utilization                                       11,800 to 13,300
===================================================  ============  ===============

A 110 x 100 um tile holds 6,380 um2 of cells at 58%, which is below this
estimate, so the tile is likely to grow to about 117 x 107 um. A footprint
sized from a netlist without scan flops would grow by about 530 um2 at the
swap, so the tile is sized at 58% from its first synthesis mapped to scan
flops. The size follows from that run as given below.

=====================================  ==============================================
Quantity                               Value
=====================================  ==============================================
Tile cell area, scan flops mapped      8,756.9 um2 (run T3)
Tile outline, core at 54.15%           136.188 x 123.660 um (run T9)
=====================================  ==============================================

The first floorplan sized the core at 58%, and placement repair, the clock
tree and hold buffers took the routed tile to 62%, over the limit. A core
sized at 52% gave 55.6% after routing (run T8) in 17,529 um2, over the
outline goal of 16,850 um2. The core is now sized at 54.15% of the cells
mapped to scan flops, 134.028 x 121.500 um, and the routed tile fills 57.8%
of it in a die of 136.188 x 123.660 um (16,841 um2, run T9). The
tile holds 11,719 registers against the 7,200 counted above, because every
product after the reciprocal is split from its rounding and saturation into
a stage of its own.

10.3  Top size
==============

The top's outline follows from the tile size W x H, the head column, the
channels, the spine and an edge margin of about 5 um on each side::

    width  = 20 + 4 x W + 3 x 12 + 2 x 5
    height = 2 x H + 60 + 2 x 5

For the planned 110 x 100 um tile this gives 506 x 270 um. For the routed
tile of 136.188 x 123.660 um it gives 610.8 x 317.3 um. The floorplan
rounds the head column, channels, spine and margins to the site and row
grid, which makes the outline 610.848 x 317.520 um (193,956 um2), under the
outline goal of 194,500 um2.

10.4  Cell counts and sizing
============================

The block is built at the planned sizing of 5, the lowest sizing that keeps
one track every two cycles (section 2.4). At that sizing the tile holds
11,719 registers (run T2), where the estimate of section 10.2 counts 7,200
stage registers. The difference comes from the 14-stage ring, which carries
397 bits a stage with the seed word (5,558 registers), the slot register
file of HP, 1/S and the scattering terms (1,904), about 2,040 registers in
the gain and reciprocal pipeline, where every product is split from its
rounding and saturation, and about 1,040 in the sequencer. With scan flops,
clock tree, repair and hold buffers the routed tile has 58,361 cells (run
T11), and the flat block about 491,000 against the estimate of about
256,000. The
planned counts are therefore taken from the first synthesis, and the
difference from the estimate stays listed as an open item. The top's count
after routing includes its hold buffers on the SRAM inputs at the fast
corner, which rest on the typical-only SRAM views and are an estimate. The
figures are recorded in the following table.

=========================================  ==========  ==========  ==============================
Quantity                                   Estimate    Planned     Measured
=========================================  ==========  ==========  ==============================
Tile registers                             7,200       11,719      11,719 (run T2)
Tile own cells                             30,000      52,700      52,653 synthesized (run T2),
                                                                   58,361 routed (run T11)
Top own cells                              16,000      9,600       9,572 synthesized (run P1),
                                                                   24,420 routed (run P16)
Flat block cells                           256,000     431,000     about 491,000 routed
                                                                   (runs T11 and P16)
``COV_TERMS_PER_PASS`` as built            5           5           5
=========================================  ==========  ==========  ==============================

=====================
11  Spare cells
=====================

Both levels carry spare cells, so that a logic fix after tape-out can be
made in the metal layers alone. The spares stand in islands, each with its
own tie cells, and an island holds enough cells for a typical fix: a gate
added to a next-state cone, an enable added or inverted, a register, or a
hold or slew repair. The islands are inserted after global placement and
legalized with the logic. The RTL holds no spare cells.

11.1  Island contents
=====================

The cells of one island are listed below. Every spare is a regular-threshold
cell, so that a fix does not raise the SLVT share. The kit's only delay
cells (``HB1xp67`` to ``HB4xp67``) are fractional drives, which the layout's
don't-use list bars for pin access, so a hold fix takes the two BUFx2 in
series, as the layout's own hold repair takes buffers.

================  ==================  ===========  ==========  ======================================
Function          Cell                Tile island  Top island  Use in a fix
================  ==================  ===========  ==========  ======================================
scan flop         ``SDFHx1``          1            1           added or retimed register
NAND2             ``NAND2x1``         2            1           gate in a next-state cone, AND with
                                                               an inverter
NOR2              ``NOR2x1``          2            1           added or inverted enable, reset in
                                                               front of a spare flop
AOI21, OAI21      ``AOI21x1``,        1 each       1 each      enable with a clear or a set
                  ``OAI21x1``
AOI22, OAI22      ``AOI22x1``,        1 each       none        two-input select
                  ``OAI22x1``
XOR2              ``XOR2x2``          1            1           inverted condition, compare bit
inverter          ``INVx1``,          1 each       1 each      polarity of an enable or a select
                  ``INVx2``
buffer            ``BUFx2``           2            1           hold delay, one or two in series
buffer            ``BUFx4``           1            1           slew or load repair
low tie           ``TIELOx1``         1            1           holds every spare input
high tie          ``TIEHIx1``         1            1           a used gate's input that must be 1
Spares                                15           10
Cells                                 17           12
================  ==================  ===========  ==========  ======================================

11.2  Connections
=================

Every input of a spare gate, and the D, SI and SE inputs of the spare flop,
is held low by the island's ``TIELOx1``, so no input floats. Every spare
output is left unconnected. The ``TIEHIx1`` drives nothing until a fix needs
a constant one. A fix connects the spares it takes and clears their inputs
from the low tie where it needs them, and the spares it does not take stay
as they are.

The spare flop's clock pin is joined to the ungated clock of its level when
the flop is inserted, so that the clock tree builder balances it with the
registers around it. A clock pin joined after tape-out would hang an
unbalanced load on a leaf of the tree. In the tile every spare flop is on
``clk``. At the top the flops of the register block's islands are on
``ctrl_clk``, the clock of that unit, and every other one on ``clk``. The
divided tree has few sinks over a long span, and the reach island's flop
in the head column put one level more into it, 38 ps later at every
control register (run T22 and P28 of the first release 1.2 candidate). The
spare flops of ``ctrl_clk`` are therefore left out of the tree builder's
sinks and joined, once the tree is built, to the leaf net of the nearest
control register, and they are routed and repaired with it. No
ASAP7 scan flop has a reset pin and the logic uses synchronous resets
(section 5.2), so a fix that needs a reset puts a spare NOR2 or AOI21 in
front of D, driven from the unit's synchronous reset.

The spare flops are left off the scan chains. Their D, SI and SE are tied
low, so each loads 0 at every clock edge in both modes and its output loads
nothing. The chains, their lengths and their hold repair stay those of the
logic. A fix that takes a spare flop and needs it scanned links it into a
chain in metal, and the scan shift simulation covers that link.

11.3  Repair and stitching
==========================

The spare gates, the tie cells and the tie nets are marked dont_touch as
they are inserted, so that no repair sizes, buffers or removes them, and
the mark stays in the layout database for the change. The spare flops are
not marked, because the clock tree builder stops on a dont_touch register.
No repair touches them either, because their inputs are constant and their
outputs drive nothing, so no timing path passes through them. The islands
are inserted after the chains are stitched, so no spare flop is stitched.
A fix clears the mark of each spare that it takes.

11.4  Placement
===============

The tile's islands stand on five lines over the core, every other line
shifted by half a step, which gives 5, 6, 5, 6 and 5 islands. A shifted
line reaches the whole core with a shorter largest distance than a square
grid of the same count. Four more islands stand at the centres of the update
sequencer's registers, near the pin edge, and four at the centres of the
covariance engine's registers, among the lane columns. Every island keeps
0.5 um from the slots of the slice placement (section 7.2), so the islands
inside the slice array sit in the two-row gaps of the lane columns and in
the partial columns. An island takes one to four rows, whichever fits
nearest its anchor. Every logic cell of the tile must lie within 25 um,
centre to centre, of a spare NAND2, NOR2, inverter and flop.

The top's islands are listed below. They stand beside each tile's and each
stub bank's pins along the spine, by the units at the centres of clusters
of their registers, and where logic cells would otherwise lie out of reach.
The parser and the register block get two clusters each, because their
registers lie both in the head column and in the spine. None stands in a
plain channel between tiles, whose rows are removed (section 7.1).

============  ===================================================  ================
Island        Place                                                Clock of the flop
============  ===================================================  ================
00 + 2k       tile k, beside the middle of its ``trk_*`` and       ``clk``
              ``res_*`` pins (k = 0 to 7)
01 + 2k       stub bank of tile k, beside its pins                 ``clk``
16, 17        stream parser                                        ``clk``
18            track dispatcher                                     ``clk``
19, 20        register block                                       ``ctrl_clk``
21            result collector                                     ``clk``
22            output repacker                                      ``clk``
23 and up     reach islands, where logic cells lie farthest from   the clock root of
              a spare                                              most of the 16
                                                                   nearest registers
============  ===================================================  ================

Every logic cell of the top must lie within 40 um, centre to centre, of a
spare NAND2, NOR2, inverter and flop. The reach islands are placed on the
globally placed top after the other islands, one at a time, farthest cell
first. Each stands at the mean place of the cells out of reach within half
the reach of the farthest one, and is placed until every cell lies within
36 um of a spare of each of those functions, or until 35 islands stand.
The placement reach is 4 um inside the limit, because legalization and
repair move the cells afterwards. Cells that global placement left between
row segments are first moved to the nearest row, as legalization will move
them. The flop of a reach island is clocked like the registers around it
(clock gates are followed back to ``clk`` or ``ctrl_clk``), so the reach
island in the register block's part of the head column is on ``ctrl_clk``.
Ten reach islands were needed on the placed top, four in the head column,
and the farthest cell then lay 36.1 um from a spare flop. The limit is
held on the released layout, counting every spare. After an ECO the check
reports the reach only, because a change takes the spares nearest its
cells.

11.5  Names
===========

The spares are found by name in every view, as listed below. In the flat
view the tile's spares lie under each tile instance.

===============  ====================================================================
Object           Name
===============  ====================================================================
spare cell       ``spare_NN_KIND_K``, where NN is the island (two digits, per level),
                 KIND one of ``flop``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``,
                 ``aoi22``, ``oai22``, ``xor2``, ``inv1``, ``inv2``, ``buf2``,
                 ``buf4``, and K counts from 0
tie cells        ``spare_NN_tielo_0``, ``spare_NN_tiehi_0``
tie nets         ``spare_NN_lo``, ``spare_NN_hi``
===============  ====================================================================

11.6  Budget
============

In the tile the spare and tie cells are held to 70 um2, about half of the
130 um2 that the core holds below the 58% utilization limit at release
1.1's 57.2%. If the routed tile passes 58%, the set is sized down. At the
top the spares, ties apart, are held to 2% of the placed cells (all cells
but fill, decap, tap and end cap cells), which allows 35 islands of 10
spares. The sign-off's size check counts the synthesized netlist, which
holds no spares, so the set is bounded by its area, its share and by the
routed tile's utilization. The set of the placed layouts is given below.

=====  =======  ======  =====  ==========  ===========================
Level  Islands  Spares  Ties   Cell area   Share of placed cells
=====  =======  ======  =====  ==========  ===========================
tile   35       525     70     64.3 um2    0.88% of 59,395
top    33       330     66     42.8 um2    1.98% of 16,701 (placed top)
=====  =======  ======  =====  ==========  ===========================

11.7  Checks
============

The spares need no entry in the sign-off configurations. The structure
check finds no constant output, unread input or undriven net among them,
since every input is driven by a tie cell and an output that drives
nothing is not a finding. The equivalence and RTL checks compare outputs
and the next state of the registers that the RTL holds. A spare flop feeds
nothing and holds a constant, so it is not compared. The scan shift
simulation, the floorplan checks and the spare cell check (Verification
plan, section 7) take the spare flops by their names as off the chains.
The spare cell check gives the spares of each level by function and
island, every spare input that is not on a tie cell, every loaded spare
output and every spare flop without a clock, the spare area and share of
the placed cells, and the largest distance from each unit's cells to the
nearest spare of each function.

==========================
12  Metal-only ECOs
==========================

A functional change after the release is made in metal and vias alone, on
the spare cells that the frozen layout already holds (section 11). The
RTL, constraints and flow scripts of the frozen design stay as they are, so
that ``make`` rebuilds its database bit for bit. The change is a patch that is applied to
a copy of the sources, and the layout change is a script on the frozen
database.

12.1  ECO folder
================

Each ECO has a folder ``eco/NAME``, which holds the files listed below.
``make eco-new ECO=NAME LEVEL=tile`` (or ``top``) writes the configurations
and the sum from the frozen build.

====================  ==========================================================
File                  Content
====================  ==========================================================
``*.patch``           RTL and test changes, for ``patch -p1`` from the project
                      root, applied in name order
``refit_tile.toml``   sign-off configuration of the changed tile (tile ECO only)
``esker_trf.toml``    sign-off configuration of the top, with the changed tile
                      views for a tile ECO
``start.sha256``      SHA-256 sums of the frozen final DEF files and, for a tile
                      ECO, of the top's netlist, which the build checks before
                      it derives the change list
``changes.tsv``       change list written by hand, in place of the generated one
                      (optional)
====================  ==========================================================

Each configuration is the level's own, with the same locked limits and
with the ECO's files. The configuration of the changed level has a
``[frozen]`` table whose start is the frozen final DEF of that level and
which keeps ``base_layers``, ``pins`` and ``outline``. It has no ``except``
entry, so every cell of the frozen layout, spare, fill, decap and tap cells
among them, must keep its master and place. The top of a tile ECO keeps
its layout unchanged, and its DEF is copied into the ECO's folder. The
sign-off refuses a start that is the final layout itself, so the top's
``[frozen]`` table starts from the frozen top netlist and keeps ``ports``
and ``netlist``.

12.2  Change list
=================

No tool computes a functional patch, so the change list is derived from the
changed RTL as follows (``flow/eco/change_list.py``).

1. The patched copy is synthesized by the level's own script and settings.
   Registers take the names of the RTL as in the frozen netlist, while gate
   and net names differ.
2. The frozen layout (its final DEF) and the new netlist are simulated with
   4,096 random patterns. Each input port and each register output takes
   the same random word in both designs, chosen by its name, and every other
   net takes the word that its gates compute from the cells' Liberty
   functions.
3. Both designs are compared at every register's data input, every clock
   gate's enable and every output port except ``scan_out``. A compare point
   whose words differ is changed. A register that only the new netlist has
   is new.
4. From each changed point and each new register's data input, the fan-in
   of the new netlist is followed back to nets whose word equals that of a
   frozen net or its complement, to constants and to new registers. A word
   is only matched when it holds at least 4 ones and 4 zeros, so that a
   rarely true condition is not taken for a constant. The gates passed form
   the patch.
5. The patch is synthesized as a module of its own, in which only the
   masters of the free spare gates may be used.
6. Each new register takes the free spare flop on its own clock root
   (below) that lies nearest the mean place of the changed inputs that the
   register's output reaches.
7. The gates of the mapped patch are placed from the sinks back to the
   sources, so that every load of a gate has its place before the gate. A
   gate that drives a register input, of a changed register or of a new
   one, takes the free spare of its function nearest that register. A
   gate whose loads lie farther than the long-net length L from the mean
   place of the cells that it joins takes the spare nearest the mean place
   of its loads. Any other gate takes the spare nearest the mean place of
   the cells that it joins. A constant input comes from the nearest spare
   tie net.
8. A new net whose pins span more than L, as the half perimeter of their
   places, is driven by a spare BUFx4 next to its driver. A branch of a
   frozen net that runs farther than L from the nearest pin of that net
   gets a spare BUFx4 beside that pin, unless the net is driven by an
   input port, by a buffer or inverter, or by a cell at least as strong as
   a BUFx4. Each input joins
   the copy of its frozen net (the output of a frozen buffer or inverter)
   whose nearest pin lies closest to the spare, so a frozen net with its
   own buffer tree keeps driving its long wire.
9. A changed input is reconnected where its chain of buffers begins, so
   that the hold buffers of the frozen layout stay in its path.

Every spare, flop or gate or BUFx4, is taken within a reach of its anchor.
The reach is 25 um in the tile, the distance within which the spare cells'
own check holds every cell of a unit, and 75 um at the top, whose islands
stand by units with every cell within 74.2 um of a spare of each function
(run P25).

The long-net length L is 25 um. It is the wire at which an x1 NAND2, the
weakest spare gate, reaches an output transition of 88.9 ps, a tenth of the
888.9 ps core period, at the slow corner with a 40 ps input transition and
one x1 gate input (0.93 fF) at the far end. The wire is taken at 0.18 fF/um,
the median of the sign-off's extraction on M3 and M5 of the routed tile,
whose layers give 0.16 to 0.19 fF/um from M2 to M6. The figures of the slow
Liberty at that transition are listed below.

=============  ===================  ==============  =====================
Cell           Load at 88.9 ps      Wire            Delay at that load
=============  ===================  ==============  =====================
NAND2x1        5.41 fF              24.9 um         58.2 ps
NOR2x1         5.82 fF              27.2 um         56.5 ps
INVx1          5.90 fF              27.6 um         56.2 ps
BUFx4          22.54 fF             120.0 um        81.6 ps
=============  ===================  ==============  =====================

A spare flop keeps the clock that it was inserted on (section 11.2). The
derivation traces the clock pin of each free spare flop in the frozen DEF
back through buffers, inverters and clock gates to its root, which is an
input port or the first other cell output. The clock pin of each new
register is traced the same way in the new netlist. The roots of the
release layouts are listed below.

=====  ================================  ============  ========================
Level  Root                              Clock         Spare flops on it
=====  ================================  ============  ========================
tile   port ``clk``                      ``clk``       every island, 35
top    port ``clk``                      ``clk``       islands 00 to 18, 21, 22
top    ``u_clock_divider.u_select/Y``    ``ctrl_clk``  islands 19 and 20
=====  ================================  ============  ========================

A new register takes only a free spare flop with the same root and the
same polarity. Every spare flop is on an ungated clock, so a new register
behind a clock gate cannot take one.

Equal words show that two nets are equal only with high likelihood. The
equivalence check of the ECO's sign-off proves the result. The derivation
stops, and names the reason, in the following cases:

* a new clock gate or port,
* a new register behind a clock gate,
* a new register with no free spare flop on its clock root in reach, where
  the message names the root, the nearest free spare flop on it and the
  count of free spare flops on other roots in reach,
* more than 200 gates in the patch,
* a gate or BUFx4 for which no free spare lies in reach.

The change list is a tab-separated file with one action a line, as
follows.

============  ===========================  =====================================
Action        Fields                       Effect
============  ===========================  =====================================
``create``    net                          a new net
``connect``   instance, pin, net           the pin leaves its net and joins this
                                           one
``port``      port, net                    the port leaves its net and joins this
                                           one
============  ===========================  =====================================

12.3  Layout change
===================

``flow/eco/eco.tcl`` reads the frozen final database, applies the change
list, and removes the wires of every net whose pins changed. The global
router then routes those nets incrementally, and the detailed router
completes them, while it may also move neighbouring wires. A pin of an
untouched net that loses its access (DRT-1231) has that net rerouted too,
up to three attempts. The step compares every instance with the start and
stops on any cell that was added, removed, resized or moved. It also stops
on routing violations. It writes the routed change as
``build/eco/NAME/<level>/eco_route.odb``, never over the start. The
figures below are written to ``eco_figures.rpt``.

=====================  ========================================  ============
Figure                 Meaning                                   Required
=====================  ========================================  ============
``cells_added``        instances not in the start                0
``cells_removed``      instances of the start that are gone      0
``cells_resized``      instances with another master             0
``cells_moved``        instances at another place or             0
                       orientation
``nets_rerouted``      nets whose wires were removed and routed  as measured
                       again
=====================  ========================================  ============

The routed change is then extracted as the finish stages and the sign-off
extract it (``flow/common/extract.tcl``), and timed in four sessions, each
with one corner loaded, because with both corners in one session the fast
corner takes the slow clock latencies. Each session reads one mode's own
constraints (``constraints/<design>.func.sdc`` or ``.shift.sdc``) and
reports the worst setup and hold slack of the level. Every figure must be
0 ps or more, the limit that the sign-off applies, since the limits files
set no other. The timing stop (``flow/eco/eco_final.tcl``) writes the
summary ``eco_timing.rpt``, with the worst setup and hold of each mode and
corner and the slack at each data input that the change list rewired. On a
miss it prints the summary and each failing path and writes no final view.
The final DEF, netlist and database of the previous run are removed before
the sessions start, so that ``make`` never takes them as up to date and
runs the stop again at its next call. Only when every figure is met are
the ECO's DEF, netlist and database written from the routed change,
followed by the GDS and, for a tile ECO, the LEF abstract and the Liberty
view of each corner, each in a session of its own.

The trial runs M4 to M6 on the layouts of runs T21 and P26 gave the
figures below, in ps, against the frozen layouts' own.

=============================  =========  =========  ==================  ===================
Run                            func SS    func FF    shift SS            Rewired inputs,
                               setup      hold       setup, FF hold      worst setup, hold
=============================  =========  =========  ==================  ===================
T21 tile, P26 top (frozen)     +20.9,     +7.1,      n/a                 n/a
                               +30.5      +6.1
M4 tile, ``trk_ready``         +20.9      +7.1       +5,666.5, +7.1      +76.5, +25.8
M5 top, stream parser          +30.5      +6.1       +700.3, +6.1        +108.4, +27.7
M6 top, register block         +30.5      +6.1       +700.3, +6.1        +395.0, +69.7
=============================  =========  =========  ==================  ===================
