Illimani-DPD
============

Illimani-DPD is the dual-band two-dimensional lookup-table predistortion adapter of a radio-unit transmitter chip. It captures 1,024 aligned pairs of transmitted samples and PA feedback for two bands, trains one 16 x 16 table of complex gains per band and memory tap by per-cell LMS with indirect learning, and exports the trained tables to the forward predistorter that sits in the block's notch. It is one flat ASAP7 block, `illimani_dpd`, with a 904 ps core clock (1.10592 GHz), a 400 MHz AHB-Lite fabric clock and eight `fakeram_256x128` macros. The chip holds four copies.

Release 1.0
-----------

Release 1.0 is signed off. One `make signoff` from a clean clone at commit 8c0b0bc (flow run route-6, sign-off run signoff-5, runs/signoff-5.rst) gave **SIGNOFF PASS** for the closed block `illimani_dpd` (27 checks passed) and for its Vt recovery `illimani_dpd_vt` (28 checks passed), and every own check passed. The hand-off LEF and Liberty models of that run are committed in views/ and compared by the recovery's `rebuilt` check. `signoff run --release` on both configurations is recorded below under Release runs.

Layout
------

![Placed layout after the Vt recovery](doc/images/layout.png)

The placement of route-6 after the Vt recovery, drawn from its DEF by `make picture` without fill, decap and taps, with cells coloured by unit (S = 231.66 um). The outline is an L, with the forward predistorter's notch (hatched) in the north-east quadrant. The capture macros stand in two facing columns on the west edge, bank00 and bank01 in the NW arm and bank10 and bank11 in the SE arm.

![Routing congestion](doc/images/congestion.png)

Track usage of route-6 in 5 um tiles on M2 to M7 (`make congestion-map`): 10.9% on average, at most 34.2% over all layers and 64.9% on one layer (M6), with no tile over 80% (runs/route-6-congestion.txt).

Targets and results
-------------------

Figures name the run that gave them (runs/runs.rst). signoff-5 judged route-6 at commit 8c0b0bc, before (closed) and after the Vt recovery (Vt).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bit-exact against the reference model | every export beat | 16 of 16 bench items pass | signoff-5 |
| Pass cycles, TAPS = 4 | at most 12,416 | 12,346 | signoff-5 |
| RTL coverage (lines, branches) | 90%, 90% | 100%, 99.7% | signoff-5 |
| Mutants caught | the limits' bars | 100%, control 100% | signoff-5 |
| Gate-level bench, synthesized and final netlist | every run, four starts | 24 of 24, closed and Vt | signoff-5 |
| Registers against the synthesized netlist (equiv) | every register | 8,811 of 8,811 proved, closed and Vt | signoff-5 |
| Core setup at SS, 27 ps uncertainty, 5% OCV | slack not negative | +7.7 ps closed, +7.8 ps Vt | signoff-5 |
| Hold at SS, TT, FF, 8 ps uncertainty | slack not negative | +30.8 / +18.3 / +9.0 ps closed, +41.2 / +25.9 / +12.4 ps Vt | signoff-5 |
| Slew, capacitance, port buffers | the limits | pass | signoff-5 |
| Port skew of the core clock at SS, TT, FF | within 45.2 ps of the mean | 23.1 / 19.7 / 18.6 ps | signoff-5 |
| Clock slew at TT | at most 60 ps | 59.7 ps closed, 59.0 ps Vt (0.3 ps to spare) | signoff-5 |
| Static IR drop | 3% per rail | 2.26% VDD, 2.24% VSS (Vt, estimate with the typical SRAM view) | signoff-5 |
| Power at TT on the workload | reported | 86.8 mW closed, 85.8 mW Vt (estimate) | signoff-5 |
| Leakage at TT | below the closed block's | 1.201 mW closed, 1.064 mW Vt (estimate) | signoff-5 |
| Crossings | every synchronizer | pass | signoff-5 |
| Routing, DRC, LVS | clean | 0 router markers, no judged deck marker, 0 shorts and opens | signoff-5 |
| Vt recovery frozen against the closed block | logic, placement, pins, outline, tree, metal | pass: 21,693 cells resized, 0 moved, 0 nets rerouted | signoff-5 |
| Die area | at most 53,670 um2 | 53,666 um2 (231.66 um square bounding the L) | signoff-5 |
| Utilization of the L | 53% at RTL freeze | 54.4% after placement | route-6 |
| Placed cells | about 50,000 (estimate) | 68,376 synthesized, 81,508 placed with taps, hold and repair buffers | signoff-5 |

Vt shares of the placed standard cells (scripts/vt_shares.tcl, runs/vt-eco.rst). The specification asks for at most 32% SLVT and at least 30% RVT.

| Flavor | Closed (final.v) | After the recovery (vt.v) |
|---|---|---|
| SLVT | 16.09% | 0.77% |
| LVT | 15.39% | 9.67% |
| RVT | 68.51% | 89.56% |

Cell leakage at SS and 100 C, read by OpenSTA in the Vt stage, fell from 1,140.7 to 315.8 uW. The macros' leakage (1.031 mW at TT) rests on their typical view and is not changed by the recovery.

Release runs
------------

After the views were committed (76fb1cd), `signoff run --release` ran on both configurations on route-6's build folder:

    SIGNOFF PASS illimani_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS illimani_dpd_vt: 30 passed; not applicable: lock, antenna, levels, faults

Both runs also passed record, which compares the figures with runs/signoff.csv, and the recovery's rebuilt check passed on the committed views. lock is not applicable in a clone outside the project's workspace. signoff/pending is empty.

What stays open:

- The clock slew at TT passes with 0.3 ps to spare on one register of the update unit.
- The four-state reset check runs on the netlist only, because Icarus 13 cannot compile the lane's RTL (a named assignment pattern and a struct member select).
- The SRAM has a typical-only view, so IR drop, power, leakage and the SRAM arcs of the Liberty models are estimates.
- The placed cell count (81,508) is well above the estimate of about 50,000.
- A touch-up stage with nothing to repair copies the database with its old date, so make reruns it (about a minute, same result) when a later target depends on it.

RTL freeze
----------

The RTL is frozen at commit 3b532a6. At freeze the placed cells, taps and macros fill 52.8% of the L's core at S = 231.66 um, a bounding-box die of 231.66 x 231.66 um (53,666 um2). From here an RTL change needs a reason from a report, a review or a failing test. Coverage runs in CI.

One change has been made since: commit 484ea67 takes the three constant top bits of each Booth product as constants in the lane's tap sum, because the rtl check found 12 registers that differed from the RTL at power-up only (runs/synth-3.rst). The function is unchanged, and the bench passes on it. With the mapping change of efedc2f the same outline is 54.4% full after placement.

Own checks
----------

Besides sign-off the project runs its own checks, each of which was seen to fail on a bad input:

| Check | Command | Result |
|---|---|---|
| Scan shift through all nine chains | `make scan-shift`, `make scan-shift-vt` | 19 passed, 0 failed on the final and on the recovered netlist of route-6 |
| Four-state reset simulation (Icarus, netlist) | `make reset-xcheck` | 3 passed, 0 failed on the synthesized netlist of route-6 |
| Floorplan and scan targets | `make check-floorplan` | all items pass on route-6, 54.4% of the L; fails on route-4's placed database, where 2 first stages feed more |
| Congestion picture | `make congestion-map` | no tile over 80% on route-6; fails on a database without routing |
| Worst path excerpts | `make worst-paths` | runs/signoff-5-paths.txt; fails on a missing report |
| Port-register spread by interface | `make port-skew` | core 24.5 / 18.6 / 17.7 ps at SS / TT / FF after routing (runs/route-6-port-skew.txt) |
| Hold buffers by kind | `make hold-buffers` | 6,136 after the tree, every one classified (runs/route-6-hold-buffers.txt); fails on a buffer of unknown kind |
| Vt shares | `make vt-shares` | pass on route-6's recovered netlist; fails on a netlist with its RVT cells renamed SLVT (runs/vt-eco.rst) |

The floorplan check's test that no chain ends on a synchronizer's first stage passed on place-5, while sign-off's crossings check found chain 5 ending on one. Neither the check nor the stitcher traced a first stage through the scan-mode reset bypass gate. Both now trace up to four levels of gates: the check fails on route-4's placed database and passes on route-5's, and sign-off's crossings check passes on route-5. The SDC sets no clock-path slew limit, so no clock-pin slew script is needed beside sign-off's own clock slew check.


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
| `make final` | final database and GDS of the closed block |
| `make vt` | Vt recovery on the closed database: cells swapped between flavors by slack, no cell moved, no wire changed |
| `make views`, `make save-views` | hand-off views of the recovered block (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC), and the copy of LEF and Liberty into views/ |
| `make picture` | doc/images/layout.png from the recovered DEF |
| `make signoff` | every stage from an empty build folder, `signoff run --record` on the closed block and on its recovery, and the own checks |
| `make signoff-vt` | sign-off of the recovered block and its Vt shares |

The flow runs at 12 threads unless THREADS says otherwise, the count at which the recorded runs were made. Routing results can depend on the thread count, so repeat a run at the same count.

`build/` may be a link to a cache folder. Every stage restarts only when the content of its inputs changes.

Documents
---------

The specification (doc/plan.rst) gives the function, arithmetic, schedule, clocking and floorplan. The interface (doc/interface.rst) gives what is seen at the ports and registers. The review table (doc/design_review.rst) lists the plan's review findings and the runs that cover them. The integration guide (doc/integration.rst) gives the outline, pins, supply, clocks, port budgets, scan and views that chip integration needs.
