Signoff-8 to signoff-10: release 1.3
=====================================

Release 1.3 took three builds, each a ``make signoff`` from a fresh clone with an empty build folder at the default 12 threads. Each ran every stage, ``signoff run --record`` on the closed block and on its Vt recovery, and every own check.

=============  ===========  =========  ==============================================================
Sign-off run   Flow run     Commit     Verdict
=============  ===========  =========  ==============================================================
signoff-8      route-9      f22ea99    FAIL: electrical (scan_in[8] without a port buffer), both configurations; rebuilt (release 1.2's views), Vt
signoff-9      route-10     bf23253    FAIL: structure (each scan input's net misnamed behind its new buffer), both configurations; rebuilt (release 1.2's views), Vt
(none)         route-11     61a1932    stopped in the clock stage once signoff-9's fault was found
signoff-10     route-12     5d867fd    PASS, both configurations
=============  ===========  =========  ==============================================================

signoff-8 and signoff-9 failed on faults of the flow, which runs/margin-1.rst describes with what the two builds showed about the routed margin. 61a1932 committed route-10's Liberty views, so that the Vt configuration's rebuilt check compares release 1.3's models, and 5d867fd corrected the scan input's net names on top of it. Route-12 is the release's build.

The record run
--------------

``make signoff`` ran from a fresh clone at commit 5d867fd with an empty build folder at the default 12 threads, from synthesis to the last own check, without a stop or a resumed stage. Its two sign-off runs, with ``--record``:

    SIGNOFF PASS illimani_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS illimani_dpd_vt: 29 passed; not applicable: lock, antenna, levels, faults, record

lock is not applicable in a clone outside the project's workspace, and record is not applicable in a run that writes runs/signoff.csv. The Vt configuration's rebuilt check passed: the LEF and both Liberty views that route-12 wrote are byte for byte those committed from route-10's build. Every figure of route-12 that this record and runs/margin-1.rst give equals route-10's; the two flows differ only in the names of the nine scan input nets.

Stages of route-12
------------------

================================  ================  ================  ================  ===========
Stage                             Setup at SS       Hold at SS / FF   Hold buffers      Time
================================  ================  ================  ================  ===========
synthesis to placement            -                 -                 -                 10.2 min
clock stage (estimate)            -0.7 ps           +32.7 / +14.9 ps  1,788             6.9 min
global route, before its repair   -34.5 ps          +29.1 / +5.7 ps   -
global route (estimate)           +10.9 ps          +28.4 / +8.2 ps   3                 9.4 min
detailed route, before repair     -7.2 ps           +11.7 / +2.7 ps   -                 18.4 min
repair (small ECO)                +16.6 ps          +23.5 / +7.9 ps   12                16.3 min
touch-up                          +16.6 ps          +23.7 / +7.9 ps   0                 1.1 min
final, Vt recovery, views         -                 -                 -                 6.7 min
sign-off, closed                  +16.6 ps          +23.7 / +7.9 ps   -                 10.5 min
sign-off, Vt recovery             +15.1 ps          +29.7 / +8.2 ps   -                 12 min
================================  ================  ================  ================  ===========

The repair stage found 24 slew violations and 132 endpoints inside its setup margin of 16.1 ps (the closed aim of 8.5 ps and 7.6 ps for rerouted wires). repair_design resized 2 cells and inserted 26 buffers, repair_timing resized 19 cells for setup and inserted 12 hold buffers, and no SRAM clock delay was needed. It counted 57 cells new or changed, under its stop of 200, cleared the wires of 83 nets, and routed them with no marker left. Extracted again, every endpoint met setup and hold at SS and FF. The touch-up stage found nothing to repair. Over all stages the flow inserted 1,803 hold buffers.

Results
-------

=========================================  ==========================  ==========================  ==========================
Figure                                     signoff-7, closed           signoff-10, closed          signoff-10, Vt recovery
=========================================  ==========================  ==========================  ==========================
Setup WNS at SS / TT / FF                  +2.9 / +152.9 / +211.1 ps   +16.6 / +143.2 / +205.8 ps  +15.1 / +142.7 / +205.7 ps
Hold WNS at SS / TT / FF                   +27.9 / +19.4 / +7.9 ps     +23.7 / +13.8 / +7.9 ps     +29.7 / +16.7 / +8.2 ps
Core clock mean arrival at SS              271.4 ps                    272.9 ps                    272.7 ps
Core clock skew at SS                      59.3 ps                     60.0 ps                     59.9 ps
Port skew, core_clk (limit 45.2 ps)        14.9 ps                     19.0 ps                     18.8 ps
Clock slew at TT (limit 60 ps)             38.6 ps                     38.7 ps                     38.3 ps
Placed cells (sign-off's count)            78,365                      74,949                      74,949
Cell area                                  10,758 um2                  10,534 um2                  10,534 um2
IR drop, worst rail                        2.11%                       2.03%                       2.01%
Power at TT on the workload                72.7 mW                     72.68 mW                    71.73 mW
Clock / sequential / combinational         5.78 / 8.76 / 15.15 mW      5.70 / 8.92 / 15.09 mW      5.67 / 8.66 / 14.42 mW
Macros                                     42.99 mW                    42.98 mW                    42.98 mW
Leakage at TT                              1.194 mW                    1.191 mW                    1.061 mW
Router markers, judged DRC, LVS            0, 0, clean                 0, 0, clean                 0, 0, clean
=========================================  ==========================  ==========================  ==========================

The worst setup path at SS now runs inside the update unit from ``u_update.step_unit[1][0]`` to ``u_update.g_output[1].piece[14]`` (+16.6 ps), and the worst hold path at SS and TT from ``scan_in[1]`` to ``u_sequencer.feed_delay[0]`` (runs/signoff-10-paths.txt). equiv, rtl and gatesim passed with the select copies in the RTL and both netlists, the bench passed 16 of 16 items, coverage stayed at 100% of lines and 99.7% of branches, and every drawn mutant was caught.

The Vt stage swapped the cells' flavors to SLVT 1.05%, LVT 9.85% and RVT 89.11% (``make vt-shares``), from 16.78%, 16.88% and 66.34% in the closed netlist, and the recovery's frozen check passed with no change to logic, placement, pins, outline, clock tree or any metal and via layer.

Release runs
------------

After the record run, ``signoff run --release`` ran on both configurations in the record's clone and build folder at 5d867fd, one after the other, each with an output folder of its own (build/signoff/release_closed, build/signoff/release_vt); the first ran while the record's own checks were still reading its folders:

    SIGNOFF PASS illimani_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS illimani_dpd_vt: 30 passed; not applicable: lock, antenna, levels, faults

Both runs also passed record, which compares the figures with runs/signoff.csv as the record run wrote it, and goals, which holds the power goals. The recovery's rebuilt check passed on the committed views. lock is not applicable in a clone outside the project's workspace. signoff/pending is empty.
