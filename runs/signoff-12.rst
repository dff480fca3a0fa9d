signoff-12: release 1.6, two function faults mended and IRQ_MASKED in the base layers
======================================================================================

Release 1.6 lays the block out again with three RTL changes: the normalization sum of the magnitude unit held in 33 bits, the configuration registers of the slave reset only once no COMMAND is in its data phase, and IRQ_MASKED, which release 1.5 had added by a metal-only ECO, in the base RTL. The flow, constraints, floorplan and limits are those of release 1.5.

Candidate and sign-off
----------------------

Route-16 ran ``make final vt views`` from a fresh clone at f089441 with an empty build folder at the default 12 threads. The flow took 123 minutes, against 73 for route-15, because the bench and mutant runs of the new test cases shared the machine. Its LEF and Liberty views were committed at aec72fa, which changes only the bench, the documents and views/ against f089441, so no flow stage reads a changed file. The build's checkout was then moved to aec72fa and the sign-off part of ``make signoff`` ran on it: ``signoff run --record`` on both configurations at 8 jobs, ``make signoff-vt`` with the Vt shares, and every own check (signoff-12)::

    SIGNOFF PASS illimani_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS illimani_dpd_vt: 29 passed; not applicable: lock, antenna, levels, faults, record

The rebuilt check of the Vt configuration passed there because the committed views come from that same build. The record run (route-17, below) rebuilds them from a fresh clone.

Route-17 is one ``make signoff`` from a fresh clone at aec72fa with an empty build folder at the default 12 threads, the record of release 1.6 (sign-off run signoff-13). Its flow took 122 minutes and the whole run 182 minutes, beside signoff-12's release runs::

    SIGNOFF PASS illimani_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS illimani_dpd_vt: 29 passed; not applicable: lock, antenna, levels, faults, record

It repeated route-16 exactly. vt.def and the views' LEF, Liberty and netlist are byte for byte route-16's, so the rebuilt check compared the committed views with a build of their own. Every sign-off figure equals signoff-12's except the bench's simulation time (6.08 s against 5.87 s closed).

Every own check passed on route-17 too, and their reports equal route-16's but for the times they print, so the reports committed under runs/ are route-16's.

Results
-------

=============================================  ==================  ==================
Figure                                         Closed              Vt
=============================================  ==================  ==================
Setup WNS at SS                                +17.1 ps            +15.1 ps
Hold WNS at SS / TT / FF                       +24.4 / +16.1 /     +25.6 / +17.2 /
                                               +8.6 ps             +10.3 ps
Power at TT on the workload                    72.81 mW            71.85 mW
Leakage at TT                                  1.195 mW            1.062 mW
Mean insertion / skew of the core clock at SS  269.8 / 79.0 ps     269.5 / 78.6 ps
Port skew (sign-off)                           15.7 ps             15.4 ps
Clock slew at TT                               37.7 ps             37.3 ps
Static IR drop, worst rail                     2.37%               2.35%
Placed cells, standard-cell area               76,837, 10,705 um2  76,837, 10,705 um2
=============================================  ==================  ==================

The repair stage read +6.7 ps at SS on the routed database, changed 55 cells and inserted no SRAM clock delay, and the touch-up stage had nothing to repair::

    eco: routed, ss setup WNS 6.7 ps, TNS 0.0 ps, hold WNS -6.1 ps, TNS -6.1 ps
    eco: routed, ff setup WNS 199.1 ps, TNS 0.0 ps, hold WNS -19.9 ps, TNS -19.9 ps
    eco: 55 cells new or changed, wires of 93 nets cleared
    eco: repaired, ss setup WNS 15.7 ps, TNS 0.0 ps, hold WNS 24.4 ps, TNS 0.0 ps
    touchup: nothing to repair

Hold buffers: 1,596 at the tree, 7 at global route, 8 in the repair stage and none in the touch-up, 1,611 in all (runs/route-16-hold-buffers.txt). The capture macros take 81 each after the tree, against about 180 on route-15.

Against release 1.4's base layers (route-15):

===============================================  ===============  ===============  =================
Figure                                           route-15         route-16         Aim
===============================================  ===============  ===============  =================
Setup WNS at SS, routed before repair            -0.9 ps          +6.7 ps          not negative
Largest loss from global route to routed         24.9 ps          33.0 ps          at most 10 ps
Worst clock-pin slew at SS                       58.2 ps          53.2 ps          at most 53.9 ps
Port-register spread at SS                       40.9 ps          15.8 ps          at most 30 ps
Core clock skew at SS                            71.3 ps          79.0 ps          at most 71.6 ps
Hold buffers over all stages                     1,675            1,611            at most 2,000
===============================================  ===============  ===============  =================

Own checks
----------

Every own check passed on route-16: scan shift through the nine chains on the final and the recovered netlist (20 passed each, the 95 spare flip-flops off the chains), the four-state reset check (3 passed), the floorplan and scan targets (55.0% of the L), the congestion map (runs/route-16-congestion.txt), the worst paths (runs/signoff-12-paths.txt), port skew (runs/route-16-port-skew.txt), hold buffers, the clock tree with its hold pairs (runs/route-16-clock-tree.txt, runs/route-16-hold-pairs.txt), the tree picture (doc/images/tree-release-1.6.png), clock power (runs/signoff-12-clock-power.txt, 5.84 mW), timing agreement closed and Vt (runs/route-16-timing-agreement.txt), route correlation (runs/route-16-correlation.txt), the Vt shares and the spares (runs/route-16-spares.txt)::

    route correlation: largest loss -32.96 ps at u_export.g_entry[5].entry[27]$_DFF_P_/D, report in build/flow/reports/route_correlation.txt
    worst clock-pin slew at SS: 53.2 ps at u_update.g_output[15].piece[14]$_DFF_P_/CLK (core_clk)
    PASS timing agreement: every figure within 2.0 ps of sign-off's, at 206 s
    PASS spares: 2185 spares in 95 clusters as inserted in final.odb and vt.odb, in 16 s

Misses
------

Two aims are missed. The largest loss from global route to routed is 33.0 ps, on the export entries' paths from ``u_bank11.word[48]``, which run from the SE arm to the export registers at the notch with 84 ps of slack at global route and 51 ps routed. Of the loss, 12.8 ps is the capture clock and 22.4 ps the data path, of which the net delays are 6.1 ps, so most of it is the cells' delay under the routed loads and slews. The release 1.4 trace found coupling on long M5 to M7 buses to be the cause of such losses (runs/route-12-net-trace.rst).

The core clock skew at SS is 79.0 ps, against the aim of 71.6 ps. The earliest register is the write-select copy ``u_sequencer.bank_write_init[0]`` at 222.2 ps, which the clock stage feeds from the net of bank00's table gate, clocked early for the macro's input hold. The latest are the word registers behind ``u_bank11.u_word_gate.u_icg_clone2`` at 301.2 ps, beside bank11's macro, which is clocked late (309.1 ps). Sign-off's clock checks pass, and no fix was tried, because this release changes only the function.

Release runs
------------

``signoff run --release`` ran on both configurations in route-16's build at aec72fa after signoff-12, each with an output folder of its own, beside route-17::

    SIGNOFF PASS illimani_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS illimani_dpd_vt: 30 passed; not applicable: lock, antenna, levels, faults

A first pair of release runs was started beside route-17's detailed route and stopped by hand after a few minutes, because the two together left under 5 GB of memory free. The pair above was started again once the route had ended.

lock is not applicable in a clone outside the project's workspace; ``signoff lock`` passes in the project.
