signoff-3: the first full make signoff, route-5
===============================================

``make signoff THREADS=12 SIGNOFF_JOBS=14`` ran at commit 19b9c1e from an empty build folder: every stage from synthesis to GDS and views (route-5), then ``signoff run signoff/illimani_dpd.toml -j 14 --record`` and the project's own checks. It took 2 hours 6 minutes to the views, and sign-off 9 minutes more. The commit carried three changes over route-4: the stitcher traces a first stage through gates, the repair stage writes its database before extraction, and setup repair has a margin of 10 ps at global route and 5 ps in the repair stage. It also carried the bench change that judges the AHB response once the first reset has ended.

Stage times and figures
-----------------------

==============  =======  ============================================================================
Stage           Time     Figures (SS unless named)
==============  =======  ============================================================================
synth           66 s     68,376 cells
place           334 s    WNS +3.4 ps, TNS 0; 70,770 cells
cts             368 s    setup 0.0 ps, hold +15.8 ps (SS) and +9.5 ps (FF); 5,496 hold endpoints repaired
global_route    1,496 s  before repair -25.6 ps; after: setup +0.2 ps, hold -2.0 ps (SS), -14.5 ps (FF); overflow 0; 84,515 cells
detail_route    1,833 s  0 violations left
eco             2,315 s  routed: setup -10.3 ps, hold -4.4 ps (SS), -9.2 ps (FF), 13 slew; 233 cells new or changed;
                         repaired and rerouted: setup +8.7 ps, hold -2.6 ps (SS), -6.9 ps (FF), 0 slew; 0 violations
final           72 s     cell area 22,631 um2 with fill (43%)
==============  =======  ============================================================================

Sign-off
--------

    SIGNOFF FAIL illimani_dpd (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Of the six failed checks, routing, drc, lvs and record failed only on stale rows of signoff/pending that this run had closed: each of their own items passed.

- routing: 0 router markers, 0 opens and 0 shorts over 85,949 signal nets (signoff-2: about 27,000 markers). Before this run, the routing check alone on route-4's database before its repair stage (``signoff run --only routing -D stage=detail_route``) also read 0 markers. The markers of signoff-2 therefore came from writing the repair stage's database after extract_parasitics, which drops the router's patches, as the command's layout help says.
- drc: 258 rules ran on 116 of 576 windows with no judged marker. 82,765 markers lie in the 16 rules that stock blocks break too. No database wire is missing from the GDS.
- lvs: 0 shorts and 0 opens over 85,951 nets, and every port has its label.
- record: 14 figures were written to runs/signoff.csv. They were not compared, since the record row was still pending.
- crossings pass. The stitcher now keeps the first stages of u_fabric_reset_to_core and u_core_reset_to_fabric ahead of their next stages, with 109 register chains across clocks in place of 107.
- gatesim passes 24 of 24 on the synthesized and the final netlist, from three random starts and from all ones.
- setup passes: +8.7 ps at SS, on ``u_export.arrive_select[2][0]`` to ``u_export.g_entry[2].entry[5]``.
- hold misses by 2.6 ps at SS, 2.9 ps at TT and 6.9 ps at FF. The misses are 2 or 3 endpoints in each mode, all of them scan inputs (QN to SI) between update and lane registers. The repair stage had repaired them with a 12 ps margin on its estimated wires, and then its full reroute moved them.
- clocks: port skew at SS on core_clk is 47.2 ps against 45.2 ps. The 41 registers over are export output registers (``u_export.exp_data[38]`` at 368.4 ps against a mean of 321.2 ps). The same registers are within the window at TT (32.1 ps) and FF (23.6 ps). Clock slew is 45.4 ps at TT against 60 ps.
- Other figures: IR drop 2.28% on VDD and 2.18% on VSS, and power 87.1 mW at TT. Both are estimates on the SRAMs' typical view. Line coverage is 100% and branch coverage 99.7%. Mutants: 30 of 30 and 20 of 20 caught. The rtl check proved 9,013 of 9,028 registers, and none differ.

Own checks in the same make signoff
-----------------------------------

- scan shift: 19 passed, 0 failed on the final netlist (9 chains, 8,811 flops).
- four-state reset: 3 passed on the synthesized netlist. The RTL step is skipped, because Icarus cannot compile rtl/dpd_lane.sv.
- floorplan check: all items pass on route-5's placed database, including "no chain ends on or leaves a first stage across clocks" (109 first stages). The same check fails on route-4's placed database, where 2 first stages feed more.
- congestion map: at most 34.8% over all layers, and no tile over 80% (runs/route-5-congestion.txt).
- worst paths: runs/signoff-3-paths.txt.

The make target exited with status 1, because sign-off failed.
