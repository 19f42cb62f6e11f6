.. ===========================================================================
.. index.rst : table of implementation runs
.. ===========================================================================

##########################
ESKER-TRF Run Table
##########################

1  Runs
=======

Every run that decided something is listed below, with the stage it reached
and its main figures. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and 27 ps setup uncertainty, in ps. A record of each run follows in
its own file.

======  =======  ==================  =======  ========  ======  ========  =====  ===========  ========  ==================================
Run     Level    Stage reached       WNS      TNS       Hold    Overflow  DRC    Area um2     Cells     Record
======  =======  ==================  =======  ========  ======  ========  =====  ===========  ========  ==================================
T1      tile     synthesis           0        0         n/a     n/a       n/a    8,058.0      54,908    tile_first_synthesis.rst 
T2      tile     synthesis, high     0        0         n/a     n/a       n/a    7,902.5      52,653    tile_first_synthesis.rst 
T3      tile     global placement    -33.5    -2,338.8  5.1     n/a       n/a    8,756.9 (1)  52,653    tile_placement.rst       
T4      tile     clock tree (58%)    +11.7    0         6.2     n/a       n/a    9,380        n/a       tile_routing.rst
T5      tile     routed (52%)        +14.4    0         2.0     0         0      9,402        n/a       tile_routing.rst
T6      tile     routed              +15.1    0         8.0     0         0      9,506        n/a       tile_routing.rst
T7      tile     routed              +12.2    0         6.5     0         0      9,521        60,288    tile_routing.rst
T8      tile     routed, filled      +12.9    0         6.1     0         0      9,428        58,928    tile_routing.rst
P1      top      synthesis           0        0         n/a     n/a       n/a    n/a          9,572     top_placement.rst        
P2      top      global placement    76.1     0         18.3    n/a       n/a    2,275 (2)    16,240    top_placement.rst        
P3      top      routed, filled      -0.5     -0.5      -31.9   0         0      2,721 (2)    23,032    top_routing.rst
P4      top      routed, filled      +8.3     0         -0.8    0         n/a    n/a          25,824    top_routing.rst
P4G     top      grid on P4, P7      n/a      n/a       n/a     n/a       n/a    n/a          n/a       top_power_grid.rst
T9      tile     routed, whole s/o   +19.6    0         5.4     0         0      9,355.5      58,859    tile_outline.rst
T10     tile     routed, rtl, equiv  +16.3    0         6.1     0         0      9,359        58,361    tile_register_names.rst
P5      top      routed, filled      0.0      0         4.6     0         n/a    n/a          22,109    top_buffers.rst
P6      top      routed, filled      +2.6     0         5.3     0         n/a    n/a          n/a       top_buffers.rst
P7      top      routed, filled      -2.0     -2.0      5.4     0         n/a    n/a          21,250    top_buffers.rst
P8      top      routed, filled      0.0      0         5.0     0         n/a    n/a          23,383    top_buffers.rst
P9      top      ECO, whole s/o      +12.7    0         7.7     0         0      3,099.5      23,775    top_signoff.rst
P10     top      ECO, partial s/o    +23.4    0         7.1     n/a       0      n/a          24,867    top_clock_groups.rst
P11     top      ECO, partial s/o    +17.3    0         7.1     n/a       0      n/a          25,011    top_clock_groups.rst
P12     top      ECO, partial s/o    +23.9    0         6.0     n/a       0      n/a          23,844    top_clock_groups.rst
P13     top      ECO, partial s/o    +28.1    0         1.9     n/a       0      n/a          20,175    top_hold_repair.rst
T12     tile     routed, s/o slack   +22.6    0         6.5     n/a       0      9,353        58,284    hold_margins.rst
P15     top      ECO, partial s/o    +19.4    0         8.6     n/a       0      n/a          20,248    hold_margins.rst
T11     tile     whole s/o, empty    +22.5    0         3.5     0         0      9,299.4      58,361    signoff_from_empty.rst
P14     top      whole s/o, empty    +49.1    0         -3.4    0         0      2,642.4      17,958    signoff_from_empty.rst
P16     top      whole s/o, empty    +26.0    0         10.8    0         0      3,137.8      24,444    signoff_from_empty.rst
T13     tile     release, empty      +22.5    0         3.5     0         0      9,299.4      58,361    release_1_0.rst
P17     top      release, empty      +26.0    0         10.8    0         0      3,137.8      24,444    release_1_0.rst
T14     tile     hold stages, s/o    +22.5    0         6.9     n/a       n/a    n/a          57,940    hold_correlation.rst
P18     top      hold stages, s/o    +52.4    0         6.1     n/a       n/a    n/a          18,475    hold_correlation.rst
P19     top      divided root, s/o   +27.2    0         3.5     n/a       n/a    n/a          19,925    hold_correlation.rst
T15     tile     hold stages, s/o    +22.5    0         7.1     n/a       n/a    n/a          57,859    hold_correlation.rst
P20     top      divided root, s/o   +33.5    0         6.1     n/a       n/a    n/a          20,473    clock_tree.rst
T16     tile     whole s/o, empty    +22.5    0         7.1     0         0      9,262.9      57,859    signoff_from_empty_1_1.rst
P21     top      whole s/o, empty    +33.5    0         6.1     0         0      2,772.5      20,449    signoff_from_empty_1_1.rst
T17     tile     release, empty      +22.5    0         7.1     0         0      9,262.9      57,859    release_1_1.rst
P22     top      release, empty      +33.5    0         6.1     0         0      2,772.5      20,449    release_1_1.rst
T18     tile     GDS, views, empty   +21.5    0         6.3     0         0      9,262.9      57,859    flow_hooks.rst
P23     top      GDS, empty          +33.5    0         6.1     0         0      2,772.5      20,449    flow_hooks.rst
T19     tile     routed, flow        +27.7    0         4.8     n/a       0      n/a          58,814    spare_cells.rst
T20     tile     routed, s/o slack   +20.4    0         7.1     n/a       0      9,364.5      59,395    spare_cells.rst
P24     top      global placement    0.0      0         n/a     n/a       n/a    n/a          n/a       spare_cells.rst
P25     top      routed, s/o slack   +31.4    0         5.9     n/a       0      2,760.4      17,892    spare_cells.rst
M1      tile     ECO, partial s/o    +20.4    0         7.1     n/a       0      9,364.5      59,395    eco_stage.rst
M2      top      ECO, partial s/o    +31.4    0         5.9     n/a       n/a    2,760.4      17,892    eco_stage.rst
M3      top      ECO, flow report    -21.0    -21.0     6.1     n/a       0      n/a          n/a       eco_stage.rst
T21     tile     routed, s/o slack   +20.4    0         7.1     n/a       n/a    n/a          n/a       spare_cells.rst
P26     top      routed, s/o slack   +31.4    0         5.9     n/a       n/a    n/a          n/a       spare_cells.rst
M4      tile     ECO, timing stop    +20.9    0         7.1     n/a       0      n/a          n/a       eco_stage.rst
M5      top      ECO, timing stop    +30.5    0         6.1     n/a       0      n/a          n/a       eco_stage.rst
M6      top      ECO, timing stop    +30.5    0         6.1     n/a       0      n/a          n/a       eco_stage.rst
M7      tile     ECO, stopped        -326.0   -326.0    7.1     n/a       0      n/a          n/a       eco_stage.rst
P27     top      global placement    0.0      0         n/a     n/a       n/a    n/a          16,701    spare_cells.rst
T22     tile     whole s/o           +20.4    0         7.1     n/a       0      9,364.5      59,395    candidates_1_2.rst
P28     top      whole s/o           +44.0    0         6.1     n/a       0      2,761.4      17,793    candidates_1_2.rst
M8      tile     ECO, timing stop    +20.9    0         7.1     n/a       0      n/a          n/a       eco_stage.rst
M9      top      ECO, timing stop    +44.0    0         6.1     n/a       0      n/a          n/a       eco_stage.rst
M10     top      ECO, timing stop    +44.0    0         6.1     n/a       0      n/a          n/a       eco_stage.rst
P29     top      GDS, stopped        n/a      n/a       n/a     n/a       n/a    n/a          n/a       candidates_1_2.rst
P31     top      routed, s/o slack   +36.7    0         5.9     n/a       n/a    n/a          n/a       spare_cells.rst
T24     tile     whole s/o           +20.4    0         7.1     n/a       0      9,364.5      59,395    candidates_1_2.rst
P30     top      whole s/o           +27.1    0         6.1     n/a       0      2,675.7      17,825    candidates_1_2.rst
P32     top      routed, s/o slack   +61.3    0         6.0     n/a       n/a    n/a          n/a       spare_cells.rst
P33     top      clock repair        n/a      n/a       n/a     n/a       n/a    n/a          n/a       divided_tree.rst
P34     top      clock repair        n/a      n/a       n/a     n/a       n/a    n/a          n/a       divided_tree.rst
P35     top      clock repair        n/a      n/a       n/a     n/a       n/a    n/a          n/a       divided_tree.rst
P36     top      clock repair        n/a      n/a       n/a     n/a       n/a    n/a          n/a       divided_tree.rst
P37     top      clock repair        n/a      n/a       n/a     n/a       n/a    n/a          n/a       divided_tree.rst
P38     top      routed, s/o slack   +30.8    0         6.1     n/a       n/a    n/a          n/a       divided_tree.rst
P39     top      clock repair        n/a      n/a       n/a     n/a       n/a    n/a          n/a       divided_tree.rst
P40     top      clock repair        n/a      n/a       n/a     n/a       n/a    n/a          n/a       divided_tree.rst
P41     top      routed, s/o slack   +40.4    0         6.0     n/a       n/a    n/a          n/a       divided_tree.rst
P42     top      routed, s/o slack   +55.4    0         6.1     n/a       n/a    n/a          n/a       divided_tree.rst
T25     tile     whole s/o           +20.4    0         7.1     n/a       0      9,364.5      59,395    candidates_1_2.rst
P43     top      whole s/o           +55.4    0         6.1     n/a       0      2,702.2      18,204    candidates_1_2.rst
T26     tile     routed, s/o lock    n/a      n/a       n/a     n/a       n/a    9,364.5      59,395    dispatch_by_cycle.rst (13)
P44     top      routed              n/a      n/a       n/a     n/a       n/a    2,702.2      18,204    dispatch_by_cycle.rst
T27     tile     whole s/o           +20.4    0         7.1     n/a       0      9,364.5      59,395    dispatch_by_cycle.rst
P45     top      s/o, electrical     n/a      n/a       n/a     n/a       n/a    n/a          n/a       dispatch_by_cycle.rst
P46     top      whole s/o           +65.1    0         5.9     n/a       0      2,666.7      17,942    dispatch_by_cycle.rst
T28     tile     release run         +20.4    0         7.1     n/a       0      9,364.5      59,395    release_1_2.rst
P47     top      release run         +65.1    0         5.9     n/a       0      2,666.7      17,942    release_1_2.rst
======  =======  ==================  =======  ========  ======  ========  =====  ===========  ========  ==================================

(1) Cell area after the scan swap, before placement repair.
(2) The top's own standard cells, with a tile abstract written from the placed tile.
(3) The top's cells of runs P5 to P16 and the tile's of run T12 are counted
    without fill, taps and end caps by ``flow/cell_kinds.py``, and their
    slacks are the flow's own final report; those of runs T9, T11, T13, P9,
    P14, P16 and P17 are from their whole sign-off runs, and those of runs P10 to P13,
    P15 and T12 from the sign-off's slack check alone. T10 was built at 8
    threads, and the runs from P13 on at 6. T13 and P17 are the release run
    of release 1.0; their layouts are those of T11 and P16, bit for bit.
(4) Runs T14, T15 and P18 to P20 take their slacks from the sign-off's
    slack check alone (``--only parasitics,slack,electrical``, with
    ``clocks`` from P19 on) and their cells from ``flow/cell_kinds.py``.
    T16 and P21 are the whole run of the release 1.1 candidate; their
    layouts are those of T15 and P20, bit for bit.
    T17 and P22 are the release run of release 1.1, whose layouts are
    those of T16 and P21, bit for bit, with the figures of its
    ``--release`` runs.
(5) T18 and P23 rebuilt both levels from an empty build with the layout
    tool's own commands in hooks. Their layouts are those of T16 and P21,
    bit for bit, so area, cells, overflow and DRC are those of T16 and P21.
    Their slacks are the flow's final timing reports, with the parasitics
    read ahead of the constraints. No sign-off run was made on them.
(6) Runs T19, T20, P24 and P25 carry the spare cells of the Specification,
    section 11, and were built at 4 threads. T19 and P24 give the flow's own
    reports (P24 at placement, with ideal clocks), T20 and P25 the sign-off's
    slack check alone (``--only parasitics,slack,electrical,clocks``). Their
    cells and areas are counted from the final DEF without fill and taps.
(7) Runs M1 and M2 are a metal-only ECO of a planted change on the spare
    cells of runs T20 and P25, made in a scratch copy and judged by partial
    sign-off runs; M2 is the frozen top with M1's tile views. M3 is a
    planted change of the top on P25, with the slacks of the ECO step's own
    report.
(8) T21 and P26 are the merged head with spares and flow hooks, built at 6
    threads and judged by the sign-off's slack, electrical, parasitics and
    clocks checks alone.
(9) P27 is the top with its reach islands at placement, built at 6 threads
    on the tile of T21; its slack is the flow's placed report with ideal
    clocks, and its cells are the spare check's placed cells.
(10) Runs M4 to M7 are trial ECOs on the layouts of T21 and P26, built at 4
     threads, with the slacks of the ECO step's own timing stop: sign-off
     extraction, one corner a session, setup at SS and hold at FF in the
     functional mode. M7 is a change list written by hand that the stop
     refused, so it has no final layout. The DRC column counts the router's
     violations of the change.
(11) T22 to T25, P28 to P30 and P43 are the release 1.2 candidates, each a
     whole ``make signoff`` from an empty build in a fresh clone at 6
     threads; their tiles are T21's, bit for bit. P29 was stopped after a
     trial build of its top, P31, equal to it bit for bit, failed the
     electrical check. P31 and P32 are tops built in the checkout on T21
     and judged by the sign-off's slack, electrical, parasitics and clocks
     checks alone. M8 to M10 are trial ECOs on the layouts of T22 and P28,
     with the slacks of the ECO step's own timing stop.
(12) P33 to P37 and P39 to P40 are the clock tree and clock repair stages
     alone, run at 6 threads on copies of the scan-stitch databases of P28
     and P30 with the tile of T21 and judged by the repair's log and
     ``flow/top/divided_report.tcl``. P38, P41 and P42 are tops built at
     6 threads on T21 and judged by the sign-off's slack, electrical,
     parasitics and clocks checks alone (P41 failed electrical) and by the
     flat clock and timing checks.
(13) T26 and P44 are the release run of commit ba77581 from an empty
     build, whose layouts equal T25 and P43 bit for bit; its tile
     sign-off failed the lock check on the changed testbench and the run
     was stopped. T27, P45 and P46 are the dispatcher by cycle, built in
     fresh clones on copies of earlier builds at 6 threads with the
     sign-off at 8 jobs; T27's tile is T25's bit for bit, P45 was stopped
     after its electrical check failed, and P46 is P45 from its ECO stage
     on.
(14) T28 and P47 are the release run of release 1.2 on commit dfe1a0d from
     an empty build, ``make signoff SIGNOFF_RELEASE=1`` at 6 threads and 8
     sign-off jobs; their layouts equal T27 and P46 bit for bit.
