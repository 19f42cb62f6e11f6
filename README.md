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
commit 44186b9.

## Status

**Release 1.1** is built from commit 347d2aa. Both levels are signed off
at the release bars: its release run, from a fresh clone with an empty
build (`make signoff`, `make handoff`, then `signoff run --release` on the
tile and on the top), gave SIGNOFF PASS on the tile (run T17) and on the
top (run P22), with every own check passed
([runs/release_1_1.rst](runs/release_1_1.rst), [doc/release.rst](doc/release.rst)).
Release 1.1 holds the hold stages, which time hold as the sign-off does and
repair only the ends that miss, and the divided clock's root placed at its
divider. Hold buffers fell from 1,567 to 1,065 in the tile and from 6,838
to 1,303 at the top, and the clock-path slew from 95.6 to 83.1 ps
([runs/release_1_1_recovery.rst](runs/release_1_1_recovery.rst)). The
commits after 347d2aa up to acc7adf change only documents, run records and
layout pictures, and the release notes name them.

**Release 1.0** is built from commit 283627a, whose RTL, constraints and
flow are those of commit 5e2bcbc, with the same commands. Both levels were
signed off at the release bars (runs T13 and P17,
[runs/release_1_0.rst](runs/release_1_0.rst)).

**Release 1.2 is in preparation and not released.** The head holds the
flow hooks, spare cell islands at both levels (525 spares in the tile and
330 at the top with their tie cells, every logic cell within 19.6 um of a
spare in the tile and 36.1 um at the top), the metal-only ECO stage with
its load-aware spare choice and timing stop, the release switch
`SIGNOFF_RELEASE=1`, and a divided clock tree that lands ahead of its
target at either depth and is padded to it, with a stop where it cannot be
(specification sections 8.1, 11 and 12,
[runs/spare_cells.rst](runs/spare_cells.rst),
[runs/eco_stage.rst](runs/eco_stage.rst),
[runs/divided_tree.rst](runs/divided_tree.rst)). Release 1.1 is the
reference for every figure of release 1.2. Its release candidate, T25 and
P43 on commit cbeefdd, was built from an empty folder in a fresh clone:
`make signoff SIGNOFF_RECORD=1` gave SIGNOFF PASS on both levels with 13
of 13 own checks, and its record is the release commit ba77581. Against release 1.1 its divided insertion of the logic
registers is 559.3 ps (578.3 ps) and its skew across levels 61.5 ps
(80.7 ps); its flat hold at FF is +3.2 ps (+4.8 ps). Two earlier
candidates passed sign-off but were not released, because their divided
tree landed late ([runs/candidates_1_2.rst](runs/candidates_1_2.rst)).
On the candidate's layouts the ECO stage took the three planted changes
with timing met in its own report, and the tile change's sign-off runs
passed every item that ran; the other two changes' sign-off runs and the
release run are still to be made ([doc/release.rst](doc/release.rst)).

The figures below come from the release run of release 1.1 (T17, P22) and
its `make checks`, on the layouts of commit 347d2aa; [runs/index.rst](runs/index.rst)
records every run. "bench" rows come from the sign-off command's testbench,
coverage and mutant checks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1.125 GHz, setup at SS, hold at FF | setup +22.5 ps, hold +7.1 ps (sign-off) | T17 |
| Core clock, top | 1.125 GHz, setup at SS, hold at FF | setup +33.5 ps, hold +6.1 ps (sign-off, tiles by their views) | P22 |
| Flat timing across the hierarchy | setup and hold met in `func` and `shift`, SS and FF | setup +21.5 ps (func SS), hold +4.8 ps (FF) | P22 |
| Capture timing (scan) | setup and hold met at SS and FF | setup +789.2 ps, hold +4.8 ps | P22 |
| Sustained rate | one track per 2 cycles | 2.0 cycles per track (bench workload) | bench |
| Latency, last beat to output | at most 209 cycles | 207 cycles, every track | bench |
| Covariance loop | at most 14 cycles | 14 cycles (14-stage barrel) | bench |
| Insertion delay | at most 595 ps (714 ps divided) | 573.5 ps core, 578.3 ps divided (flat, SS, `func`) | P22 |
| Skew | 100 ps across levels, 80 ps in a tile | 80.7 ps (`func`), 75.9 ps (`shift`), 32.2 ps in a tile (flat, SS) | P22 |
| Clock-path slew | 100 ps (set in the SDC of each mode) | 83.1 ps at SS, 63.1 ps at FF, every tree pin in both modes | P22 |
| Tile utilization | 58% | 57.2% | T17 |
| Outline | goals 16,850 um2 tile, 194,500 um2 top | 16,841 um2 (136.188 x 123.660 um), 193,956 um2 (610.848 x 317.520 um) | T17, P22 |
| Channels between tiles | at most 12 um | 11.988 um | P22 |
| SLVT share | at most 32% per level | tile 22.4%, top 19.2% | T17, P22 |
| Static IR drop | 3% per rail, shared 1% tile and 2% top | tile VDD 0.76%, VSS 0.50%; top VDD 1.62%, VSS 1.57% (estimates, see below) | T17, P22 |
| Power, workload at TT | none | tile 20.97 mW; block 257.5 mW with the tiles (estimate) | T17, P22 |
| Slice placement | 98% within 1 um after detailed placement | 100.0% on the routed tile | T17 |
| RTL match | every register paired with the RTL | 11,719 of 11,719 tile registers paired, none differs (1,027 of 35,413 compare points by random runs); `rtl` and `equiv` pass at both levels | T17, P22 |
| DRC, LVS | no class of error beyond a stock block's | 0 DRC violations and LVS passes at both levels | T17, P22 |
| Scan shift | every chain | 4 tile chains and 36 top chains shift with 0 mismatches on the routed netlists | T17, P22 |
| Four-state reset | no control output unknown after reset | 0 unknown samples on the RTL and on the routed netlists | P22 |
| Cells | about 30,000 a tile and 16,000 top (estimate) | tile 57,859 placed; top 20,449 placed; flat about 483,000 against about 256,000 (open) | T17, P22 |
| Coverage | 90% of lines and branches | 100% of lines and branches | bench |
| Mutants | 26 of 30 and 14 of 20 caught | top 100% and 90% (control); tile 90% and 90%, with every survivor argued equivalent in doc/verification.rst | bench |

Open items stand in [signoff/pending](signoff/pending) with their figures,
and weaknesses that pass their limits are listed with them:

- The flat block is about 483,000 cells against the estimate of about
  256,000, because the tile holds 11,719 registers where the estimate
  counted 7,200. The specification plans the sizes from the first synthesis
  (52,700 a tile, 9,600 at the top).
- The hold stages time hold at FF alone and leave setup at SS to the final
  report and the sign-off, where it is met at +22.5 ps (T17) and +33.5 ps
  (P22). The routed repair still extracts with the layout
  tool, which reads hold up to 6 ps better than the sign-off, and repairs
  hold there only where it misses ([runs/hold_correlation.rst](runs/hold_correlation.rst)).
- The worst flat hold, +4.8 ps at FF, runs from a tile into its stub bank,
  a path that neither level's own sign-off sees.
- The sign-off's RTL comparison of the tile leaves 1,027 of its 35,413
  compare points, products and sums of the chi-square accumulator among
  them, to 64 random runs of 20,000 cycles, which found no difference; it
  is not a full proof of those points.
- The static drop figures rest on the typical-only SRAM views, and the
  sign-off adds the locked fixed power of each SRAM to the views' own
  internal power, so each SRAM counts at 3.8 to 5.7 mW against the
  specification's 0.6 and 2.5 mW. The bump pads of 16 um on a 40 um grid
  are the top's assumption for the chip's bump plan.

Closed: the specification and review table, the bit-exact model and its
cases, the RTL of both levels (frozen), the testbench (twelve runs, coverage
and mutants with every survivor argued), both flows from RTL to a routed,
filled and merged GDS with their views, the top's ECO stage, the register
names that the RTL match pairs by, the top's clock tree by register groups
with its slew limit, the own checks on the routed design, `make signoff`
from an empty build, `make handoff` with stand-alone constraints, CI, and
release 1.0 with its release notes and integration notes at the release
run's figures, the hold stages that agree with the sign-off within 1 ps on
the 200 worst endpoints of each level, and the divided clock's root at its
divider, and release 1.1 with its release run, release notes, integration
notes and layout pictures at the release run's figures, and the flow
scripts' own tool commands in hooks, the spare cells of both levels with
the top's reach islands, the ECO stage's spare choice by load and its
timing stop, and the release switch. Open: the cell count against the
estimate, and release 1.2 (the divided tree's depth, then a release
candidate, the proof of the ECO stage on its layouts and the release run).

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
capture timing, utilization, channels, SLVT share, the slice check, scan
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
