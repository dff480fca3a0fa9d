signoff-4: route-5 after the touch-up stage
===========================================

The touch-up stage (flow/touchup.tcl, commit aceac0a) ran on route-5's repaired database in the build folder of signoff-3, with ``make final views THREADS=12``. It took 2,077 s, most of it in the detailed router. final, GDS and views followed. Then ``signoff run signoff/illimani_dpd.toml -j 12 --record`` ran at commit 44ed388, whose pending list holds only the port-skew row. No stage before the touch-up was run again. The full rebuild from an empty folder is signoff-3 (runs/signoff-3.rst).

Touch-up
--------

The stage read route-5's routed database as the router wrote it, and took the repair stage's extracted parasitics by read_spef:

    touchup: routed, ss setup WNS 8.7 ps, TNS 0.0 ps, hold WNS -2.6 ps, TNS -3.2 ps
    touchup: routed, ff setup WNS 208.9 ps, TNS 0.0 ps, hold WNS -6.9 ps, TNS -11.1 ps
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    touchup: 5 cells new or changed, wires of 0 nets cleared
    touchup: 0 violations left
    touchup: repaired, ss setup WNS 8.8 ps, TNS 0.0 ps, hold WNS 16.7 ps, TNS 0.0 ps
    touchup: repaired, ff setup WNS 209.0 ps, TNS 0.0 ps, hold WNS 6.9 ps, TNS 0.0 ps
    touchup: repaired, 0 slew, 0 capacitance violations

The stage cleared no wires, though it compares every net's pins before and after the repair. The buffers' nets held no wire by then, so the resizer had already taken the wires of the nets that it split. The router's first pass over the whole block reported 483 violations, and it ended with 0. Sign-off then read the same hold figures as the stage, and found no router marker, open or short.

A first trial of the stage compared only cells, not net pins. It was stopped before routing, and its result was not used.

Sign-off
--------

    SIGNOFF OPEN illimani_dpd (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  =========================================  ===================  ===================
Check                       Figure                                     signoff-3            signoff-4
==========================  =========================================  ===================  ===================
setup, SS                   WNS                                        +8.7 ps              +8.8 ps
hold, SS / TT / FF          WNS                                        -2.6 / -2.9 / -6.9   +16.7 / +13.2 / +6.9 ps
clocks                      port skew, core_clk, SS (limit 45.2 ps)    47.2 ps, 41 over     47.3 ps, 42 over (open)
clocks                      clock slew, TT (limit 60 ps)               45.4 ps              45.4 ps
routing                     router markers, opens, shorts              0, 0, 0             0, 0, 0
drc, lvs                    judged deck markers; shorts and opens      0; 0 and 0           0; 0 and 0
gatesim                     synthesized and final netlist              24 of 24             24 of 24
ir                          static drop, VDD / VSS                     2.28% / 2.18%        2.28% / 2.18%
power                       TT, workload                               87.1 mW              87.1 mW
placement                   placed cells, cell area                    84,721, 11,214 um2   84,726, 11,214 um2
==========================  =========================================  ===================  ===================

The record check was not applicable, because the run wrote its 14 figures to runs/signoff.csv with --record. Every other check passed, and the one open item is listed in signoff/pending.

Open: port skew
---------------

At SS the export output registers (``u_export.exp_data[*]``) are clocked up to 369.2 ps, against a mean of 321.9 ps over the 236 core port registers. That is 47.3 ps from the mean, against a window of 45.2 ps. At TT and FF they are within it (32.1 and 23.6 ps). The tree builder does not balance port registers against each other. The export registers sit at the notch's inside corner, at the far end of the core tree. A repair needs a step after the tree that moves the port registers' leaves toward the mean, before timing repair: an earlier tap for the export registers, or delay for the early ones. It would take a new run from the tree onward, about 1 hour 50 minutes. This was not run.

Own checks on the touched-up database
-------------------------------------

Run with ``make scan-shift worst-paths congestion-map`` after the sign-off run:

- scan shift: 19 passed, 0 failed on the final netlist (9 chains, 8,811 flops).
- worst paths: runs/signoff-4-paths.txt (setup +8.8 ps at SS; hold +16.7, +13.2 and +6.9 ps at SS, TT and FF).
- congestion map: the same as route-5's to the tenth of a percent (at most 34.8% over all layers, no tile over 80%).

The floorplan check and the four-state reset check read the placed database and the synthesized netlist, which the touch-up does not change. Their results are signoff-3's. The routed picture in the README is route-5's from signoff-3, drawn before the touch-up, which added 5 cells.
