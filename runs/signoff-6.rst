Signoff-6: release 1.1, make signoff from a clean clone
========================================================

``make signoff`` ran from a fresh clone with an empty build folder at the default 12 threads. It built the flow to GDS (route-7), the Vt recovery and the views, ran ``signoff run --record`` on both configurations, and ran every own check. The clone was made at commit e7dbc20. During the repair stage it was moved to f06daf7, which adds only the views of this release (views/) and the power goals of the two configurations. No flow stage reads either, and every stage's content stamp stayed as it was.

    SIGNOFF PASS illimani_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS illimani_dpd_vt: 29 passed; not applicable: lock, antenna, levels, faults, record

lock is not applicable in a clone outside the project's workspace, and record is not applicable in a run that writes runs/signoff.csv. The recovery's rebuilt check passed on the views committed in f06daf7.
Before it, ``make signoff`` at b206c4d built the same closed block and stopped in the Vt stage: one swapped cell's loads ended over the stage's 288 ps slew ceiling after a later batch had swapped cells around it. The stage now steps such a cell back towards its closed flavor (e7dbc20), which undid one swap. That run's build then went on at e7dbc20 from the closed database with 3 threads for the Vt stage and the views and 4 jobs for sign-off. It gave SIGNOFF PASS for the closed block (27 passed), and for the recovery 28 passed and rebuilt failed on the views of release 1.0, which were still committed. Its views are the ones committed in f06daf7. Its sign-off figures equal signoff-6's in both configurations, except the bench's run time.

Changes since signoff-5
-----------------------

The clock stage rebuilds the core clock's tree (runs/tree-2.rst). Every clock gate is cloned for each compact group of up to 16 of its registers (747 clones), a hand-built trunk of four levels of four feeds the clones and the free registers, and each SRAM is clocked ahead of the registers that launch into it. The stages read the constraints through flow/scenes.tcl, one mode per corner, so each corner's port budgets count from its own mean arrival as in sign-off. The Vt stage's setup guard on paths from inputs is back at 15 ps.

Results
-------

=========================================  ==========================  ==========================  ==========================
Figure                                     signoff-5 (route-6), closed  signoff-6, closed           signoff-6, Vt recovery
=========================================  ==========================  ==========================  ==========================
Setup WNS at SS / TT / FF                  +7.7 / +152.6 / +216.7 ps   +8.5 / +129.0 / +193.2 ps   +8.7 / +129.7 / +194.5 ps
Hold WNS at SS / TT / FF                   +30.8 / +18.3 / +9.0 ps     +28.6 / +19.4 / +12.2 ps    +41.0 / +24.8 / +10.0 ps
Core clock mean arrival at SS              320.5 ps                    267.8 ps                    267.6 ps
Core clock skew at SS                      97.9 ps                     61.6 ps                     61.3 ps
Port skew, core_clk (limit 45.2 ps)        23.1 ps                     27.8 ps                     27.6 ps
Clock slew at TT (limit 60 ps)             59.7 ps                     38.9 ps                     38.6 ps
Placed cells                               81,508                      78,416                      78,416
Cell area                                  10,989 um2                  10,860 um2                  10,860 um2
IR drop, VDD / VSS                         2.27 / 2.26%                2.27 / 2.31%                2.26 / 2.28%
Power at TT on the workload                86.8 mW                     89.3 mW                     88.3 mW
Clock tree power at TT                     5.32 mW                     7.85 mW                     7.83 mW
Leakage at TT                              1.201 mW                    1.199 mW                    1.061 mW
Router markers, judged DRC, LVS            0, 0, clean                 0, 0, clean                 0, 0, clean
=========================================  ==========================  ==========================  ==========================

The frozen check of the recovery passed with 0 cells added, removed or moved, 21,765 resized and 0 nets rerouted, and every metal and via layer unchanged. equiv proved 8,811 of 8,811 registers, their clocks and resets, and 111 of 111 outputs in both configurations, with the 747 clock gate clones in the netlist. gatesim passed 24 of 24 in both.

The Vt stage swapped 78,416 cells' flavors from SLVT 16.64%, LVT 16.38% and RVT 66.98% to SLVT 0.61%, LVT 10.69% and RVT 88.70%. Cell leakage at SS and 100 C, read by OpenSTA, fell from 1,120.2 to 292.8 uW (the macros' 1,031.2 uW stays).

Stage times at 12 threads, with other runs on the machine from the Vt stage on:

=============  =======  ===============  =======
Stage          Time     Stage            Time
=============  =======  ===============  =======
synth          64 s     detail_route     1,169 s
global_place   54 s     eco              1,356 s
place          326 s    touchup          76 s
cts            307 s    final            78 s
global_route   1,718 s  vt               275 s
views          107 s    sign-off, both   about 35 min
=============  =======  ===============  =======

The routed database had setup at +4.8 ps and 25 slew violations. The repair stage repaired them and routed again (+8.5 ps at SS, +12.2 ps hold at FF). The touch-up stage had nothing to repair.

Own checks
----------

========================================  ==========================================================================
Check                                     Result
========================================  ==========================================================================
Scan shift, final and recovered netlist   19 passed, 0 failed on each
Four-state reset (netlist)                3 passed, 0 failed; the RTL run is skipped because Icarus cannot compile rtl/dpd_lane.sv
Floorplan and scan targets                CHECKS PASSED, 54.4% of the L
Congestion map                            mean 10.7%, max 36.6% over all layers, no tile over 80% (runs/route-7-congestion.txt)
Worst paths                               runs/signoff-6-paths.txt, six paths, each slack equal to sign-off's
Port-register spread                      runs/route-7-port-skew.txt
Hold buffers by kind                      3,016 after the tree, every one classified (runs/route-7-hold-buffers.txt)
Clock tree                                runs/route-7-clock-tree.txt
Hold pairs before repair                  runs/route-7-hold-pairs.txt
Timing agreement, closed and Vt           runs/route-7-timing-agreement.txt
Vt shares, recovered netlist              SLVT 0.61%, LVT 10.69%, RVT 88.70%, pass
========================================  ==========================================================================

The core clock by ``make clock-tree`` over its 8,501 registers, with OpenROAD's extraction (ps):

======  =====================  =====================
Corner  Release 1.0 (route-6)  Release 1.1 (route-7)
======  =====================  =====================
SS      320.5 mean, 97.9 skew  267.8 mean, 61.6 skew
TT      240.1 mean, 78.9 skew  207.0 mean, 47.6 skew
FF      195.7 mean, 68.9 skew  172.5 mean, 39.6 skew
======  =====================  =====================

Weaknesses and what was not run
-------------------------------

* The mean insertion delay (267.8 ps) and the skew (61.6 ps) miss the aims of 240 and 60 ps (runs/tree-2.rst).
* The clock tree draws 2.5 mW more than release 1.0's at TT.
* Three SRAMs (bank00, cap2, cap3) are clocked 45 to 63 ps after their targets by the placement estimate, because no tree net within 60 um of their pins arrives early enough.
* The own port-register script reads 31.1 ps at SS, against sign-off's 27.8 ps, because it takes the late arrival and OpenROAD's extraction where sign-off takes the midway arrival and its own extraction.
* The SRAM has a typical view only, so IR drop, power and leakage are estimates.

Release runs
------------

After f06daf7, ``signoff run --release`` on signoff-6's build folder gave:

    SIGNOFF PASS illimani_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS illimani_dpd_vt: 30 passed; not applicable: lock, antenna, levels, faults

A first pair of release runs, on the continued build of b206c4d while two other runs shared the machine, passed the recovery (30 passed) and failed the closed block on rtl: the RTL read with read_slang ended with an empty log, and the readers the check fell back to left 426 registers unmatched. The same check passed on the same netlist and RTL in both sign-off runs and in the repeated release run. The cause of the failed read was not found.
