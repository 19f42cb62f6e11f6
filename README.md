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
and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The block is **not signed off**. RTL, model, testbench and the flow through
global placement are in place at both levels. Each figure below names its run;
[runs/index.rst](runs/index.rst) records the runs and the commit of the flow
that made them. "bench" rows come from the sign-off command's testbench,
coverage and mutant checks at commit 6b6dc25.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1.125 GHz, setup and hold at SS and FF | +20.8 ps setup, +5.2 ps hold (partial sign-off) | T8 |
| Core clock, top | 1.125 GHz | setup +8.3 ps at SS, hold -0.8 ps in shift at FF (open) | P4 |
| Sustained rate | one track per 2 cycles | 2.0 cycles per track (bench workload) | bench |
| Latency, last beat to output | at most 209 cycles | 207 cycles, every track | bench |
| Covariance loop | at most 14 cycles | 14 cycles (14-stage barrel) | bench |
| Insertion delay | at most 595 ps (714 ps divided) | 531 ps core, 484 ps divided, flat (own script on a filtered arrival list) | P4 |
| Skew | 100 ps across levels, 80 ps in a tile | 68.5 ps across levels, 32.4 ps in a tile (same run) | P4 |
| Tile utilization | at most 58% | 55.6% | T8 |
| Channels between tiles | at most 12 um | 11.988 um | P2 |
| SLVT share | at most 32% per level | tile 16.7%, top 12.4% (placed) | T3, P2 |
| Static IR drop | 3% per rail (1% tile, 2% top) | top VDD 4.64%, VSS 3.28% (open); tile not measured | P4 |
| Slice placement | 98% within 1 um after detailed placement | 100.0% on the routed tile | T8 |
| Cells | about 30,000 a tile, 16,000 top | 58,928 a tile (ceiling 60,000), 25,824 top | T8, P4 |
| Coverage | 90% of lines and branches | passes (sign-off coverage check) | bench |
| Mutants | 26 of 30 and 14 of 20 caught | passes; two survivors that no test within the specification reaches (doc/verification.rst) | bench |

Open items stand in [signoff/pending](signoff/pending) with their figures.

Open:

- Neither level has had a whole sign-off run. The tile passes a partial run of
  the timing and layout groups; the routed top misses hold in shift by
  0.8 ps and its 2% IR-drop share (4.64% on VDD), and its DRC run was not
  finished. LVS of the merged top GDS passes.
- Gate-level simulation, and power, IR drop, DRC and LVS of the tile, have
  not been run on the routed views.
- Flat timing, insertion and skew across the hierarchy, the scan shift of the
  routed netlists, the capture-mode timing and the four-state reset run on the
  routed netlists are written (`flow/checks/`) but not yet run on the routed
  design.
- The tile holds 11,719 registers against the 7,200 planned, so it is 58,928
  cells (138.7 x 126.4 um) and the top 620.9 x 322.9 um, not 500 x 270 um.
- RTL is not frozen.

Closed: the specification and review table, the bit-exact model and its
cases, the RTL of both levels, the testbench (all twelve runs pass, with
coverage and mutants), both flows through global placement in CI with their
floorplan checks, early sign-off and the equivalence proof of the placed
tile, and a routed, filled tile with its GDS and views.

## Tools

The project needs the installed `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, KLayout, OpenROAD and
Python 3 with pytest. The ASAP7 platform is read from `$FLOW_HOME`.

## Test command

    make ci

`make ci` runs the model's tests, the sign-off command on both levels for the
lock, the design description and the testbench (`signoff run --only
lock,design,bench`), the tile flow through global placement with its
floorplan and scan check and its early sign-off, the equivalence proof of the
placed tile netlist against the RTL, the tile abstract, and the top flow
through global placement with its check and early sign-off. `.ci/run`
installs what it needs and calls it.

Other targets: `make tile-place`, `make tile-final`, `make tile-gds`, `make top-place`, `make top-route`, `make top-gds`,
`make top-images` for the layout pictures, `make handoff`, which gathers the hand-off views of both levels with a
manifest in `build/handoff/`, and the project's own checks in `flow/checks/checks.mk`. `build/` holds every output.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `esker_pkg.sv` holds the sizing |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench and the four-state reset bench |
| `model/` | the bit-exact reference model, the slot schedule model and the case writer |
| `tests/cases/` | cases written by `model/write_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | stage scripts of the tile, the top and the checks |
| `tools/` | tool-specific scripts and the make include |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, integration, verification and review |
| `runs/` | the run table and the records of runs that decided something |
