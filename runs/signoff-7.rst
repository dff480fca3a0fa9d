Signoff-7: release 1.2
======================

``make signoff`` ran from a fresh clone at commit 52a7ca0 with an empty build folder at the default 12 threads. It built the flow (route-8) through the touch-up stage and stopped in the Vt stage, because the closed database missed setup at SS by 39.8 ps and had 11 pins over the slew limit. The repair and touch-up stages were changed (2ad4c63), the clone was moved to that commit, and ``make final vt views`` went on from the repair stage in the same build, the earlier stages' content stamps being unchanged. The views were copied into the clone (``make save-views``), and then ``signoff run --record`` ran on both configurations, followed by every own check, as ``make signoff`` does.

    SIGNOFF PASS illimani_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS illimani_dpd_vt: 29 passed; not applicable: lock, antenna, levels, faults, record

lock is not applicable in a clone outside the project's workspace, and record is not applicable in a run that writes runs/signoff.csv.

The routed database
-------------------

Before repair, the routed database missed setup at SS by 62.0 ps on bank00's inputs. The write data that ``bank_write_init`` selects in all four banks (``u_sequencer.bank_write_init`` through a buffer tree of 512 loads to ``wd_in``) was launched at 293 ps by a free register and captured by bank00's clock at 257 ps, early arrival with derates. At global route every path met setup at SS with at least +10.4 ps. How the 72 ps between the global route's estimate and the routed extraction split between the clock and the data path was not traced. The first repair stage left -39.8 ps.

The repair stage now delays the clock of an SRAM whose inputs miss setup on the routed wires, by BUFx4 delay buffers ahead of its gate, as far as the paths from its outputs allow. On route-8 it put five ahead of bank00's gate and one ahead of bank01's. Its hold repair then inserted 1,244 buffers, and its new route of the whole block ended at +2.9 ps of setup at SS with no slew violation. The touch-up stage, which now also repairs slew, repaired hold at FF from +1.2 to +7.9 ps with 17 buffers.

==========================  =======================  =======================  =========================
Stage of route-8            Setup at SS              Hold at SS / FF          Slew violations
==========================  =======================  =======================  =========================
clock stage (estimate)      +0.2 ps                  +31.3 / +14.8 ps         not read
global route (estimate)     +10.4 ps                 +10.9 / -1.9 ps          not read
detailed route              -62.0 ps                 +16.4 / +0.7 ps          60
first repair (52a7ca0)      -39.8 ps                 +28.9 / +11.9 ps         11
repair (2ad4c63)            +2.9 ps                  +26.8 / +1.2 ps          0
touch-up                    +2.9 ps                  +27.9 / +7.9 ps          0
==========================  =======================  =======================  =========================

Results
-------

=========================================  ==========================  ==========================  ==========================
Figure                                     signoff-6 (route-7), closed  signoff-7, closed           signoff-7, Vt recovery
=========================================  ==========================  ==========================  ==========================
Setup WNS at SS / TT / FF                  +8.5 / +129.0 / +193.2 ps   +2.9 / +152.9 / +211.1 ps   +4.3 / +150.4 / +210.4 ps
Hold WNS at SS / TT / FF                   +28.6 / +19.4 / +12.2 ps    +27.9 / +19.4 / +7.9 ps     +32.9 / +21.4 / +10.6 ps
Core clock mean arrival at SS              267.8 ps                    271.4 ps                    271.1 ps
Core clock skew at SS                      61.6 ps                     59.3 ps                     59.0 ps
Port skew, core_clk (limit 45.2 ps)        27.8 ps                     14.9 ps                     14.8 ps
Clock slew at TT (limit 60 ps)             38.9 ps                     38.6 ps                     38.0 ps
Placed cells                               78,416                      78,365                      78,365
Cell area                                  10,860 um2                  10,758 um2                  10,758 um2
IR drop, VDD / VSS                         2.27 / 2.31%                2.01 / 2.11%                2.00 / 2.09%
Power at TT on the workload                89.3 mW                     72.7 mW                     71.7 mW
Clock / sequential / combinational         7.85 / 8.78 / 15.51 mW      5.78 / 8.76 / 15.15 mW      5.76 / 8.51 / 14.47 mW
Macros                                     57.12 mW                    42.99 mW                    42.99 mW
Leakage at TT                              1.199 mW                    1.194 mW                    1.062 mW
Router markers, judged DRC, LVS            0, 0, clean                 0, 0, clean                 0, 0, clean
=========================================  ==========================  ==========================  ==========================

The worst setup path at SS runs inside the update unit, from ``u_update.valid[1]`` to ``u_update.operand_code[2][4]`` (runs/signoff-7-paths.txt). The worst hold path at FF runs from ``u_bank01.word[49]`` to bank01's ``wd_in[49]``, where bank01's clock was delayed by one buffer. equiv, rtl and gatesim passed with the eight SRAM clock gates in the RTL and the netlist, and the bench passed 16 of 16 items with them. Coverage stayed at 100% of lines and 99.7% of branches, and every drawn mutant was caught.

The macros' 42.99 mW hold the specification's 4 mW per macro that sign-off adds to each instance (32 mW), and 10.99 mW from the SRAM's view, of which the clock pins draw 9.72 mW (``make clock-power``, runs/signoff-7-clock-power.txt). The four table macros are enabled in every cycle of the workload's pass and draw 2.34 mW each on their clock pins, and the four capture macros 0.09 mW each, against 2.98 mW each in release 1.1.

The Vt stage swapped the cells' flavors to SLVT 0.74%, LVT 10.16% and RVT 89.10% (``make vt-shares``). The frozen check of the recovery passed with no change to logic, placement, pins, outline, clock tree or any metal and via layer.

Stage times at 12 threads. The second repair and touch-up ran beside a sign-off power run, and the touch-up's detailed route of 20 cleared nets took 18 minutes:

=============  =======  ===============  =======
Stage          Time     Stage            Time
=============  =======  ===============  =======
synth          82 s     detail_route     1,318 s
global_place   55 s     eco              1,756 s, then 1,759 s
place          435 s    touchup          99 s, then 1,137 s
cts            559 s    final            98 s
global_route   1,713 s  vt               304 s
views          134 s    sign-off, both   about 29 min
=============  =======  ===============  =======

Own checks
----------

========================================  ==========================================================================
Check                                     Result
========================================  ==========================================================================
Scan shift, final and recovered netlist   19 passed, 0 failed on each, chains ordered by clone
Four-state reset (netlist)                3 passed, 0 failed; the RTL run is skipped because Icarus cannot compile rtl/dpd_lane.sv
Floorplan and scan targets                CHECKS PASSED, 54.4% of the L
Congestion map                            mean 10.3%, max 35.4% over all layers, no tile over 80% (runs/route-8-congestion.txt)
Worst paths                               six paths, each slack equal to sign-off's (runs/signoff-7-paths.txt)
Port-register spread                      core 17.3 ps at SS after routing (runs/route-8-port-skew.txt)
Hold buffers by kind                      1,724 after the tree, every one classified (runs/route-8-hold-buffers.txt)
Clock tree                                worst clock-pin slew 53.9 / 38.6 / 34.8 ps at SS / TT / FF (runs/route-8-clock-tree.txt)
Hold pairs before repair                  runs/route-8-hold-pairs.txt
Tree picture                              doc/images/tree-release-1.2.png
Clock power                               5.778 mW in the tree, equal to sign-off's (runs/signoff-7-clock-power.txt)
Timing agreement, closed and Vt           every figure within 0.01 ps of sign-off's (runs/route-8-timing-agreement.txt)
Vt shares, recovered netlist              SLVT 0.74%, LVT 10.16%, RVT 89.10%, pass
========================================  ==========================================================================

Worst paths, clock power and timing agreement first failed, because a first pair of release runs had been started into the sign-off output folders and was stopped (README, Release runs). They were run again on the folders that the release runs then wrote from the same build, and passed. The worst clock-pin slew at FF rose from 31.2 to 34.8 ps, at cap0's gate, while the aim is judged at SS. The committed flow/eco.tcl differs from the one that ran in this build only in the comment above the SRAM clock step, which was corrected after the run.
