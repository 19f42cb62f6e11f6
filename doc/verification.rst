.. ===========================================================================
.. verification.rst : verification plan of the block
.. ===========================================================================

##################################
ESKER-TRF Verification Plan
##################################

===================
1  Approach
===================

The block is verified against the Specification and the Interface
specification, and every result is compared bit for bit with a reference
model written in Python. The model and the test cases come before the RTL.
A self-checking top-level testbench, written from the specification by an
engineer other than the RTL's author, drives the ports of ``esker_trf`` and
reads the cases. The tile has no testbench of its own. It is tested where it
stands, every copy by the same runs, and the power of ``dut.u_tile_0`` is
taken from the workload run.

The testbench reaches nothing inside the design. Internal rules (slot entry,
stub writes before their reads, table access only in an empty tile, one
result per cycle on the result bus) are checked by assertions in the RTL,
which fail the run that breaks them.

One timing exception is checked at the ports. The AXI4-Lite ready and valid
outputs are gated by the force register ``u_control_reset.axil_force_q``, a
``clk`` register whose paths to them are a multicycle of two ``clk``
periods. The testbench assertion ``force_on_ctrl_edge``
(``esker_trf_tb.force_on_ctrl_edge``) requires each change of these outputs
to come at a rising edge of ``ctrl_clk_o``, or while ``ctrl_clk_o`` is
stopped and stays low through the next ``clk`` edge. It samples at the
falling edge of ``clk``, is armed once ``ctrl_rst_n`` has been low at six of
those edges, and stays armed through later resets. A run in which it judged
no change of the outputs fails. It was seen to fail in all twelve runs on a
copy of the RTL whose force register loads on the wrong phase of the
control clock.

=======================
2  Reference model
=======================

``model/esker_model.py`` implements the arithmetic of the Interface
specification, section 4, with the constants read from ``rtl/esker_pkg.sv``.
``refit()`` returns the output word of a track, or nothing for a dropped
packet, and can record every intermediate value of each update for
debugging. ``register_writes()`` turns a configuration into the register
writes that load it.

``model/test_model.py`` holds the model's own checks, in two groups:

* Arithmetic. The primitives round half up and saturate at the stated
  bounds, ``recip()`` meets its flag rule and error bound (Interface
  specification, section 4.6) for every 18-bit S, and hand-worked tracks
  give their stated words.
* Schedule. A cycle model of the dispatcher and the eight rings, under
  back-to-back input, checks at N = 3, 4, 5 and 9 that no track waits more
  than one cycle for a slot and that no two tracks share a slot. It checks
  a rate of 2.0 cycles per track at 5 and 9, and at most 2.65 at 3 and 4,
  against the slot bound of 2.625. At N = 5 to 9 it also runs 620 tracks
  at full rate after each of 1,282 openings, one idle gap of 1 to 40 cycles
  after 1 to 32 tracks back to back and two irregular starts, and fails on
  a stall in the last 300 tracks. The same check run with the rotation of
  three passes at N = 5 fails, with 68 stalls in the last 300 tracks after
  29 tracks and 6 idle cycles. It also runs 148 sources on their own clock
  (one track every 2 to 9 cycles from each cycle of the frame, and random
  gaps) and fails when a beat waits more than one cycle, which a dispatcher
  that takes last beats in every fourth cycle only is seen to do.

=================
3  Test cases
=================

``model/write_cases.py`` writes the cases into ``tests/cases/``, where they
are committed beside their generator. Each case has three files, given
below.

=====================  ======================================================================
File                   Content
=====================  ======================================================================
``NAME.cfg.hex``       one register write per line, 12 hex digits ``{addr[15:0], data[31:0]}``,
                       applied in order while PAUSE = 1. It loads all 64 table entries by
                       broadcast and every configuration register, and does not clear PAUSE.
``NAME.trk.hex``       one track per line, 162 hex digits: [255:0] beat 0, [511:256] beat 1,
                       [639:512] expected output word, [640] dropped, [647:641] zero
``NAME.len.hex``       the number of configuration lines and of tracks, 8 hex digits each
=====================  ======================================================================

The cases are listed below. The expected word does not depend on timing or
on the tile that takes the track, because every tile holds the same table.

================  ===========  ==============================================================
Case              Tracks       Content
================  ===========  ==============================================================
``nominal``       1024 or      physical tracks with configuration A
                  more
``alternate``     256 or more  physical tracks with configuration B, which differs from A in
                               every register and table entry
``saturation``    256 or more  extreme tracks that reach every clamp point and both flags
================  ===========  ==============================================================

======================
4  Testbench runs
======================

The testbench has the twelve runs listed below, selected by ``+test``. Each
ends with ``BENCH PASS`` as its last line, or fails, and a watchdog ends a
run that hangs. All twelve together take less than 40 s. In every run each
output beat is compared with the model's word and must leave at exactly
T + ``TRACK_LATENCY``, ``m_axis_tdata`` must be zero between beats, and the
counters are read and checked at the end.

+------------------+----------------------------------------------------------------------------------------+
| Run              | Stimulus and checks                                                                    |
+==================+========================================================================================+
| workload         | The nominal case back to back, one track every two cycles with no gaps. Every output   |
|                  | beat is compared with the expected word, and every track must leave at exactly T +     |
|                  | TRACK_LATENCY. Prints FIGURE cycles_per_track (at most 2.0) and FIGURE latency_cycles  |
|                  | (207 at the planned sizing, at most 209). Gives the activity for power.                |
+------------------+----------------------------------------------------------------------------------------+
| gaps             | The alternate case with random idle cycles before, between and after the two beats of  |
|                  | each track (+seed=1). Checks every beat, its fixed latency and the input order.        |
+------------------+----------------------------------------------------------------------------------------+
| malformed        | One-beat packets, second beats with tlast = 0 followed by discarded beats, and         |
|                  | stub_count 7, mixed with good tracks. Checks that no malformed packet gives output,    |
|                  | that DROPPED counts each once, and that the good tracks are unchanged.                 |
+------------------+----------------------------------------------------------------------------------------+
| saturation       | The saturation case, which reaches every clamp point. Checks every beat, both flags    |
|                  | and FLAGGED.                                                                           |
+------------------+----------------------------------------------------------------------------------------+
| config           | Configuration and table writes in traffic, which must complete with SLVERR and leave   |
|                  | the results unchanged. Then a pause, drain and rewrite with the alternate              |
|                  | configuration, after which the results must follow the new values.                     |
+------------------+----------------------------------------------------------------------------------------+
| registers        | Reset values, read-back masks, BUILD, RO writes, unmapped addresses, guards, table     |
|                  | read-back with and without BROADCAST, and a read and a write accepted in one cycle,    |
|                  | including TABLE_DATA with itself and with TABLE_ADDR.                                  |
+------------------+----------------------------------------------------------------------------------------+
| core_reset       | A core reset alone, at 16 cycles, in mid-traffic. Checks that s_axis_tready and        |
|                  | m_axis_tvalid fall by the 3rd edge, that no track in flight gives output, that the     |
|                  | counters clear and the control registers keep their values, that a counter read during |
|                  | the reset ends with SLVERR, and that an access and a track in the first cycle after    |
|                  | the reset complete.                                                                    |
+------------------+----------------------------------------------------------------------------------------+
| ctrl_reset       | A control reset alone, at 16 cycles, in mid-traffic. Checks that the AXI4-Lite ready   |
|                  | and valid outputs fall within 3 cycles, that the tracks in flight finish with the old  |
|                  | configuration, that acceptance stays stopped until PAUSE is cleared, that the          |
|                  | registers return to their reset values, and that an access in the first cycle after    |
|                  | the reset completes.                                                                   |
+------------------+----------------------------------------------------------------------------------------+
| both_resets      | Both resets together at 16 cycles, asserted at a random cycle of traffic and table     |
|                  | accesses. Checks the combined effects, the release in either order, and the first      |
|                  | access and track after it.                                                             |
+------------------+----------------------------------------------------------------------------------------+
| reset_transfer   | Each reset alone and both together, at 16 cycles, asserted in each cycle of a table    |
|                  | read, a table write and a counter read. Checks SLVERR or the abandoned response,       |
|                  | TABLE_BUSY, and that the next access completes.                                        |
+------------------+----------------------------------------------------------------------------------------+
| pause_table      | Pause and drain with a packet partly received, EMPTY, table loads and read-back while  |
|                  | paused, and a write that clears PAUSE in the same cycle as a table access. Checks that |
|                  | acceptance waits for TABLE_BUSY and that the new table is used.                        |
+------------------+----------------------------------------------------------------------------------------+
| dispatch         | Arrival patterns that stress the tiles' promises: bursts after idle periods, tracks    |
|                  | back to back and with one idle cycle between them, and patterns that put tracks on     |
|                  | both loop phases of a tile. Checks every beat at its fixed cycle, with the tile        |
|                  | assertions on slot entry and stub writes and the dispatcher's assertion that each      |
|                  | tile is ready at its own cycles active. At two passes or fewer it ends with 620        |
|                  | tracks at full rate, 19 back to back, 7 idle cycles and the rest back to back, and     |
|                  | fails when ``s_axis_tready`` drops in the last 300 of them.                            |
+------------------+----------------------------------------------------------------------------------------+


The reset runs apply each reset at its minimum length of 16 ``clk`` cycles,
alone and together, in mid-traffic, from a random start, and in each cycle
of a transfer between the control and core clocks. Each is followed by an
access in the first cycle after the reset ends. Wherever the Interface
specification leaves the order free, the testbench accepts each outcome it
lists, and no other.

=============================
5  Coverage and mutants
=============================

All runs together must reach 90% of the RTL's lines and 90% of its
branches. Code that a parameter switches off is not counted, and every
exclusion carries a written reason.

Mutants are drawn from the RTL as single changes of an operator, a
condition, a constant or a register, or a lost reset. The runs must catch 26
of 30 mutants drawn over all modules, and 14 of 20 more drawn in the control
logic (state machines, counters, enables, resets and one-bit outputs). A
surviving mutant is answered with a better test. Where no input within the
specification can show it, the reason is written in the table below instead.

The last mutant run of the top (the RTL of commit a164b37) caught 30 of
the general draw, one of them by a hang, and 18 of the control draw, with
three found equivalent by proof. The
last whole sign-off run of the tile (T27), which draws from the tile's RTL
alone, caught 27 of the general draw and 17 of the control draw, with two
found equivalent by proof and one set aside. The survivors of both draws are
listed below. None of them changes an output of the block under any input
that the specification allows.

+-------+---------------------------------------+----------------------------------------------------------+
| Draw  | Survivor                              | Reason no test reaches it                                |
+=======+=======================================+==========================================================+
| top   | ``entry_due_q`` loses its core reset  | The flag can only be set at the first edge of a reset    |
|       | (update_sequencer)                    | and is cleared by the second, while the stage valid bits |
|       |                                       | are still in reset. It shows only with a core reset of   |
|       |                                       | one cycle, below the 16-cycle minimum.                   |
+-------+---------------------------------------+----------------------------------------------------------+
| top   | ``stage[0].pad`` inverted             | The pad bit passes stage 0 once a pass and is read only  |
|       | (state_pipeline)                      | at the last pass. A track makes 14 passes at a sizing of |
|       |                                       | 5, so the inversion cancels.                             |
+-------+---------------------------------------+----------------------------------------------------------+
| tile  | bit 11 of the negative clamp value of | The clamp takes rnd(hc x dx0, 12), the mul(hc, dx0, 12)  |
|       | ``u_gain.dx_terms[0].u_sat`` stuck at | of r_phi. Its coefficient register is loaded only with a |
|       | 1 (gain_stage, saturate)              | LAYER_HC entry (-368 to -2400) or with 0 for the         |
|       |                                       | beamline constraint, so for every 18-bit dx0 the input   |
|       |                                       | lies between -76,799 and 76,800 and is never clamped.    |
+-------+---------------------------------------+----------------------------------------------------------+
| tile  | ``stage[8].seed[34]`` inverted, bit   | Outside the ring the seed words are used only at stage   |
|       | 16 of ``tanl`` (state_pipeline)       | 11 (d0) and by the result format at stage 13, which is   |
|       |                                       | registered only in a track's last pass. Before that the  |
|       |                                       | track passes stage 8 once in each of its 14 passes, so   |
|       |                                       | the bit is inverted 14 times.                            |
+-------+---------------------------------------+----------------------------------------------------------+
| tile  | ``stage[13].seed[73]`` inverted, bit  | The register is read by stage 0 at the end of each of    |
|       | 1 of ``inv_r`` (state_pipeline)       | the first 13 passes and by the result format at the end  |
|       |                                       | of the 14th. The 14 inversions cancel.                   |
+-------+---------------------------------------+----------------------------------------------------------+
| tile  | ``stage[13].pad`` inverted            | Read as ``seed[73]`` is, 13 times by stage 0 and once by |
|       | (state_pipeline)                      | the result emission (``done_pad``).                      |
+-------+---------------------------------------+----------------------------------------------------------+
| tile  | ``arrived_q`` stuck at 1 in the load  | The register then loads the coefficient of stub 0 of     |
|       | of ``entry_coef_t_q``                 | ``beat0_q`` in every cycle, and not only in A + 1. It is |
|       | (update_sequencer)                    | read only in the entry cycle, A + 2 or A + 3.            |
|       |                                       | ``beat0_q`` is written by beat 0 in A - 1, and the next  |
|       |                                       | beat 0 comes at A + 15 at the earliest, because a tile   |
|       |                                       | takes at most one track in any 16 cycles (Interface      |
|       |                                       | specification, section 5.2). At entry both forms hold    |
|       |                                       | the same value. They differ only in A + 1, when the      |
|       |                                       | register is not read.                                    |
+-------+---------------------------------------+----------------------------------------------------------+
| tile  | bit 0 of the constant NP - 1 inverted | It feeds only ``slot_final[4]``, which ``trk_ready``     |
|       | in ``update_end`` of stage 4          | reads, so a slot counts as free one pass early. At two   |
|       | (state_pipeline)                      | passes per update the dispatcher takes a track for a     |
|       |                                       | tile only in the tile's own cycles, where the tile is    |
|       |                                       | always ready (Specification, section 2.4), so a readier  |
|       |                                       | ``trk_ready`` changes nothing. At a sizing of 3 or 4 the |
|       |                                       | rotation reads ``trk_ready`` in every cycle.             |
+-------+---------------------------------------+----------------------------------------------------------+

The mutant report numbers the 90 bits of ``seed`` (five 18-bit words) from
the last word, so ``seed[34]`` is bit 16 of word 3 and ``seed[73]`` is bit 1
of word 0. The four pass-count arguments hold at every sizing from 5 to 8,
which gives two passes per update. At a sizing of 3, 4 or 9 a track makes 21
or 7 passes and each of these mutants changes the result.

The tile's arguments were checked in simulation on copies of the RTL with
each survivor applied. All twelve runs pass with each of the five. At a
sizing of 4 the gaps, saturation and dispatch runs fail within their first
three tracks with any of the three ring survivors, and pass without them. In
the saturation run the input of the ``dx_terms[0]`` clamp reaches -76,799
and 76,800. In five runs a second copy of ``entry_coef_t_q``, loaded only in
A + 1, never differed from the mutated register in an entry cycle.

The alternate case was extended for an earlier survivor in the reciprocal.
Its configuration makes the first update's S equal 131,071 in both blocks
for about 40% of its tracks, the one value at which bit 16 of the Newton
result is 0. The core reset run also cuts a track at each cycle of its
arrival at tile 0.

=======================
6  Gate-level runs
=======================

Every testbench run passes on the synthesized netlist and on the final
routed netlist of each level, from three random start states and from all
ones, with the scan inputs held inactive. The
last netlist of the flow in CI is also proven equivalent to the RTL, with
``scan_en`` held at 0.

===================================
7  The project's own checks
===================================

The sign-off command does not measure the targets below, so the project
checks them with its own scripts. Each script fails when it cannot run, and
each must be seen to fail once on a bad input before its result is used.

========================================  ==========================================================
Check                                     Pass condition
========================================  ==========================================================
scan shift simulation                     A pattern shifted into each of the 36 chains on the final
                                          netlist in ``shift`` appears at its ``scan_out`` after
                                          exactly the chain's length.
four-state reset simulation               Started with every register unknown, after both resets at
                                          minimum length no control output of the top
                                          (``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
                                          the AXI4-Lite ready and valid outputs,
                                          ``ctrl_clk_o``) or of a tile (``trk_ready``, ``res_valid``,
                                          ``bank_ce``, ``bank_we``, ``mtab_ce``, ``mtab_we``) is
                                          unknown.
flat timing across the hierarchy          Setup and hold slack of the routed top with the routed
                                          tiles and their parasitics, in ``func`` and ``shift``, at
                                          the slow and fast corners, is not negative.
insertion and skew                        ``clk`` insertion at most 595 ps to every core flop and
                                          SRAM, ``ctrl_clk`` at most 714 ps, skew at most 100 ps
                                          across the hierarchy and 80 ps inside a tile. The spare
                                          flops are listed apart, and insertion and skew are given
                                          again for the logic registers alone, under the same
                                          limits.
utilization                               The placed tile is at most 58% utilized.
SLVT share                                SLVT cells are at most 32% of the cells at each level.
slice check                               At least 98% of the scripted registers lie within 1 um of
                                          their slot on the routed tile.
capture timing analysis                   Setup and hold slack with ``test_mode`` = 1,
                                          ``scan_en`` = 0 and ``clk`` at 10 ns is not negative.
spare cell check                          Each level holds its spare islands (at least 500 spares in
                                          the tile, 200 at the top), every spare input is on a tie
                                          cell, every spare output is unloaded and every spare flop
                                          is clocked. The tile's spare and tie cells take at most
                                          70 um2, and every logic cell lies within 25 um (tile) or
                                          40 um (top) of a spare NAND2, NOR2, inverter and flop,
                                          counting every spare. The top's spares are at most 2% of
                                          its placed cells. After an ECO the reach is reported
                                          only. Its faults are planted in a small case by
                                          ``make checks-test``.
floorplan check (in CI)                   The placed design keeps the utilization, keep-outs, pin
                                          sides, macro orientations, scan chains and routing layers
                                          that the Specification gives.
========================================  ==========================================================

Until the design is signed off, each miss stands in ``signoff/pending`` with
its figure. Figures that rest on the typical-only SRAM views are marked as
estimates wherever they are reported.
