Signoff-5: make signoff from a clean clone, closed block and Vt recovery
========================================================================

``make signoff`` ran once from a fresh clone at commit 8c0b0bc with an empty build folder and the default 12 threads. It built the flow to GDS (route-6), the Vt recovery and the hand-off views, ran ``signoff run --record`` on both configurations, and ran every own check. It exited 0:

    SIGNOFF PASS illimani_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS illimani_dpd_vt: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

lock is not applicable in a clone outside the project's workspace, and record is not applicable in a run that writes runs/signoff.csv. rebuilt had no entry at 8c0b0bc: the LEF and Liberty models of this run were committed afterwards (76fb1cd) and named under ``[[rebuilt]]`` in the Vt configuration. ``signoff run signoff/illimani_dpd_vt.toml --only rebuilt`` then passed 3 of 3 items on the same build folder.

Changes since signoff-4
-----------------------

The scan chains now visit one clock-gate branch after another and start and end on the free branch, and the tree stage feeds late port registers from earlier nets on their own path (runs/tree-1.rst). The repair and touch-up stages share their common steps, and the Vt recovery stage and the views from its database are new.

Results
-------

=========================================  ==========================  ==========================  ==========================
Figure                                     signoff-4 (route-5)         signoff-5, closed           signoff-5, Vt recovery
=========================================  ==========================  ==========================  ==========================
Verdict                                    OPEN, port skew             PASS                        PASS
Setup WNS at SS / TT / FF                  +8.8 / +135.1 / +201.2 ps   +7.7 / +152.6 / +216.7 ps   +7.8 / +153.1 / +217.8 ps
Hold WNS at SS / TT / FF                   +16.7 / +13.2 / +6.9 ps     +30.8 / +18.3 / +9.0 ps     +41.2 / +25.9 / +12.4 ps
Port skew, core_clk, SS (limit 45.2 ps)    47.3 ps                     23.1 ps                     23.1 ps
Clock slew at TT (limit 60 ps)             45.4 ps                     59.7 ps                     59.0 ps
Placed cells                               84,726                      81,508                      81,508
Cell area                                  11,214 um2                  10,989 um2                  10,989 um2
IR drop, VDD / VSS                         2.28 / 2.18%                2.27 / 2.26%                2.26 / 2.24%
Power at TT on the workload                87.1 mW                     86.8 mW                     85.8 mW
Leakage at TT                              1.200 mW                    1.201 mW                    1.064 mW
Router markers, judged DRC, LVS            0, 0, clean                 0, 0, clean                 0, 0, clean
=========================================  ==========================  ==========================  ==========================

The frozen check of the recovery passed with 0 cells added, removed or moved, 21,693 resized and 0 nets rerouted, and every metal and via layer unchanged. equiv proved 8,811 of 8,811 registers and 111 of 111 outputs in both configurations, and gatesim passed 24 of 24 in both.

Stage times at 12 threads, while other jobs shared the machine for the first hour:

=============  =======  ===============  =======
Stage          Time     Stage            Time
=============  =======  ===============  =======
synth          64 s     detail_route     2,257 s
global_place   138 s    eco              2,454 s
place          387 s    touchup          82 s
cts            366 s    final            96 s
global_route   2,001 s  vt               287 s
views          154 s    sign-off, both   about 22 min
=============  =======  ===============  =======

The repair stage found setup at -7.7 ps and 22 slew violations on the routed database, repaired them and routed again to 0 violations (+7.7 ps at SS, +9.0 ps hold at FF). The touch-up stage then had nothing to repair and copied the database.

Own checks
----------

========================================  ==========================================================================
Check                                     Result
========================================  ==========================================================================
Scan shift, final and recovered netlist   19 passed, 0 failed on each
Four-state reset (netlist)                3 passed, 0 failed; the RTL run is skipped because Icarus cannot compile rtl/dpd_lane.sv
Floorplan and scan targets                CHECKS PASSED, 54.4% of the L
Congestion map                            mean 10.9%, max 34.2% over all layers, no tile over 80% (runs/route-6-congestion.txt)
Worst paths                               runs/signoff-5-paths.txt
Port-register spread                      runs/route-6-port-skew.txt
Hold buffers by kind                      6,136 after the tree, every one classified (runs/route-6-hold-buffers.txt)
Vt shares, recovered netlist              SLVT 0.77%, LVT 9.67%, RVT 89.56%, pass
========================================  ==========================================================================

The spread of the port registers about their clock's mean, by the project's script with OpenROAD's extraction:

=====  ==============================  =========================  ===============
Clock  Corner                          After the tree (estimate)  After routing
=====  ==============================  =========================  ===============
core   SS                              25.6 ps                    24.5 ps
core   TT                              21.5 ps                    18.6 ps
core   FF                              21.3 ps                    17.7 ps
fabric SS / TT / FF                    8.1 / 6.8 / 7.0 ps         7.0 / 7.2 / 7.9 ps
=====  ==============================  =========================  ===============

Weaknesses and what was not run
-------------------------------

- The clock slew at TT is 59.7 ps against a limit of 60 ps (u_update.g_output[8].piece[1]). It passes with 0.3 ps to spare, and a change to the tree of the update unit can break it.
- A touch-up that has nothing to repair copies the database with its old date, so make reruns the touch-up (about a minute, same result) whenever a later target depends on it. It ran four more times in this run.
- The release run (``signoff run --release``) is recorded in the README, not here.
