.. ===========================================================================
.. top_routing.rst : first routed top level
.. ===========================================================================

####################################
Run P3: First Routed Top Level
####################################

1  Result
=========

The top was taken from its placement through the clock tree, repair,
routing and fill, with the routed tile's views, by the flow of commit
9cf75ed, and merged into one GDS with the tiles. A partial sign-off of the
timing and layout groups reads SIGNOFF FAIL. Its figures are listed below.

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
Die                                    621.0 x 322.9 um
Own placed cells                       23,032 (2,721 um2)
Utilization with tiles and SRAMs       78.4%
Router violations                      0
Setup slack, func SS                   -0.5 ps, one endpoint
Hold slack, shift FF                   -31.9 ps, 34 endpoints
Clock latency, own registers           441 ps
Clock skew, own registers              305 ps
Port skew                              70 ps
=====================================  ===============================

The failing items read::

    slack setup/func/SS  -0.000461 ns, u_spine_feeder.data_q[27] to u_tile_3/trk_data[27]
    slack hold/shift/FF  -0.031929 ns, u_register_block.beamspot_y_q[12] to u_core_bridge.cfg_bs_y[12]
    electrical port_buffers  ctrl_rst_n meets logic with no buffer or pad between

2  Diagnosis
============

The hold misses are on the synchronous paths from the control registers to
the core copy of the configuration in shift mode, where the control clock is
clk itself and the divider's delay no longer separates the two trees. The
clock skew of 305 ps is between the control tree and the core tree at the
top's own registers. The power and IR checks did not run, because the
workload bench does not build on the routed netlist (a wire that drives
itself in the flat netlist). These are open in the pending list.

3  Not checked
==============

DRC, LVS, gate-level simulation, equivalence and the flat timing across the
hierarchy were not run on this layout.

4  Run P4
=========

The routed hold repair was joined by port buffers on every input, a hold
margin on the control-to-core paths, and names for the hand-built clock
nets that no port shares. A partial sign-off of the timing and layout
groups on the result reads as listed below.

=====================================  ===============================
Figure                                 Value (run P4)
=====================================  ===============================
Own placed cells                       25,824
Utilization with tiles and SRAMs       78.5%
Setup slack, func SS                   +8.3 ps
Hold slack, shift FF                   -0.8 ps (s_axis_tdata[134])
Router, antenna, wiring violations     0, 0, 0
Power, workload                        88.6 mW
Static drop, VDD and VSS               4.64% and 3.28% (limit 2%)
Core clock insertion (own check)       531 ps (limit 595)
Divided clock insertion (own check)    484 ps (limit 714)
Skew across the hierarchy              68.5 ps (limit 100)
Skew inside a tile                     32.4 ps (limit 80)
=====================================  ===============================

The clock figures come from the project's insertion script run on a copy
of the arrival list without the control registers that it also lists under
clk with no arrival, because the script stops on those rows. LVS of the
merged GDS passed every item (no open in 29,021 nets, no short, 571 port
labels). DRC was stopped at 333 of 567 windows. The drop is highest at the
SRAMs and the spine cells, so the spine's grid needs denser or wider straps.
