.. ===========================================================================
.. release_1_2.rst : the release run of release 1.2
.. ===========================================================================

###################################################
Runs T28 and P47: the Release Run of Release 1.2
###################################################

1  Run
======

The release run was made on the release commit dfe1a0d, in a fresh clone
of the repository beside the project's checkout, with ``build/`` linked to
an empty folder under ``/var/cache``. One background command ran the two
steps below in order, each with its own log, with the flow at 6 threads and
the sign-off at 8 jobs. Nothing was taken from another build folder or
clone, and no step was refused or started again. The ECO proof runs that
started beside it were stopped in their first stage, so the run shared the
machine only with a ``make ci`` of 23 minutes.

====================================================  ==========  ==========  ========  ==========================================
Step                                                  Started     Ended       Time      Result
====================================================  ==========  ==========  ========  ==========================================
``make signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8``     13:18:49    15:26:52    128 min   exit 0: SIGNOFF PASS on both levels at
                                                                                        the release bars, 14 of 14 own checks
``make handoff``                                      15:26:52    15:28:59    2 min     exit 0: 39 views, 12 written constraint
                                                                                        files within 0.001 ps, the changed
                                                                                        budget failing as it must
====================================================  ==========  ==========  ========  ==========================================

The times are UTC on 26 December 2026. The tile's sign-off ended at
14:15:33 and the top's at 15:14:54. ``make signoff`` ran without
``SIGNOFF_RECORD``, so both ``--release`` runs compared their figures with
the committed record ``runs/signoff.csv`` of runs T27 and P46, and the
clone stayed clean.

2  Verdicts
===========

The last lines of the two sign-off runs read::

    tile:  SIGNOFF PASS refit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    top:   SIGNOFF PASS esker_trf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile is not judged for ``macros`` because it holds none, for
``levels`` because it has no hardened level below it, for ``frozen``
because its configuration freezes nothing, for ``rebuilt`` because no view
is rebuilt, for ``antenna`` because the kit has no antenna rules, and for
``faults`` because no fault list is configured. The top is not judged for
the same reasons, less ``macros`` and ``levels``. The ``record`` check
compared 16 figures of the tile and 18 of the top with the record and
passed, the ``lock`` check found 0 of 13 locked files missing or changed at
either level, and the top's ``levels`` check read the tile's report of this
run. ``make checks`` passed 14 of 14, and ``make handoff`` ended with::

    failing as it must: changed_budget: 772 ports, 1540 slacks compared, worst difference 2.0000 ps (bank_addr[0] setup), 1 over 1 ps or unmatched FAIL

3  Layouts
==========

``make signoff`` rebuilt both levels from the RTL. The final DEF files and
netlists of runs T28 and P47 have the SHA-256 sums of the candidate's
(T27's tile is T25's, P46 the top of commit 0925a83):

=================================  ================================================================  ==========
File                               SHA-256 in T28 and P47                                            T27, P46
=================================  ================================================================  ==========
``refit_tile.final.def``           1065786f4806167e4988483dd97a228f20ff3a0bd2496a1ae1f64de6263a9ddc  same
``refit_tile.final.v``             5f773371660ef62a3c44718a41bae98c8b9e84e385e7e4ea3a8a72649501030a  same
``esker_trf.final.def``            ac4ce5ec924e8137386695893734e2a7f6cb182b4b5350e2c3a66875447495db  same
``esker_trf.final.v``              fc30f63ace795c3f4206521e57f5fcd740c9c0385c35df7b7158581bab7ae84b  same
``refit_tile.gds``                 1b39ff0481b01b16fbed16ac00395ee59f2241ab041a49b0aa43114ab682314d  differs
``esker_trf.gds``                  079ad6e54da91dbb788a6f1b69f3b81156a6c0ee7e6906408a46d1c69132f7cc  differs
=================================  ================================================================  ==========

The GDS files differ from the candidate's in the dates that the writer
puts into the library and structure headers; they were not compared record
by record in this run.

4  Figures
==========

Every figure of the two sign-off reports and of ``make checks`` equals the
candidate's (T27, P46) but the simulation time, because the layouts are the
same, so the figures in the README and the release notes stand for both
runs. The main ones:

===========================================  =================  =========================
Figure                                       T28                P47
===========================================  =================  =========================
Sign-off setup, func SS                      +20.4 ps           +65.1 ps
Sign-off hold, FF                            +7.1 ps            +5.9 ps
Static drop VDD, VSS                         0.78%, 0.49%       1.62%, 1.57% (estimate)
Power, workload at TT                        21.10 mW           258.5 mW (estimate)
DRC violations, LVS                          0, pass            0, pass
Cells placed                                 59,395             17,942
Flat setup, func SS                                             +20.9 ps
Flat hold, FF and SS                                            +3.1 ps, +12.7 ps
Capture, setup SS and hold FF                                   +832.5 ps, +3.1 ps
``scan_en``, setup SS and hold FF                               +4072.6 ps, +39.4 ps
Insertion, core and divided logic, SS                           557.3 ps, 576.6 ps
Skew across levels, in a tile                                   78.8 ps, 31.5 ps
Clock slew, SS and FF                                           85.8 ps, 67.5 ps
Utilization, slice within 1 um               57.9%, 100.0%
SLVT share                                   24.9%              18.8%
Channels between tiles                                          11.988 um
Scan chains, mismatches                      4, 0               36, 0
Four-state reset, unknown samples                               0
Written constraint files, worst difference   0.001 ps           0.001 ps
===========================================  =================  =========================

5  Hand-off
===========

``make handoff`` wrote the views below into ``build/handoff/``, with their
sizes and SHA-256 sums in ``build/handoff/manifest.tsv``.

==============================================  =============  ================================================================
File                                                    Bytes  SHA-256
==============================================  =============  ================================================================
``refit_tile/refit_tile.gds``                      81,934,080  1b39ff0481b01b16fbed16ac00395ee59f2241ab041a49b0aa43114ab682314d
``refit_tile/refit_tile.lef``                         120,130  032fdc7c4b1b8a71dd58490ce3d13305dc03c948b36dd1499edf4d5cc583911f
``refit_tile/refit_tile.v``                         7,583,622  5f773371660ef62a3c44718a41bae98c8b9e84e385e7e4ea3a8a72649501030a
``refit_tile/refit_tile.slow.lib``                  2,082,132  ecef87635dd386f1cf411c01bc5199908d0ea50971ccefaa87c0277129231795
``refit_tile/refit_tile.typical.lib``               2,056,514  e12ff7e27906e85c519482971df2a254d96e9317c54d73a89699b8752440e245
``refit_tile/refit_tile.fast.lib``                  2,164,473  112e0521ca6a0dc521b6b2112d0243bd4b5ec170a33cf0056bfe45c6c5bd9f2d
``refit_tile/refit_tile.slow.spef``               104,516,944  cc35306b4ac4dfb0312853d79aa78edb26288a7920b45d910344ea91df55f4a1
``refit_tile/refit_tile.typical.spef``            104,516,944  cc35306b4ac4dfb0312853d79aa78edb26288a7920b45d910344ea91df55f4a1
``refit_tile/refit_tile.fast.spef``               104,516,944  cc35306b4ac4dfb0312853d79aa78edb26288a7920b45d910344ea91df55f4a1
``refit_tile/refit_tile.func.sdc``                      5,509  bd5d8c7962dea8f20c5f61e624fea9cf025c6341a7eb9d077beb9871ae6bce66
``refit_tile/refit_tile.shift.sdc``                     2,313  48d38f5328434a38a2633ca19c1d0389a9c812ae86ff6055dfd98e683db6a000
``refit_tile/refit_tile.pins``                          1,211  1e4717e9a1cd3a243b839b814aca66d3dc692a64a3e639016e7523a0e30194ca
``refit_tile/slice_place.tcl``                          2,261  b286680ea31cb3d788615c36f48b079ffcc601d17490b078bc1595f73a8a2d2a
``refit_tile/slice_place.py``                          13,084  d4457e77d4e82df742587eb0516f5906c6535c87138e3369c5ec13137de6d614
``refit_tile/refit_tile.register_aliases.tsv``        831,655  25444f2cd974cbcaafd5f27736d35db6b87d555e51b8053d3bcde66472879806
``esker_trf/esker_trf.gds``                       136,817,468  079ad6e54da91dbb788a6f1b69f3b81156a6c0ee7e6906408a46d1c69132f7cc
``esker_trf/esker_trf.v``                           2,167,437  fc30f63ace795c3f4206521e57f5fcd740c9c0385c35df7b7158581bab7ae84b
``esker_trf/esker_trf.lef``                            94,457  669928a6a8fb6c85a71e1e056e09350cc36ee6674c415c94ace2e6b277069a51
``esker_trf/esker_trf.slow.lib``                    1,436,304  4335607070cdee71307563c46fe96f4f5abc25c1fbff53d21da0291d8ff1c441
``esker_trf/esker_trf.typical.lib``                 1,454,808  e1de36452731cefe970d6fda905861c26132bc78cbbea108a0ec74d4c00e497f
``esker_trf/esker_trf.fast.lib``                    1,463,526  257452342fe7b85e76cf381fd8451aad4ee1c11d0d4f0492ad56bedf75123be0
``esker_trf/esker_trf.slow.spef``                  59,274,621  11018f8f9f516c038327292107eb7b7ec9e2ff6826e0594289f6e94d9f56aeaa
``esker_trf/esker_trf.typical.spef``               59,274,621  11018f8f9f516c038327292107eb7b7ec9e2ff6826e0594289f6e94d9f56aeaa
``esker_trf/esker_trf.fast.spef``                  59,274,621  11018f8f9f516c038327292107eb7b7ec9e2ff6826e0594289f6e94d9f56aeaa
``esker_trf/esker_trf.func.sdc``                        6,393  d6ea2b683543ef744e14836127a248c5f729973c872759652cc3c1fcb766816b
``esker_trf/esker_trf.shift.sdc``                       5,073  fe0c997e4ceb16554efa204f0aa80a4d228cd70c791b24d1f387bdc504a81a1e
``esker_trf/esker_trf.pins``                            1,737  da58df157819ceae25d7307f92c6c893c9172f604d63d7b07dee19e37102102e
``refit_tile/refit_tile.func.slow.sdc``               242,874  a0f3d6468130c632832d4a36106efd996634e7faf6e66449b40e8dac679f6555
``refit_tile/refit_tile.func.typical.sdc``            242,868  1afbeb50fb97f75560ca2f74d886fdecdba714b26712c179cc77bda4a8109513
``refit_tile/refit_tile.func.fast.sdc``               242,931  b2f1b7b7420628acfe264e1c8be985e419bac8e7828603ebd289c6210a7207eb
``refit_tile/refit_tile.shift.slow.sdc``              243,647  2ae5c799d40ddc75103228031224b5f537f931cffdb1de82bd6e8b61d5745420
``refit_tile/refit_tile.shift.typical.sdc``           243,641  138542f452066a8768efa6799f97c855b2ced0e4be2acf28413357b7e42f9236
``refit_tile/refit_tile.shift.fast.sdc``              243,704  726c07a0f142ba09caef0f8ea8edc849fa4d0e4c25e25216f4ec8b3d44ec1ede
``esker_trf/esker_trf.func.slow.sdc``                 184,332  0c1ad43c8f9d70916ed8a8bac3d7ebd3d3f06383fa7f93ed151a56f87ae3a813
``esker_trf/esker_trf.func.typical.sdc``              184,139  912b056610cd62f5c41127a967f80726932bd2cc6d4c7b75667066fc517be489
``esker_trf/esker_trf.func.fast.sdc``                 184,000  789326b035275f93787b05735141e86c6290f6b4bce9d2208934ceba1dcfacb4
``esker_trf/esker_trf.shift.slow.sdc``                184,004  26d87ad2dc23c65bd1bcff374dc870e382a607af4511d4ec94dd67050e06a2fa
``esker_trf/esker_trf.shift.typical.sdc``             184,010  b57cf3643068136d1768d7f284ea0df89a285f32d24462d9ea971398e804b130
``esker_trf/esker_trf.shift.fast.sdc``                183,980  74e4686ea5196b0b4122e9519a37894d836d5650c07efa39699851c302928633
==============================================  =============  ================================================================

6  Not checked
==============

The sign-off's DRC ran the flow's deck on the windows that it draws, 37 of
the tile's 182 and 397 of the top's 1,984; no other draw (``--seed``) was
run. LVS traces the metal and vias of the GDS to the cells' pins without
extracting devices, because the kit has no LVS deck, and the kit has no
antenna rules. The sign-off's RTL comparison of the tile leaves 1,028
compare points to 64 random runs of 20,000 cycles, which found no
difference. Power and the top's IR drop rest on typical-only SRAM views and
are estimates. ``make ci`` was not run on the release clone; CI passed on
commit 0925a83, whose build inputs the release commit shares. The proof of
the metal-only ECO stage on these layouts was not made.
