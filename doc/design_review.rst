.. ===========================================================================
.. design_review.rst : findings of the design reviews and their cover
.. ===========================================================================

##################################
ESKER-TRF Design Review
##################################

====================
1  Plan review
====================

The implementation plan was reviewed before design work against the
specification's limits. Concrete cases were worked through the plan, and
only faults that could be shown were reported. Each finding below gives
the failing case, its severity, the fix now in the specification, and the
test or run that would fail if the fault came back. The last row is a
finding that was not taken, with the reason.

+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                  | Covered by                   |
+======+==========================================+==========+==========================================+==============================+
| R1   | With dispatch tied to a two-cycle slot   | high     | At three passes per update the           | model/test_model.py          |
|      | owner, a tile can use only loop phases   |          | dispatcher gives each track to the next  | (schedule at 3, 4, 5 and 9), |
|      | 2m and 2m + 1 at its grid point m. At 3  |          | ready tile in rotation. A tile is ready  | workload (rate and latency   |
|      | passes per update a freed slot idles     |          | on its look-ahead promise and the        | figures), dispatch           |
|      | until its phase pair returns, and the    |          | dispatcher's 16-cycle record. At two     |                              |
|      | block takes one track per 3.0 cycles     |          | passes or fewer the tiles take turns by  |                              |
|      | instead of 2.6.                          |          | cycle (section 6). The latency is 11 +   |                              |
|      |                                          |          | 98 x NP at every sizing.                 |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| R2   | A table read-back is accepted, a core    | high     | The control clock runs through a core    | core_reset, ctrl_reset,      |
|      | reset clears the pending request and     |          | reset, and the divider is held by the    | both_resets, reset_transfer, |
|      | stops the control clock, and RVALID      |          | control reset alone. The control domain  | four-state reset simulation  |
|      | never rises. With both resets from a     |          | leaves reset two control clock edges     |                              |
|      | random start, BVALID stays high for a    |          | after the divider restarts, with its     |                              |
|      | write that never happened.               |          | ready and valid outputs low during its   |                              |
|      |                                          |          | reset. Core-side accesses during a core  |                              |
|      |                                          |          | reset end with SLVERR. Both resets last  |                              |
|      |                                          |          | at least 16 clk cycles.                  |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| R3   | HP and 1/S travel with the track but are | high     | HP, the reciprocals and MS are held in a | workload and gaps (bit-exact |
|      | gated on passes that do not load them,   |          | 14-entry register file indexed by loop   | against the model),          |
|      | so track A's second pass uses track C's  |          | slot and written on first passes. Stage  | gate-level runs from random  |
|      | gains. A gated valid bit copies the      |          | data is gated only on the incoming       | starts, mutants              |
|      | track ahead into an empty slot, which    |          | valid. Valid bits and counters are never |                              |
|      | emits a second result, and a synchronous |          | gated and have a synchronous reset.      |                              |
|      | reset misses a valid bit whose gate      |          |                                          |                              |
|      | stays closed.                            |          |                                          |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| R4   | The nine INIT_COV writes span at least   | medium   | Configuration and tables change only     | config, registers            |
|      | 18 core cycles, so about nine tracks     |          | while the block is paused and empty.     |                              |
|      | start from a mix of old and new terms.   |          | Writes at other times complete with      |                              |
|      | Which tracks see a write depends on      |          | SLVERR and change nothing. The core      |                              |
|      | hidden loop waits, so the testbench      |          | refits from its own copy, loaded only    |                              |
|      | cannot predict it.                       |          | while empty.                             |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| R5   | About 7,200 stage flops (2,630 um2 as    | high     | The tile is sized at 58% from its first  | first synthesis record in    |
|      | SDFHx1) and about 40 multipliers (2,500  |          | synthesis mapped to scan flops, and the  | runs/, utilization script    |
|      | to 3,300 um2) against 5,786 um2 of cells |          | top outline follows at RTL freeze. The   |                              |
|      | in a 105 x 95 um tile at 58%. A          |          | estimate is derived in the               |                              |
|      | footprint sized before the scan swap     |          | specification.                           |                              |
|      | loses another 530 um2.                   |          |                                          |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| R6   | With SDFHx1 at the slow corner, 27 ps    | high     | The stage allocation uses 620 ps.        | placed timing of the tile at |
|      | uncertainty, up to 80 ps skew and 5%     |          | Rounding and saturation may follow a     | the slow corner (run record  |
|      | OCV, a stage has about 620 ps of logic,  |          | multiply in the next stage, and SLVT     | in runs/), sign-off timing   |
|      | not 720 ps. An 18 x 18 bit multiply with |          | goes first to the reciprocal fan-out and | in func                      |
|      | rounding and saturation takes 600 to 650 |          | the multiply paths.                      |                              |
|      | ps.                                      |          |                                          |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| R7   | The divider clocked at about 450 ps on   | high     | The divider takes an early tap of the    | insertion and skew script,   |
|      | the balanced trunk puts the control      |          | trunk, and the divided tree is balanced  | sign-off timing in func      |
|      | registers near 600 ps, about 150 ps of   |          | to the core clock's mean. ctrl_clk_o is  |                              |
|      | skew on every path between the domains   |          | driven at the AXI4-Lite registers'       |                              |
|      | against the 100 ps limit.                |          | insertion, and the AXI4-Lite delays      |                              |
|      |                                          |          | refer to it.                             |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| R8   | Results released at the collector 208    | medium   | The latency is stated at m_axis, 207     | workload (latency figure,    |
|      | cycles after the last beat reach m_axis  |          | cycles. Each tile pads its loop wait so  | every beat checked at T +    |
|      | at 210.                                  |          | that its result leaves at a fixed cycle, | 207), gaps                   |
|      |                                          |          | and the collector only merges.           |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| R9   | Both macros have their signal pins on    | medium   | The spine is 60 um tall. The macros      | global-route overflow of the |
|      | one side edge on M4 and stand 42 um tall |          | stand R0 or MY with their pin edge       | top in the first full pass   |
|      | in a 50 um spine. Results, broadcast and |          | facing a gap under their tile's memory   | (run record in runs/),       |
|      | configuration need about 1,090 of the    |          | pin segment. The tiles share one result  | floorplan check script       |
|      | 1,169 tracks past the third column's     |          | bus, and the broadcast beat is packed to |                              |
|      | banks.                                   |          | 180 bits.                                |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| R10  | One slice column for the whole 515-bit   | medium   | One column per 18-bit state word, with   | slice check on the routed    |
|      | state word is 139 um tall in a tile      |          | its 14 stages stacked in data-flow order | tile                         |
|      | about 95 um tall.                        |          | (about 68 um) and the ring folded.       |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| N1   | Stream port budgets counted from the     | none     | Not taken. Port budgets count from the   | sign-off timing (sdc, slack, |
|      | clock pin's edge would miss by 154 ps    |          | mean clock arrival at the registers, so  | clocks) in func              |
|      | (s_axis_tready) and 64 ps (m_axis) with  |          | a common insertion cancels, and the port |                              |
|      | every register at 450 ps insertion.      |          | registers sit at that mean.              |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+


=====================
2  Second review
=====================

The changes made when the ports and cycle timing were fixed were reviewed in
the same way. The five cases of that review are given below.

+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                  | Covered by                   |
+======+==========================================+==========+==========================================+==============================+
| S1   | A dispatcher that reads the tile's ring  | high     | trk_ready is the tile's look-ahead       | dispatch, gaps, the tile's   |
|      | as it stands sends a track to a tile     |          | promise for a track arriving 5 cycles    | slot entry assertion,        |
|      | whose arrival phase and the next are     |          | later, computed from its own ring. The   | model/test_model.py          |
|      | taken by the time beat 1 reaches it, and |          | dispatcher adds its own 16-cycle record  | (schedule)                   |
|      | two tracks meet in one loop slot.        |          | of each tile.                            |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| S2   | A control reset in mid-traffic returns   | high     | The core refits from its own             | ctrl_reset, config           |
|      | the configuration to its reset values    |          | configuration copy, loaded only while it |                              |
|      | under tracks in flight, and tracks       |          | is empty. Acceptance stops from the      |                              |
|      | accepted right after it are refit with a |          | control reset's assertion until software |                              |
|      | configuration that software has not      |          | clears PAUSE, which resets to 1.         |                              |
|      | written.                                 |          |                                          |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| S3   | A tile chosen when beat 0 is accepted    | high     | The tile is chosen when the last beat is | gaps, dispatch               |
|      | waits for beat 1 across an input gap,    |          | accepted. Beat 0 waits in the parser.    |                              |
|      | its promise expires, and the two beats   |          |                                          |                              |
|      | no longer reach the tile in consecutive  |          |                                          |                              |
|      | cycles.                                  |          |                                          |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| S4   | A divider bypass selected by scan_en     | medium   | The bypass is selected by test_mode      | capture timing analysis,     |
|      | switches the control clock back to the   |          | alone. Capture (test_mode = 1, scan_en = | scan shift simulation        |
|      | divider at capture, so the control       |          | 0, 10 ns) is timed by its own analysis.  |                              |
|      | registers capture on a clock that no     |          |                                          |                              |
|      | analysis timed.                          |          |                                          |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| S5   | A write that clears PAUSE and a          | medium   | Acceptance stays stopped after PAUSE is  | pause_table                  |
|      | TABLE_DATA read are accepted in the same |          | cleared until every accepted table       |                              |
|      | cycle. The read is judged paused and     |          | access has completed                     |                              |
|      | proceeds, while tracks accepted at once  |          | (STATUS.TABLE_BUSY).                     |                              |
|      | need the table port that the read still  |          |                                          |                              |
|      | holds.                                   |          |                                          |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+

=================================
3  Spare-cell and ECO review
=================================

The plan for the spare cells and the metal-only ECO stage was reviewed in
the same way. Its five cases are given below.

+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                  | Covered by                   |
+======+==========================================+==========+==========================================+==============================+
| E1   | A planted RTL change kept as change      | high     | The ECO follows the specification's      | runs M1 and M2               |
|      | lists alone leaves an ECO configuration  |          | rules: a patch in eco/NAME applied to a  | (runs/eco_stage.rst)         |
|      | that no clean checkout can build, and    |          | copy, its own configurations with        |                              |
|      | the locked testbench fails on the        |          | [frozen], built and judged by make. The  |                              |
|      | changed function, so the proof reaches   |          | planted change is printed in its record  |                              |
|      | no verdict.                              |          | and never committed, and its runs leave  |                              |
|      |                                          |          | the bench out.                           |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| E2   | A start not tied to the release, an ECO  | high     | The start is the frozen final DEF,       | run M1: frozen with 0 cells  |
|      | written over its start, or an except     |          | checked against the sums in              | added, removed, resized or   |
|      | entry lets frozen pass while spares move |          | eco/NAME/start.sha256. The ECO writes    | moved, 13 nets rerouted      |
|      | or base layers change.                   |          | its own folder, and its configuration    |                              |
|      |                                          |          | has no except entry. The cell figures    |                              |
|      |                                          |          | must be 0.                               |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| E3   | Fill is filler and decap cells, which    | medium   | Fill, decap and tap cells stay.          | run M1 and its clock checks  |
|      | base_layers holds, so redoing the fill   |          | nets_rerouted is taken as measured, and  |                              |
|      | breaks frozen, and the router also moves |          | insertion, skew and clock-path slew are  |                              |
|      | neighbouring wires.                      |          | measured again.                          |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| E4   | A tile ECO judged at the tile alone      | high     | A tile ECO writes its views and the      | run M2, flat timing on M1    |
|      | hides a miss at the top or in flat       |          | top's GDS and is judged at both levels,  | and M2                       |
|      | timing, where hold inside a tile reads 4 |          | then by flat timing.                     |                              |
|      | to 6 ps worse.                           |          |                                          |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| E5   | The sign-off's size check holds only the | high     | The spares are budgeted by area, about   | utilization and spare cell   |
|      | synthesized netlist, so a ceiling on the |          | 70 um2 of spare and tie cells in the     | checks of make checks; run   |
|      | count of placed cells binds nothing,     |          | tile, and the set is sized down if the   | T20: 64.3 um2, 57.9%         |
|      | while the tile's core has only about 130 |          | routed tile passes 58%.                  |                              |
|      | um2 left below 58% utilization.          |          |                                          |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+

=================================
4  Release 1.2 completion review
=================================

The plan that completes release 1.2 (the top's reach islands, the
ECO stage's spare choice and timing stop, the candidate, the proof on its
layouts and the release run) was reviewed in the same way. Its five cases
are given below.

+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                  | Covered by                   |
+======+==========================================+==========+==========================================+==============================+
| F1   | A new register is given the nearest      | high     | Each new register is traced through      | register-block change on     |
|      | spare flop by its master alone, so a     |          | buffers and clock gates to its clock     | ctrl_clk in the stage (runs  |
|      | register-block change on ctrl_clk is     |          | root, clk or ctrl_clk at the divider's   | M6, M10) and its stop at a   |
|      | refused at the divider's select cell, or |          | output, and takes only a free spare flop | 40 um reach; the proof's     |
|      | a clk register near the register block's |          | on that root. The derivation stops with  | sign-off is still to run     |
|      | islands takes a ctrl_clk flop and fails  |          | the reason when none is in reach.        |                              |
|      | equivalence.                             |          |                                          |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| F2   | A top island holds one NAND2, NOR2 and   | high     | The 40 um limit is held on the released  | spare cell check on P28 and  |
|      | flop, so a 40 um limit held after an     |          | layout, counting every spare. After an   | P30 (36.1 um) and its        |
|      | ECO, or a 40 um derivation reach, fails  |          | ECO the check reports the reach only,    | planted case after a change; |
|      | the first top change that takes an       |          | and the derivation's top reach stays at  | top changes M9 and M10       |
|      | island's only NOR2.                      |          | 75 um, with the stage's timing stop      |                              |
|      |                                          |          | guarding long wires.                     |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| F3   | The ECO step writes its DEF, netlist and | high     | The step times the routed change at SS   | a hand-written change list   |
|      | database before it times them, so a      |          | and FF in func and shift before it       | stopped twice in a row (run  |
|      | second make eco-NAME finds them up to    |          | writes any final file, and stops with    | M7)                          |
|      | date and builds views and sign-off on a  |          | the failing path.                        |                              |
|      | layout that missed timing.               |          |                                          |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| F4   | 230 spares in 17,892 placed cells leave  | medium   | The cap is 2% of the placed cells, ties  | run P27 at placement (36.1   |
|      | about three islands under a 1.5% cap,    |          | apart. The reach islands were tried at   | um, 1.98%); candidates P28   |
|      | which may not close the head column's 74 |          | placement and the distances read by unit | and P30 (1.85%)              |
|      | um, and a miss shows only after a two-   |          | before the candidate started.            |                              |
|      | hour candidate.                          |          |                                          |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| F5   | A candidate run in the working checkout  | high     | Each candidate runs in a fresh clone of  | candidates in fresh clones   |
|      | while the ECO stage is edited reads      |          | its commit, and the stage's fix landed,  | (runs T22 to T24); the       |
|      | whichever script is on disk, so the      |          | with its stops seen, before the first    | release run's SHA-256        |
|      | proof on the release commit can run the  |          | candidate started.                       | comparison is still to be    |
|      | old distance-only choice.                |          |                                          | made                         |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+

=============================================
5  Divided clock tree and release 1.2 review
=============================================

The plan for the divided clock tree and the release of 1.2 (a divided tree
that lands ahead of its target at any placement, the release candidate, the
proof on its layouts and the release run) was read once against the
requirements, the plan, the Specification's clock section, the top's clock
tree and clock repair scripts and settings, and the records of the release
1.2 candidates, of the spare-cell runs and of release 1.1. No flow was run
for the review. Its five cases are given below.

+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                  | Covered by                   |
+======+==========================================+==========+==========================================+==============================+
| G1   | Padding judged at the slow corner alone: | high     | The divider takes the trunk run nearest  | runs P39 and P40 (make       |
|      | a tree that lands 40 ps early gets one   |          | it, so the tree needs one or two delay   | top-divided-report); the     |
|      | to three BUFx4 at its root, which gain   |          | buffers at either depth. Each trial      | candidate's flat hold from   |
|      | more from SS to FF than the core tree's  |          | records the control registers' arrival   | ctrl_clk to clk at FF in     |
|      | wires, so the control registers move     |          | at SS and FF, their lead over the core   | func and shift               |
|      | ahead of the core bridge at FF, where    |          | bridge at FF and the bypass in shift,    |                              |
|      | the top's hold is +6.1 ps and the flat   |          | from one-corner sessions; the lead       |                              |
|      | hold +3.2 ps; the bypass in shift moves  |          | follows the offset from the target as    |                              |
|      | with it.                                 |          | before, and the target stays at T + 30.  |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| G2   | A tolerance finer than the padding step: | high     | The tolerance is half the padding step,  | runs P39 and P40: the tree   |
|      | the padding stops within half a BUFx4    |          | 14 ps, stated in the Specification,      | ends within 14 ps after      |
|      | delay (28 ps) of the target, so a result |          | section 8.1; no finer trim cell was      | padding                      |
|      | within 5 ps of it comes by chance.       |          | added.                                   |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| G3   | An insertion bar set by a spare flop's   | high     | The release 1.1 bar judges the logic     | clock insertion check with   |
|      | clock stub: the far ctrl_clk spare flop  |          | registers: the clock insertion check     | its unit tests; the          |
|      | arrives last over a 62.1 um stub, so a   |          | lists the spare flops apart and gives    | candidate's clock figures    |
|      | tree padded exactly to its target still  |          | insertion and skew for the logic         |                              |
|      | reads about release 1.1's 578.3 ps.      |          | registers alone; the spare flops'        |                              |
|      |                                          |          | arrivals are reported against 714 ps and |                              |
|      |                                          |          | 100 ps.                                  |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| G4   | A stop at the design margin, with a      | high     | The clock repair stops only where        | the stop seen to fire on     |
|      | fallback that removes it: a stop at the  |          | padding can no longer reach the target   | P28's own clock tree (36.2   |
|      | target less the margin stops a tree that |          | (later than the target plus 14 ps),      | ps late); the margins        |
|      | padding can still reach, and a fallback  |          | prints each root's early margin on every | printed in runs P39, P40 and |
|      | that turns the stop into a figure leaves |          | run, and has no fallback.                | the candidate                |
|      | a late tree unguarded.                   |          |                                          |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| G5   | A plan longer than one working window,   | medium   | The fix, the candidate and the documents | the candidate; the release   |
|      | and causes asked for without their runs: |          | come first; the release run, with the    | run of ba77581 (T26, P44),   |
|      | the fix, a two-hour candidate and three  |          | proof beside it on a copy of the         | whose final DEFs and top     |
|      | ECOs with sign-off exceed six hours;     |          | candidate's build, comes after them.     | netlist equal the            |
|      | P26's build is gone; a measured cause of |          | P31's placement stands for P26's (it     | candidate's by SHA-256       |
|      | each figure worse than release 1.1's     |          | equals P28's bit for bit). A cause is    |                              |
|      | needs builds without spares.             |          | given where a run shows it, otherwise it |                              |
|      |                                          |          | is said to be unmeasured, with the run   |                              |
|      |                                          |          | that would measure it.                   |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+

=================================
6  Dispatch review
=================================

The plan for dispatch by cycle (Specification, sections 2.3 and 2.4) was
read against the requirements and the plan alone, without the RTL, and its
claims were worked through in a cycle model of the beats, the frame, the
eight rings and the stub bank written for the review. It found no case in
which a tile is not ready at one of its cycles at N = 5 to 9, and the
figures of section 2.4 and the stub bank argument of section 4.1 recompute.
The fault that led to the change comes first, and the review's six cases
follow.

+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| ID   | Failing case                             | Severity | Fix, or reason for none                  | Covered by                   |
+======+==========================================+==========+==========================================+==============================+
| H1   | The rotation at full rate after one idle | high     | At two passes or fewer the tiles take    | dispatch (620 tracks after   |
|      | gap: 19 tracks back to back, 7 idle      |          | their turns by cycle, so each tile's     | the gap, no drop in the last |
|      | cycles, then back to back. A stall moves |          | arrivals stay on a fixed grid of phase   | 300); model: check_openings  |
|      | the input grid by one cycle while the    |          | pairs whatever the gaps, and each tile   | (1,282 openings) and its     |
|      | tracks in the loops stay on the old one, |          | is ready at every one of its cycles.     | test with the rotation,      |
|      | so a tile later finds both candidate     |          | Specification, sections 2.3 and 2.4.     | which fails                  |
|      | phases held, stalls again, and keeps the |          |                                          |                              |
|      | offset: s_axis_tready drops for one      |          |                                          |                              |
|      | track in 5 or 6 for as long as the burst |          |                                          |                              |
|      | lasts (2.22 cycles per track).           |          |                                          |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| H2   | A source below full rate waits again and | medium   | Stated and bounded, not removed: every   | model: check_sources (148    |
|      | again: at one track every 3 cycles,      |          | beat is taken at most one cycle after it | sources on their own clock,  |
|      | every other track is offered in the      |          | is offered, so a source that holds one   | no beat waits more than one  |
|      | wrong phase and waits one cycle, where   |          | beat keeps its own rate, where the       | cycle)                       |
|      | the rotation had no wait in the model.   |          | rotation could fall below 2.0 cycles per |                              |
|      |                                          |          | track and queue without bound.           |                              |
|      |                                          |          | Specification, section 2.4.              |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| H3   | A gap of one cycle between the two beats | medium   | The latency counts from the last beat,   | workload and dispatch        |
|      | costs two: the last beat waits for an    |          | as before, since gaps between beats are  | (latency of every track);    |
|      | even cycle, and the result leaves 210    |          | the source's and unbounded in any        | model: check_sources         |
|      | cycles after the first beat is accepted. |          | scheme. A result leaves at most 208      |                              |
|      |                                          |          | cycles after its last beat is offered,   |                              |
|      |                                          |          | within the 209-cycle limit.              |                              |
|      |                                          |          | Specification, sections 2.2 and 2.4.     |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| H4   | The requirements name a round-robin      | medium   | The tiles take their turns by cycle, a   | dispatch (gaps of every      |
|      | dispatcher, and a source at one track    |          | round robin over the even cycles of the  | length)                      |
|      | every 16 cycles in phase with the frame  |          | frame. At full rate the order equals a   |                              |
|      | sends every track to tile 0.             |          | rotation by track, and a slower source   |                              |
|      |                                          |          | leaves turns unused, which costs         |                              |
|      |                                          |          | nothing. Specification, section 2.3.     |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| H5   | The first cycles after a core reset: the | low      | No last beat is accepted in cycles 0 to  | core_reset, both_resets      |
|      | tile of cycle 2 is not yet ready, so a   |          | 3 after a core reset, stated in the      | (access in the first cycles  |
|      | stream that starts at once waits until   |          | Specification (section 2.4) and the      | after the reset)             |
|      | cycle 4, which the documents did not     |          | Interface specification (section 2).     |                              |
|      | say.                                     |          |                                          |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| H6   | Section 2.3 left out the even-cycle rule | low      | Stated.                                  | none needed                  |
|      | for the second beat.                     |          |                                          |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+
| H7   | Section 4.1 says that tracks enter at    | low      | Corrected to arrive 16 and enter 15      | the tile's stub write        |
|      | least 16 cycles apart, and a track that  |          | apart. Any spacing over 13 keeps at most | assertions in every run      |
|      | waits one cycle enters 15 before the     |          | five reads in 14 cycles, so the argument |                              |
|      | next.                                    |          | holds.                                   |                              |
+------+------------------------------------------+----------+------------------------------------------+------------------------------+

Test and run names are those of the Verification plan. Testbench runs are
named by their ``+test`` argument.
