vt-eco: Vt recovery
===================

The Vt stage (flow/vt.tcl, ``make vt``) swaps cells between the flavors of one footprint on the closed routed database, by slack, and moves nothing. It first ran as a trial on signoff-4's database (below). In signoff-5 it ran inside ``make signoff`` at commit 8c0b0bc on route-6, and both sign-off configurations passed.

Signoff-5
---------

Vt shares of the placed standard cells, without taps, fill, decap and macros (``make vt-shares`` on vt.v, and scripts/vt_shares.tcl on final.v). The specification asks for at most 32% SLVT and at least 30% RVT, which the closed block already met.

=======  ================  ================
Flavor   Closed (final.v)  After (vt.v)
=======  ================  ================
SLVT     13,117 (16.09%)   625 (0.77%)
LVT      12,548 (15.39%)   7,885 (9.67%)
RVT      55,843 (68.51%)   72,998 (89.56%)
Total    81,508            81,508
=======  ================  ================

==============================================  ==========================  ==========================
Figure                                          Closed (signoff-5)          After (signoff-5, Vt)
==============================================  ==========================  ==========================
Leakage at TT, whole block (sign-off)           1.2008 mW                   1.0640 mW
Leakage at TT, cells without the macros         0.1696 mW                   0.0328 mW
Leakage at SS and 100 C, cells (OpenSTA)        1,140.7 uW                  315.8 uW
Power at TT on the workload (sign-off)          86.83 mW                    85.85 mW
Setup WNS at SS / TT / FF (sign-off)            +7.7 / +152.6 / +216.7 ps   +7.8 / +153.1 / +217.8 ps
Hold WNS at SS / TT / FF (sign-off)             +30.8 / +18.3 / +9.0 ps     +41.2 / +25.9 / +12.4 ps
Lane's tap sum, setup at SS (stage)             +7.73 ps                    +7.83 ps
Banks' one-cycle add, setup at SS (stage)       +20.89 ps                   +15.58 ps
Clock slew at TT (sign-off, limit 60 ps)        59.7 ps                     59.0 ps
==============================================  ==========================  ==========================

The macros' 1.0312 mW of leakage comes from their typical-only view and stays as it is, so the block's leakage at TT fell by 11% and that of the standard cells by 81%. SS leakage at 100 C was read by OpenSTA in the stage from the SS Liberty files with its default activity, because sign-off reports power at TT only. Every leakage figure rests on the SRAM's typical view and is an estimate. The stage swapped 21,693 cells (``frozen``: 0 added, removed or moved, 0 nets rerouted, every metal and via layer unchanged) in 287 s at 12 threads:

    vt: after, 81508 cells: SLVT 625 (0.77%) LVT 7885 (9.67%) RVT 72998 (89.56%)
    vt: after, ss setup WNS 7.83 ps, TNS 0.0 ps, hold WNS 41.17 ps, TNS 0.0 ps
    vt: after, ff setup WNS 196.76 ps, TNS 0.0 ps, hold WNS 11.34 ps, TNS 0.0 ps
    vt: 234882 instances, 0 moved

Trial on signoff-4's database
-----------------------------

A version of the Vt stage close to that of commit 8c0b0bc ran on copies of the database that signoff-4 judged: route-5's final database after the touch-up stage, with the parasitics that the touch-up stage extracted. It ran with ``make vt THREADS=4`` (mk/vt.mk) in a build folder of its own, so no earlier stage was run again, and streamed the GDS as the final stage's GDS is streamed. ``signoff run signoff/illimani_dpd_vt.toml`` then judged the result against the closed database. Earlier trials of the stage stopped on script errors before writing a database, and one finished with a narrower band on input paths (below). The figures here are from the last run.

Method
------

The stage swaps cells between the flavors of one footprint and moves nothing. Before any swap it compares the LEF views of the 202 cells that exist in more than one flavor. They agree in size, site, pins and metal obstructions, and differ only in their Vt implant layers, so every wire stays connected and the recovery needs no routing:

    vt: 202 cells compared across their flavors, 0 differ in size, site, pins or metal obstructions
    vt: 83725 candidate cells, 1001 clock tree cells kept as they are

Clock buffers, clock gates and every other cell on a clock net keep their flavor. The swaps go SLVT to LVT first, which saves about 90% of an SLVT cell's leakage at a small delay, and then LVT to RVT. Each step takes batches of cells whose setup slack at SS is at least 120, 60 and then 30 ps. After a batch, the stage reverts swapped cells on every path that falls under 15 ps of setup slack at SS, 40 ps on paths from input ports, or 10 ps of hold slack at SS or FF, or below its starting slack where it started under those bands. It also reverts drivers whose loads come within 10% of the 320 ps slew limit, and the drivers next to any pin over its slew or capacitance limit. The stage stops with an error if an endpoint still fails, a cell moves, or a slew or capacitance violation is left.

The wider band on input paths followed a first trial with a 15 ps band everywhere. Sign-off then read setup at SS of +4.9 ps, under the closed block's +8.8 ps:

    pass setup/func/SS: 0.004938 ns (at least 0), cap_valid to u_capture.beat_count[8]$_SDFFE_PP0P_/D

The stage had timed that path at +16.8 ps. Sign-off times each corner in a session of its own, and there the input delays count from another register near the mean clock arrival (``u_bank00.delta_held[109]`` on the closed block, at 349.3 ps late at SS), while the stage's session with both corners takes ``u_bank00.word[101]`` at 335.9 ps. With 40 ps on input paths, the same path keeps its slack and sign-off reads +8.9 ps at SS on the lane's tap sum, as the stage does.

Results
-------

Vt shares of the placed standard cells, without taps, fill, decap and macros, from ``make vt-shares`` (scripts/vt_shares.tcl) on final.v and vt.v. The specification's section Sizes and timing budgets asks for at most 32% SLVT and at least 30% RVT. The closed block already met that mix.

=======  ================  ================
Flavor   Closed (final.v)  After (vt.v)
=======  ================  ================
SLVT     13,097 (15.46%)   630 (0.74%)
LVT      12,483 (14.73%)   7,970 (9.41%)
RVT      59,146 (69.81%)   76,126 (89.85%)
Total    84,726            84,726
=======  ================  ================

Leakage and worst slack. TT leakage is sign-off's figure on the workload, from the report of signoff-4 and from this run's. SS leakage at 100 C was read by OpenSTA in the stage itself (``vt: ... ss leakage``) from the SS Liberty files with OpenSTA's default activity, since sign-off reports power only at TT. The macros' leakage comes from their typical-only view at both corners (8 x 128.9 uW), so every leakage figure here is an estimate.

==============================================  ==========================  ==========================
Figure                                          Closed                      After
==============================================  ==========================  ==========================
Leakage at TT, whole block (sign-off)           1.2002 mW                   1.0644 mW
Leakage at TT, cells without macros             0.1690 mW                   0.0332 mW
Leakage at SS and 100 C, cells (OpenSTA)        1,144.1 uW                  324.9 uW
Power at TT on the workload (sign-off)          87.10 mW                    86.12 mW
Setup WNS at SS / TT / FF (sign-off)            +8.8 / +135.1 / +201.2 ps   +8.9 / +135.0 / +200.6 ps
Hold WNS at SS / TT / FF (sign-off)             +16.7 / +13.2 / +6.9 ps     +27.4 / +19.2 / +7.1 ps
Lane's tap sum, setup at SS (stage)             +8.83 ps                    +8.90 ps
Banks' one-cycle add, setup at SS (stage)       +37.14 ps                   +16.02 ps
Slew at SS, worst pin (sign-off, limit 320 ps)  305.1 ps                    304.6 ps
Port skew, core_clk at SS (limit 45.2 ps)       47.33 ps                    47.36 ps
==============================================  ==========================  ==========================

The leakage of the standard cells fell by 80% at TT and 72% at SS. The block's leakage at TT fell by 11%, because the eight macros' 1.0312 mW stays as it is. The worst setup path is still the lane's tap sum (``u_lane.band[7]`` to ``u_lane.sum_a[27]``), whose cells the guard band left alone. The banks' one-cycle add gave up 21 ps of its margin and keeps +16.0 ps.

Cells swapped, by kind, from each cell's first flavor to its last (reports/vt_swaps.txt lists every one). Sign-off counts the same 21,426 cells as resized:

=============  ==========  ==================  ===========  =========
From and to    Flip-flops  Buffers, inverters  Logic gates  Tie cells
=============  ==========  ==================  ===========  =========
SLVT to RVT    2           1,440               6,579        0
SLVT to LVT    7           655                 3,784        0
LVT to RVT     6,477       1,066               1,138        278
=============  ==========  ==================  ===========  =========

The stage took 328 s at 4 threads while another job shared the machine. Its first batch was swapped 116 s in, after reading and timing the database. Streaming and checking the GDS took 12 s more:

    vt: after, ss setup WNS 8.90 ps, TNS 0.0 ps, hold WNS 27.41 ps, TNS 0.0 ps
    vt: after, ff setup WNS 209.02 ps, TNS 0.0 ps, hold WNS 7.12 ps, TNS 0.0 ps
    vt: after, 0 slew, 0 capacitance violations
    vt: 240508 instances, 0 moved
    check_gds: passed

Sign-off
--------

With ``-D out`` set to the stage's build folder, ``signoff run signoff/illimani_dpd_vt.toml -j 4`` judged the recovered database, its GDS and the synthesized netlist, without --record:

    SIGNOFF FAIL illimani_dpd_vt (not signed off): 28 passed; failed: clocks, record; not applicable: antenna, rebuilt, levels, faults

frozen passed all 22 items against the closed database: logic, placement, pins, outline, clock tree and every metal and via layer from M1 to M9 are unchanged, with 0 cells added, removed or moved, 21,426 resized and 0 nets rerouted. equiv proved all 8,811 registers and 111 outputs equal to the synthesized netlist, and gatesim passed 24 of 24 runs. routing (0 markers, opens and shorts), drc (no judged marker, no database wire missing from the GDS), lvs, electrical, ir (2.26% on VDD, 2.16% on VSS) and the goals passed. The leakage goal read 1.0644 mW. That run still had its first bound of 1.10 mW, and the configuration now holds 1.07 mW.

Two checks failed. clocks failed on the port skew at SS that the closed block also misses, 47.36 ps against 45.2 ps (47.33 ps before). The flip-flops' RVT clock pins load the tree 3% less, which moved it by 0.03 ps. record failed because runs/signoff.csv has no rows for this configuration until a run with --record writes them.

A partial run before it (``--only frozen,power,slack,size,goals,bench,placement,electrical,clocks``) gave the same figures.

Vt share check
--------------

The check was seen to fail on a bad input, since the closed netlist meets the mix. On a copy of vt.v with every RVT cell renamed to SLVT it exits 1:

    vt_shares: SLVT  76812 of 84726 cells, 90.66%
    vt_shares: FAIL, SLVT 90.66% is over 32%
    vt_shares: FAIL, RVT 0.00% is under 30%

A netlist cut off in mid-statement exits 2 (``does not end with endmodule``), as does a missing file.

Not run
-------

The hand-off views (Liberty at SS and FF, LEF) were not written from the recovered database. The scan shift simulation, the four-state reset check and the floorplan check were not run on it, because they write into the main build folder. Leakage at SS on the workload was not measured, since the sign-off configuration reports power at TT only. Hold at TT is not timed by the stage, whose session holds SS and FF alone, so sign-off's +19.2 ps is the only TT figure.
