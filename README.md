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
and the integration notes in [doc/integration.rst](doc/integration.rst). The RTL
is frozen at commit 44186b9.

## Status

The block is **not signed off**. The whole sign-off run of the tile reads
SIGNOFF OPEN, open on its RTL match alone, and that of the top reads
SIGNOFF OPEN, open only on its levels check, which follows the tile. The figures below come from the tile's run T9 and the top's run
P9, built by the flow of commit 251bbce and judged by `signoff run`
whole at each level and by `make checks`; [runs/index.rst](runs/index.rst)
records every run. "bench" rows come from the sign-off command's testbench,
coverage and mutant checks of the same runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1.125 GHz, setup at SS, hold at FF | setup +19.6 ps, hold +5.4 ps (sign-off) | T9 |
| Core clock, top | 1.125 GHz, setup at SS, hold at FF | setup +12.7 ps, hold +7.7 ps (sign-off, tiles by their views) | P9 |
| Flat timing across the hierarchy | setup and hold met in `func` and `shift`, SS and FF | hold +5.4 ps; setup -10.2 ps at func SS on `s_axis_tvalid` (open) | P9 |
| Capture timing (scan) | setup and hold met at SS and FF | setup +770.4 ps, hold +5.4 ps | P9 |
| Sustained rate | one track per 2 cycles | 2.0 cycles per track (bench workload) | bench |
| Latency, last beat to output | at most 209 cycles | 207 cycles, every track | bench |
| Covariance loop | at most 14 cycles | 14 cycles (14-stage barrel) | bench |
| Insertion delay | at most 595 ps (714 ps divided) | 535.3 ps core, 493.6 ps divided (flat, SS, `func`; 484.8 ps divided in `shift`) | P9 |
| Skew | 100 ps across levels, 80 ps in a tile | 97.9 ps and 33.7 ps (flat, SS, `func` and `shift`) | P9 |
| Tile utilization | 58% | 57.8% | T9 |
| Outline | goals 16,850 um2 tile, 194,500 um2 top | 16,841 um2 (136.188 x 123.660 um), 193,956 um2 (610.848 x 317.520 um) | T9, P9 |
| Channels between tiles | at most 12 um | 11.988 um | P9 |
| SLVT share | at most 32% per level | tile 22.5%, top 12.9% | T9, P9 |
| Static IR drop | 3% per rail, shared 1% tile and 2% top | tile VDD 0.90%, VSS 0.46%; top VDD 1.62%, VSS 1.57% (estimates, see below) | T9, P9 |
| Power, workload at TT | none | tile 21.2 mW; block 258.3 mW with the tiles (estimate) | T9, P9 |
| Slice placement | 98% within 1 um after detailed placement | 100.0% (largest distance 1.35 um) on the routed tile | T9 |
| DRC, LVS | no class of error beyond a stock block's | 0 DRC violations, LVS passes at both levels | T9, P9 |
| Scan shift | every chain | 4 tile chains and 36 top chains shift with 0 mismatches on the routed netlists | T9, P9 |
| Four-state reset | no control output unknown after reset | 0 unknown samples on the RTL and on the routed netlists | P9 |
| Cells | about 30,000 a tile and 16,000 top | tile 52,653 synthesized (52,568 logic cells against the sign-off's bound of 1.5 x the locked 60,000) and 58,859 routed (ceiling 60,000); top 9,571 synthesized and 23,775 routed (ceiling 32,000); flat about 495,000 against about 256,000 (open) | T9, P9 |
| Coverage | 90% of lines and branches | 100% of lines and branches | bench |
| Mutants | 26 of 30 and 14 of 20 caught | top 100% and 90% (control); tile 90% and 90%, with every survivor argued equivalent in doc/verification.rst | bench |

Open items stand in [signoff/pending](signoff/pending) with their figures:

- The tile's whole run is open on its RTL match alone: the check pairs a
  register by an output net one level up, where synthesis keeps the
  register's own name, and leaves 8,199 registers unpaired. All outputs are
  proved equal to the RTL and the equivalence check passes. The top's
  levels check stays open with it, so neither level is signed off.
- Flat timing misses setup by 10.2 ps at func SS on `s_axis_tvalid` into the
  parser, because the input budget counts from the mean arrival of all
  registers, which the tiles set, while the top's input registers are
  clocked about 80 ps earlier. The top's own sign-off meets it (+12.7 ps).
- The flat block is about 495,000 cells against the estimate of about
  256,000, because the tile holds 11,719 registers where the estimate
  counted 7,200. The specification now plans the sizes from the first
  synthesis (52,700 a tile, 9,600 at the top).
- The static drop figures rest on the typical-only SRAM views, and the
  sign-off adds the locked fixed power of each SRAM to the views' own
  internal power, so each SRAM counts at 3.8 to 5.7 mW against the
  specification's 0.6 and 2.5 mW. The bump pads of 16 um on a 40 um grid
  are the top's assumption for the chip's bump plan.
- The clock tree's worst slew is 209.9 ps at SS, at an SRAM clock buffer's
  input. The constraints set no clock-path slew limit, so it is not judged.
- `make signoff` ran on this checkout with the stages whose inputs were
  unchanged taken from the build cache; a run from an empty `build/` has
  not been made. Release 1.0 is not made, because closure has not ended.

Closed: the specification and review table, the bit-exact model and its
cases, the RTL of both levels (frozen), the testbench (twelve runs, coverage
and mutants with every survivor argued), both flows from RTL to a routed,
filled and merged GDS with their views, the top's ECO stage, the own checks
on the routed design, `make signoff` and `make handoff`, and CI.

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
only when the content of its inputs changed. `make handoff` gathers GDS, LEF,
Liberty per corner, netlists, SPEF per corner and the SDC of each mode of both
levels, with a manifest, in `build/handoff/`, and has the timer write the SDC
of each mode and corner with plain port delays, which must give every port the
slack of the project's own SDC within 1 ps. Other targets: `make tile-final`,
`make top-gds`, `make top-views`, `make top-images`. `build/` holds every output.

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
| `flow/` | stage scripts of the tile, the top and the checks |
| `tools/` | tool-specific scripts and the make include |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, integration, verification and review |
| `runs/` | the run table, the records of runs that decided something, and `signoff.csv` |
