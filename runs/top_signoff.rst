.. ===========================================================================
.. top_signoff.rst : whole sign-off runs of the top
.. ===========================================================================

######################################
Runs P7 and P8: Whole Top Sign-off
######################################

1  Run P7
=========

The first whole run of ``signoff run signoff/esker_trf.toml -j 8`` took the
routed top of run P7 (commit 6371abc, the old power grid) with the tile of
run T9, in 60 min 56 s. It read SIGNOFF FAIL. Apart from pending rows under
which nothing failed any more (rtl, gatesim, drc, slack), which were
removed, the failing lines were::

    OPEN  ir      drop/VDD: 5.1574 % (at most 2), 36.1 mV at u_mtab_7.u_ram
                  drop/VSS: 3.6856 % (at most 2), 25.8 mV at u_mtab_7.u_ram
    OPEN  levels  refit_tile: build/signoff/refit_tile/report.json says FAIL
    OPEN  record  runs/signoff.csv not written

Every other check passed, DRC (0 violations over 397 windows) and LVS of
the merged GDS among them. The tiles counted with their own run's power
(21.19 mW each), which the P4 runs had left out. The drop was closed by the
grid of run P4G's step 9, measured on this layout before it was routed
again (``top_power_grid.rst``). The tile's run was open on its rtl check
alone, so the top's levels check stays open with it.

The own checks on this layout (``make checks``) passed but for the flat
setup at func SS (-6.6 ps, ``s_axis_tlast`` into ``u_stream_parser.tready_q``).
That input's budget counts from the mean arrival of all registers, which the
tiles' 96,000 registers set, while the top had balanced its registers to the
middle of the tile view's clock tree paths, about 35 ps short of the tiles'
mean. The top now balances to the mean that the tile's view stage writes
(run P8).

==================================  ===========  ==================
Figure                              Limit        Run P7
==================================  ===========  ==================
Setup slack, sign-off, ps           0            +11.0
Hold slack, sign-off, ps            0            +5.3
Static drop VDD, VSS                2%           5.16%, 3.69%
Power, workload at TT               n/a          258.2 mW
DRC violations                      0            0
Flat setup, func SS, ps             0            -6.6
Flat hold, func FF, ps              0            +5.3
Insertion, core and divided, ps     595, 714     528.5, 478.7
Skew across levels, in a tile, ps   100, 80      99.6, 33.7
==================================  ===========  ==================

2  Run P9
=========

Run P9 is run P8, whose top balances its registers to the tile registers'
mean insertion and carries the new grid, taken through the ECO stage
(commit 251bbce). A first whole run of P9 missed setup by 9.0 ps at
func SS on ``s_axis_tvalid`` into ``u_stream_parser.tready_q`` before the
ECO (it was run P8's layout), and after the ECO it read::

    SIGNOFF OPEN esker_trf (not signed off): 28 passed; open: levels
    fail refit_tile: no run of its own has judged this GDS

That run started while the tile's own run was being repeated, so it found
no tile run, counted the tiles at no power (88.8 mW in all) and left the
levels check open for that reason. Its drop of VDD 1.62% and VSS 1.57%
therefore left out the tiles' current. The top's run was repeated once the
tile's run had ended; its figures are in the next section.

==================================  ===========  ===================
Figure                              Limit        Run P9, first run
==================================  ===========  ===================
Setup slack, sign-off, ps           0            +12.7
Hold slack, sign-off, ps            0            +7.7
DRC violations, LVS                 0            0, passed
Own checks, flat setup func SS, ps  0            -10.2
Insertion, core and divided, ps     595, 714     535.3, 493.6
Skew across levels, in a tile, ps   100, 80      97.9, 33.7
SLVT share, tile and top            32%          22.5%, 12.9%
==================================  ===========  ===================

The flat setup miss is the same input path as in P7. The balance to the
tile's mean moved the top's registers 15 ps later, but the mean arrival of
all registers, from which the input budget counts in the flat session,
moved with them, and the input registers stay about 80 ps ahead of it.

The own slew script reads up to 209.9 ps at SS on the clock tree, at the
input of ``clk_memory_12``, one of the SRAM clock buffers that now hang one
level above the register tree's leaves. The constraints set no clock-path
slew limit, so the script gives no verdict, and the sign-off's clock slew at
the registers reads 37.2 ps. The SRAM clock branches are worth a look in the
closure of the timing class.

3  Run P9, repeated
===================

The top's whole run was repeated on the same layout once the tile's run had
ended (63 min). It reads::

    SIGNOFF OPEN esker_trf (not signed off): 28 passed; open: levels
    fail refit_tile: build/signoff/refit_tile/report.json says OPEN

Every check of the top passes, and the levels check is open only because
the tile's run is open on its RTL match. With each tile at the 21.19 mW of
its own run, the block draws 258.3 mW over the workload at TT, and the
static drop reads VDD 1.62% (11.4 mV at ``u_mtab_4``) and VSS 1.57%
(11.0 mV at ``u_mtab_6``) against the top's 2%. Setup (+12.7 ps), hold
(+7.7 ps), DRC (0 violations over 397 windows) and LVS are as in the first
run. Both runs wrote their main figures to ``runs/signoff.csv``.
