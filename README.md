Illimani-DPD
============

Illimani-DPD is the dual-band two-dimensional lookup-table predistortion adapter of a radio-unit transmitter chip. It captures 1,024 aligned pairs of transmitted samples and PA feedback for two bands, trains one 16 x 16 table of complex gains per band and memory tap by per-cell LMS with indirect learning, and exports the trained tables to the forward predistorter that sits in the block's notch. It is one flat ASAP7 block, `illimani_dpd`, with a 904 ps core clock (1.10592 GHz), a 400 MHz AHB-Lite fabric clock and eight `fakeram_256x128` macros. The chip holds four copies.

Layout
------

![Routed layout](doc/images/routed.png)

The routed and filled layout of run route-5 (S = 231.66 um, commit 19b9c1e), drawn from its GDS by scripts/layout_picture.py. The outline is an L, with the forward predistorter's notch (hatched) in the north-east quadrant. The capture macros stand in two facing columns on the west edge, bank00 and bank01 in the NW arm and bank10 and bank11 in the SE arm. The placed layout of run place-2 is in doc/images/placed.png.

![Routing congestion](doc/images/congestion.png)

Track usage of route-5 in 5 um tiles on M2 to M7 (``make congestion-map``): 10.9% on average, at most 34.8% over all layers and 64.7% on one layer (M6), with no tile over 80% (runs/route-5-congestion.txt).

Targets and results
-------------------

Figures name the run that gave them (runs/runs.rst) and the commit it was built from.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bit-exact against the reference model | every export beat | 12 of 12 bench runs pass | signoff-4 (RTL 484ea67) |
| Pass cycles, TAPS = 4 | at most 12,416 | 12,346 | signoff-4 |
| RTL coverage (lines, branches) | 90%, 90% | 100%, 99.7% | signoff-4 |
| Mutants caught | the limits' bars | 30 of 30, control 20 of 20 | signoff-4 |
| Gate-level bench, synthesized and final netlist | every run, four starts | 12 of 12 and 12 of 12 | signoff-4 |
| Registers against the RTL (rtl check) | every register | pass, none differ (9,013 of 9,028 proved) | signoff-4 |
| Setup at SS after placement | WNS no worse than -45 ps | +3.0 ps | place-5 (efedc2f) |
| Core setup at SS, 27 ps uncertainty, 5% OCV | slack not negative | +8.8 ps | signoff-4 (route-5 after touch-up) |
| Hold at SS, TT, FF, 8 ps uncertainty | slack not negative | +16.7 / +13.2 / +6.9 ps | signoff-4 |
| Slew, capacitance, port buffers | the limits | pass | signoff-4 |
| Clock port skew, clock slew | sign-off's windows | 47.3 ps against 45.2 ps (core, SS, export registers), open; clock slew 45.4 ps, pass | signoff-4 |
| Static IR drop | 3% per rail | 2.28% VDD, 2.18% VSS (estimate, typical SRAM view) | signoff-4 |
| Power at TT on the workload | reported | 87.1 mW (estimate) | signoff-4 |
| Crossings | every synchronizer | pass | signoff-4 |
| Routing, DRC, LVS | clean | pass: 0 router markers, no judged deck marker, 0 shorts and opens | signoff-4 |
| Utilization of the L | 53% at RTL freeze | 54.4% after placement at S = 231.66 um | place-5 |
| Placed cells | about 50,000 (estimate) | 68,376 synthesized, 84,726 placed with taps, hold and repair buffers | synth-3, signoff-4 |
| Vt mix after recovery | SLVT at most 32%, RVT at least 30% | not run | |

The design is not signed off. The first full `make signoff` from an empty build folder (route-5 and sign-off run signoff-3 at commit 19b9c1e, runs/signoff-3.rst) reached GDS and views. It ended SIGNOFF FAIL with 23 checks passed, and hold short by up to 6.9 ps on 3 scan-input paths. The touch-up stage then repaired those paths on the routed database. Its sign-off run signoff-4 (runs/signoff-4.rst) ends **SIGNOFF OPEN with 27 checks passed**, and one item is open. At SS, the export output registers behind their clock gate are 47.3 ps from the core port registers' mean arrival, against a window of 45.2 ps. They are inside the window at TT and FF. The item stands in signoff/pending. Setup (+8.8 ps), hold (+6.9 ps at FF), routing, DRC, LVS, crossings, the gate-level runs, IR drop and every other check pass. The Vt recovery ECO has not been run.

RTL freeze
----------

The RTL is frozen at commit 3b532a6. At freeze the placed cells, taps and macros fill 52.8% of the L's core at S = 231.66 um, a bounding-box die of 231.66 x 231.66 um (53,666 um2). From here an RTL change needs a reason from a report, a review or a failing test. Coverage runs in CI.

One change has been made since: commit 484ea67 takes the three constant top bits of each Booth product as constants in the lane's tap sum, because the rtl check found 12 registers that differed from the RTL at power-up only (runs/synth-3.rst). The function is unchanged, and the bench passes on it. With the mapping change of efedc2f the same outline is 54.4% full after placement.

Own checks
----------

Besides sign-off the project runs its own checks, each of which was seen to fail on a bad input:

| Check | Command | Result |
|---|---|---|
| Scan shift through all nine chains | `make scan-shift` | 19 passed, 0 failed on the final netlist of route-5 before (signoff-3) and after the touch-up (signoff-4) |
| Four-state reset simulation (Icarus, netlist) | `make reset-xcheck` | 3 passed, 0 failed on the synthesized netlist of route-5 (19b9c1e) |
| Floorplan and scan targets | `make check-floorplan` | all items pass on the placed database of route-5; fails on route-4's, where 2 first stages feed more |
| Congestion picture | `make congestion-map` | no tile over 80% on route-5; fails on a database without routing |
| Worst path excerpts | `make worst-paths` | runs/signoff-4-paths.txt; fails on a missing report |

The floorplan check's test that no chain ends on a synchronizer's first stage passed on place-5, while sign-off's crossings check found chain 5 ending on one. Neither the check nor the stitcher traced a first stage through the scan-mode reset bypass gate. Both now trace up to four levels of gates: the check fails on route-4's placed database and passes on route-5's, and sign-off's crossings check passes on route-5. The SDC sets no clock-path slew limit, so no clock-pin slew script is needed beside sign-off's own clock slew check.

The four-state reset check runs on the netlist only, because Icarus 13 cannot compile the lane's RTL (a named assignment pattern and a struct member select).

Tools
-----

The project needs Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff` command, which is the project's sign-off. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

Tests
-----

Run the tests with:

    make ci

This runs the reference model's self-checks, `signoff run signoff/illimani_dpd.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint, macro and supply checks in both modes, `signoff run --early` on the placed database, and the floorplan and scan target check. It ends with a line `N passed, N failed`.

Build
-----

| Command | Result |
|---|---|
| `make synth` ... `make place` | one stage each, with a database under build/flow |
| `make ci-place` | the flow through global placement and its checks |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make report-units` | cells by unit and floorplan region |
| `make cts`, `make global_route`, `make detail_route` | clock tree, global and detailed route |
| `make eco` | repair on the routed database from extracted parasitics, routed again where it changed anything |
| `make touchup` | hold repair on the repaired route, rerouting only the nets whose pins changed |
| `make final`, `make views` | final database, GDS and hand-off views |
| `make signoff` | every stage from an empty build folder, `signoff run --record`, and the own checks |

`build/` may be a link to a cache folder. Every stage restarts only when the content of its inputs changes.

Documents
---------

The specification (doc/plan.rst) gives the function, arithmetic, schedule, clocking and floorplan. The interface (doc/interface.rst) gives what is seen at the ports and registers. The review table (doc/design_review.rst) lists the plan's review findings and the runs that cover them.
