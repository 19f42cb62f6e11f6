# ESKER-TRF

ESKER-TRF is a scouting track refitter with a beamline constraint, hardened on
ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). It takes Level-1 tracks on a 256-bit
AXI4-Stream, refits each with up to six stub updates and a d0 constraint to the
beamspot in one of eight refit tiles, and sends the refit tracks in input order
on a 128-bit stream at a fixed latency of 207 cycles. Configuration, material
tables and counters sit behind AXI4-Lite on the divided control clock. The
block has two hardened levels: the tile `refit_tile` (eight copies) and the
top `esker_trf` with sixteen SRAM macros.

![Routed top level with tiles, SRAMs, clock trunk and pins](doc/images/esker_trf_small.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports,
formats, arithmetic and registers are in [doc/interface.rst](doc/interface.rst),
the integration notes in [doc/integration.rst](doc/integration.rst) and the
release notes in [doc/release.rst](doc/release.rst). The RTL is frozen at
commit a164b37.

## Status

**Release 1.2** is built from commit dfe1a0d and signed off at the
release bars: its release run, from a fresh clone with an empty build
(`make signoff SIGNOFF_RELEASE=1`, then `make handoff`), gave SIGNOFF PASS
on the tile (run T28) and on the top (run P47) with 14 of 14 own checks
([runs/release_1_2.rst](runs/release_1_2.rst),
[doc/release.rst](doc/release.rst)). Its design changes the dispatcher:
at the planned sizing the tiles take their turns by cycle, so a stream at
full rate never stalls after a gap, where the rotation of releases 1.0 and
1.1 fell into a lasting stall pattern (specification sections 2.3 and
2.4, [runs/dispatch_by_cycle.rst](runs/dispatch_by_cycle.rst)). The RTL is
frozen at commit a164b37. The scan enable is timed from its port at SS and
FF by an own check, and the top's ECO stage repairs the `test_mode`
repeaters on their routed wires. Release 1.2 also holds the spare cell
islands of both levels, the metal-only ECO stage, the release switch
`SIGNOFF_RELEASE=1` and a divided clock tree that lands ahead of its target
and is padded to it. The commits after dfe1a0d change only documents, run
records and layout pictures. An earlier candidate of release 1.2 with the
rotation (T25, P43, commit ba77581) is not released: its RTL fails the
testbench's `dispatch` run.

**Release 1.1** is built from commit 347d2aa and **release 1.0** from
commit 283627a, with the same commands; both were signed off at the
release bars ([runs/release_1_1.rst](runs/release_1_1.rst),
[runs/release_1_0.rst](runs/release_1_0.rst)). Both have the rotation's
stall after a gap.

The figures below come from the release run of release 1.2 (T28, P47) and
its `make checks`, on the layouts of commit dfe1a0d; the candidate's runs
(T27, P46) read the same figures, on the same layouts.
[runs/index.rst](runs/index.rst) records every run. "bench" rows come from
the sign-off command's testbench, coverage and mutant checks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1.125 GHz, setup at SS, hold at FF | setup +20.4 ps, hold +7.1 ps (sign-off) | T28 |
| Core clock, top | 1.125 GHz, setup at SS, hold at FF | setup +65.1 ps, hold +5.9 ps (sign-off, tiles by their views) | P47 |
| Flat timing across the hierarchy | setup and hold met in `func` and `shift`, SS and FF | setup +20.9 ps (func SS), hold +3.1 ps (FF) | P47 |
| Capture timing (scan) | setup and hold met at SS and FF | setup +832.5 ps, hold +3.1 ps | P47 |
| Scan enable | setup and hold at SS and FF | setup +4072.6 ps, hold +39.4 ps (FF), 97,437 endpoints, 10 ns test clock | P47 |
| Sustained rate | one track per 2 cycles | 2.0 cycles per track (bench workload); no stall in the last 300 tracks of a full-rate burst after an idle gap (bench dispatch); no beat waits more than one cycle (schedule model) | bench |
| Latency, last beat to output | at most 209 cycles | 207 cycles, every track | bench |
| Covariance loop | at most 14 cycles | 14 cycles (14-stage barrel) | bench |
| Insertion delay | at most 595 ps (714 ps divided) | 557.3 ps core, 576.6 ps divided logic registers, 579.5 ps with the spare flops (flat, SS, `func`) | P47 |
| Skew | 100 ps across levels, 80 ps in a tile | 78.8 ps (`func`), 70.8 ps (`shift`), logic registers; 31.5 ps in a tile (flat, SS) | P47 |
| Clock-path slew | 100 ps (set in the SDC of each mode) | 85.8 ps at SS, 67.5 ps at FF, every tree pin in both modes | P47 |
| Tile utilization | 58% | 57.9% | T28 |
| Outline | goals 16,850 um2 tile, 194,500 um2 top | 16,841 um2 (136.188 x 123.660 um), 193,956 um2 (610.848 x 317.520 um) | T28, P47 |
| Channels between tiles | at most 12 um | 11.988 um | P47 |
| SLVT share | at most 32% per level | tile 24.9%, top 18.8% | T28, P47 |
| Static IR drop | 3% per rail, shared 1% tile and 2% top | tile VDD 0.78%, VSS 0.49%; top VDD 1.62%, VSS 1.57% (estimates, see below) | T28, P47 |
| Power, workload at TT | none | tile 21.10 mW; block 258.5 mW with the tiles (estimate) | T28, P47 |
| Slice placement | 98% within 1 um after detailed placement | 100.0% on the routed tile | T28 |
| RTL match | every register paired with the RTL | 11,719 of 11,719 tile registers paired, none differs (1,028 of 35,413 compare points by random runs); `rtl` and `equiv` pass at both levels | T28, P47 |
| DRC, LVS | no class of error beyond a stock block's | 0 DRC violations and LVS passes at both levels | T28, P47 |
| Scan shift | every chain | 4 tile chains and 36 top chains shift with 0 mismatches on the routed netlists | P47 |
| Four-state reset | no control output unknown after reset | 0 unknown samples on the RTL and on the routed netlists | P47 |
| Spare cells | own bars | 525 in the tile within 19.6 um of every logic cell, 330 at the top, 1.84% of its cells | T28, P47 |
| Cells | about 30,000 a tile and 16,000 top (estimate) | tile 59,395 placed; top 17,942 placed; flat about 493,000 against about 256,000 (open) | T28, P47 |
| Coverage | 90% of lines and branches | 100% of lines and branches | bench |
| Mutants | 26 of 30 and 14 of 20 caught | top 100% and 90% (control); tile 90% and 85%, with every survivor argued equivalent in doc/verification.rst | bench |

Open items stand in [signoff/pending](signoff/pending) with their figures,
and weaknesses that pass their limits are listed with them:

- The flat block is about 493,000 cells against the estimate of about
  256,000, because the tile holds 11,719 registers where the estimate
  counted 7,200. The specification plans the sizes from the first synthesis
  (52,700 a tile, 9,600 at the top).
- A beat offered in the other phase of the dispatcher's frame waits one
  cycle, so a source that cannot wait at all loses the rate that it had
  with the rotation; a source that holds one beat keeps its own rate.
- The worst flat hold, +3.1 ps at FF against the project's own +3 ps, runs
  from a tile's `bank_ce` into its stub bank, a path that neither level's
  own sign-off sees.
- The divided tree's logic registers arrive at 576.6 ps and the skew across
  levels is 78.8 ps, where the earlier candidate of release 1.2 read
  559.3 ps and 61.5 ps; the tree builder's depth of that tree still follows
  the placement, and padding brings it within 14 ps of its target.
- The sign-off's RTL comparison of the tile leaves 1,028 of its 35,413
  compare points, products and sums of the chi-square accumulator among
  them, to 64 random runs of 20,000 cycles, which found no difference; it
  is not a full proof of those points.
- The static drop figures rest on the typical-only SRAM views, and the
  sign-off adds the locked fixed power of each SRAM to the views' own
  internal power, so each SRAM counts at 3.8 to 5.7 mW against the
  specification's 0.6 and 2.5 mW. The bump pads of 16 um on a 40 um grid
  are the top's assumption for the chip's bump plan.

Closed: the specification and review table, the bit-exact model and its
cases with the schedule checks of full rate after irregular openings, the
RTL of both levels (frozen at a164b37), the locked testbench (fifteen runs,
coverage and mutants with every survivor argued), both flows from RTL to a
routed, filled and merged GDS with their views, the top's ECO stage with
the routed repair of the `test_mode` repeaters, the register names that the
RTL match pairs by, the top's clock tree by register groups with its slew
limit, the own checks on the routed design with the scan enable's timing,
`make signoff` from an empty build, `make handoff` with stand-alone
constraints, CI, releases 1.0 and 1.1 with their release runs, release
notes, integration notes and layout pictures, the spare cells of both
levels, the metal-only ECO stage and the release switch, and release 1.2
with its release run, release notes and layout pictures. Open: the cell
count against the estimate, and the proof of the metal-only ECO stage on
release 1.2's layouts (the stage was proven on planted changes on the
layouts of release 1.2's earlier candidate, whose tile is the same, and
the tile change passed every item of its sign-off that ran).

## Tools

The project needs the installed `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, KLayout, OpenROAD and
Python 3 with pytest. The ASAP7 platform is read from `$FLOW_HOME`.

## Test command

    make ci

`make ci` runs the model's tests, the sign-off command on both levels for the
lock, the design description and the testbench (`signoff run --only
lock,design,bench`, with coverage and mutants at the top), the tile flow
through global placement with its floorplan and scan check and its early
sign-off, the equivalence proof of the placed tile netlist against the RTL,
the tile abstract, and the top flow through global placement with its check
and early sign-off. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds both levels to GDS and their views, runs `signoff run`
whole on the tile and then on the top, and then `make checks`, the project's
own checks on the routed views (flat timing, clock insertion, skew and slew,
capture timing, the scan enable's timing, utilization, channels, SLVT share, the slice check, scan
shift through every chain and the four-state reset run). It fails unless both
levels read SIGNOFF PASS and every check passes. A stage or run is repeated
only when the content of its inputs changed. `SIGNOFF_RECORD=1` has both runs
renew `runs/signoff.csv`, and `SIGNOFF_RELEASE=1` passes `--release` to both,
so that a release run is `make signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8`
followed by `make handoff`. `make handoff` gathers GDS, LEF,
Liberty per corner, netlists, SPEF per corner and the SDC of each mode of both
levels, with a manifest, in `build/handoff/`, and has the timer write the SDC
of each mode and corner with plain port delays, which must give every port the
slack of the project's own SDC within 1 ps. Other targets: `make tile-final`,
`make top-gds`, `make top-views`, `make top-images`. `build/` holds every output.

A metal-only ECO on the spare cells stands in a folder `eco/NAME` of its own,
with its RTL patch and sign-off configurations, and is built by
`make eco-NAME` and judged by `make eco-NAME-signoff` (specification section
12, integration notes section 14). `make signoff` then runs every ECO after
the two levels. No ECO has been made, so the repository has no `eco/` folder
and `make signoff` runs nothing more.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `esker_pkg.sv` holds the sizing |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench and the four-state reset bench |
| `model/` | the bit-exact reference model, the slot schedule model and the case writer |
| `tests/cases/` | cases written by `model/write_cases.py` |
| `constraints/` | SDC by level and mode |
| `pins/` | the pin order of each level, read by the flow's pin stages |
| `flow/` | stage scripts of the tile, the top, the checks and the metal-only ECO stage |
| `tools/` | tool-specific scripts and the make include |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, integration, verification and review |
| `runs/` | the run table, the records of runs that decided something, and `signoff.csv` |
