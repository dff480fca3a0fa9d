signoff-11: release 1.4, spare cells in the base layers
=======================================================

One ``make signoff`` ran from a fresh clone at eb82d91 with an empty build folder at the default 12 threads (flow run route-15). It built every stage, the Vt recovery and the views, ran ``signoff run --record`` on both configurations and then every own check, ``make spares`` among them. The flow took 73 minutes, and the whole run 116 minutes::

    SIGNOFF PASS illimani_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS illimani_dpd_vt: 29 passed; not applicable: lock, antenna, levels, faults, record

Candidates
----------

Two candidate builds came first. Route-13 (d8b6fa7) estimated the clock wires at the routed clock nets' 53.8 ohm/um with vias in every stage after the tree, and its hold repair at the tree inserted 2,277 buffers, against 1,788 on route-12 under the M5 estimate, which had needed only 15 more after routing. It was stopped in global route. Route-14 (3415ef3) sizes the tree with the routed figure and times it with the M5 estimate, and inserted 1,664. Its closed sign-off failed two checks::

    FAIL  grid         6 of 7 items passed
            fail pins: 4180 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_000_aoi22_0/VDD, ...
    ERROR ir           the current of spare_000_aoi22_0, spare_000_oai21_0, spare_000_aoi21_0 and 2087 more cannot be counted

global_connect leaves the supply pins of a dont_touch cell on no net, and the 2,090 logic spares and ties were dont_touch before the placement stage's global_connect. The spares now have their supplies connected before dont_touch is set (b209c64). That changes no placement, route or timing: route-15 repeats route-14 figure for figure, and rebuilt route-14's LEF and Liberty, committed at eb82d91, byte for byte. The ECO of release 1.5 was tried on route-14's Vt database before this run (runs/eco-1.rst).

Results
-------

=============================================  ==================  ==================
Figure                                         Closed              Vt
=============================================  ==================  ==================
Setup WNS at SS                                +17.0 ps            +15.2 ps
Hold WNS at SS / TT / FF                       +21.1 / +11.5 /     +29.2 / +19.7 /
                                               +4.2 ps             +9.4 ps
Power at TT on the workload                    72.83 mW            71.88 mW
Leakage at TT                                  1.191 mW            1.060 mW
Mean insertion / skew of the core clock at SS  274.9 / 71.3 ps     274.6 / 71.0 ps
Port skew (sign-off)                           40.9 ps             40.6 ps
Clock slew at TT                               39.9 ps             39.5 ps
Static IR drop, worst rail                     2.03%               2.02%
Placed cells, standard-cell area               77,059, 10,718 um2  77,059, 10,718 um2
=============================================  ==================  ==================

The repair stage read -0.9 ps at SS on the routed database, changed 49 cells and inserted no SRAM clock delay, and the touch-up stage had nothing to repair. Hold buffers: 1,664 at the tree, 5 at global route, 6 in the repair stage and none in the touch-up, 1,675 in all (runs/route-15-hold-buffers.txt).

Own checks
----------

Every own check passed: scan shift through the nine chains on the final and the recovered netlist (20 passed each, the 95 spare flip-flops off the chains and unconnected), the four-state reset check (3 passed), the floorplan and scan targets, the congestion map, the worst paths (runs/signoff-11-paths.txt), port skew (runs/route-15-port-skew.txt), hold buffers, the clock tree with its hold pairs (runs/route-15-clock-tree.txt, runs/route-15-hold-pairs.txt), the tree picture (doc/images/tree-release-1.4.png), clock power (runs/signoff-11-clock-power.txt, 5.84 mW), timing agreement closed and Vt (runs/route-15-timing-agreement.txt), route correlation (runs/route-15-correlation.txt), the Vt shares and ``make spares`` (runs/route-15-spares.txt)::

    PASS vt.odb: spare share of the standard-cell area 1.72%, aim 1 to 2% (184.2 of 10718.0 um2, taps, fill and decap left out)
    PASS vt.odb: largest distance from a row to a spare 13.34 um, aim at most 15 um (at (131.92, 25.52) um, to the centre of the nearest spare cell)
    PASS spares: 2185 spares in 95 clusters as inserted in final.odb and vt.odb, in 11 s

Misses
------

The routed slack before repair (-0.9 ps) and the largest loss from global route to routed (24.9 ps) miss their aims, as do the worst clock-pin slew at SS (58.2 ps at cap0's clock gate) and the port-register spread (40.9 ps, scan chain 6 ending on the write-select copy ``bank_write_init[2]``). The release notes' Release 1.4 section gives each cause. lock is not applicable in a clone outside the project's workspace; ``signoff lock`` passes in the project.
