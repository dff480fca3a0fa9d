Illimani-DPD
============

Illimani-DPD is the dual-band two-dimensional lookup-table predistortion adapter of a radio-unit transmitter chip. It captures 1,024 aligned pairs of transmitted samples and PA feedback for two bands, trains one 16 x 16 table of complex gains per band and memory tap by per-cell LMS with indirect learning, and exports the trained tables to the forward predistorter that sits in the block's notch. It is one flat ASAP7 block, `illimani_dpd`, with a 904 ps core clock (1.10592 GHz), a 400 MHz AHB-Lite fabric clock and eight `fakeram_256x128` macros. The chip holds four copies.

![Placed layout after the Vt recovery](doc/images/layout.png)

The placement of route-16 after the Vt recovery, drawn from its DEF by `make picture` without fill, decap and taps, with cells coloured by unit and the 95 spare clusters in magenta (S = 231.66 um). The outline is an L, with the forward predistorter's notch (hatched) in the north-east quadrant. The clock tree and the routing congestion of the same run are drawn in doc/images/tree-release-1.6.png and doc/images/congestion.png.

The current release is 1.6. Earlier releases, with their records and the commits that rebuild them, are described in the release notes (doc/releases.rst).

Targets and results
-------------------

Figures name the run that gave them (runs/runs.rst). signoff-12 judged route-16, the candidate of release 1.6, before (closed) and after the Vt recovery (Vt), and the record run route-17 (signoff-13) gave the same figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bit-exact against the reference model | every export beat | 16 of 16 bench items pass | signoff-12 |
| Pass cycles, TAPS = 4 | at most 12,416 | 12,346 | signoff-12 |
| RTL coverage (lines, branches) | 90%, 90% | 100%, 99.7% | signoff-12 |
| Mutants caught | the limits' bars | 100%, control 100% | signoff-12 |
| Gate-level bench, synthesized and final netlist | every run, four starts | 24 of 24, closed and Vt | signoff-12 |
| Registers against the synthesized netlist (equiv) | every register | equiv passed 6 of 6 items, closed and Vt, with the select copies, the clock gate clones and the eight SRAM gates | signoff-12 |
| Core setup at SS, 27 ps uncertainty, 5% OCV | slack not negative | +17.1 ps closed, +15.1 ps Vt | signoff-12 |
| Hold at SS, TT, FF, 8 ps uncertainty | slack not negative | +24.4 / +16.1 / +8.6 ps closed, +25.6 / +17.2 / +10.3 ps Vt | signoff-12 |
| Slew, capacitance, port buffers | the limits | pass | signoff-12 |
| Port skew of the core clock | within 45.2 ps of the mean at every corner | 15.7 ps (worst corner) | signoff-12 |
| Clock slew at TT | at most 60 ps | 37.7 ps closed, 37.3 ps Vt | signoff-12 |
| Static IR drop | 3% per rail | 2.37% closed, 2.35% Vt (worst rail; estimate with the typical SRAM view) | signoff-12 |
| Power at TT on the workload | reported | 72.81 mW closed, 71.85 mW Vt (estimate) | signoff-12 |
| Leakage at TT | below the closed block's | 1.195 mW closed, 1.062 mW Vt (estimate) | signoff-12 |
| Crossings | every synchronizer | pass | signoff-12 |
| Routing, DRC, LVS | clean | 0 router markers, no judged deck marker, 0 shorts and opens | signoff-12 |
| Vt recovery frozen against the closed block | logic, placement, pins, outline, tree, metal | pass: 0 changes to logic, placement, pins, outline, tree and every metal and via layer | signoff-12 |
| Die area | at most 53,670 um2 | 53,666 um2 (231.66 um square bounding the L) | signoff-12 |
| Utilization of the L | 53% at RTL freeze | 55.0% after placement, spares included | route-16 |
| Placed cells | about 50,000 (estimate) | 68,869 synthesized, 76,837 placed with clock, hold and repair buffers and 2,185 spares (sign-off's count) | signoff-12 |

Vt shares of the placed standard cells (scripts/vt_shares.tcl, runs/vt-eco.rst). The specification asks for at most 32% SLVT and at least 30% RVT.

| Flavor | Closed (final.v) | After the recovery (vt.v) |
|---|---|---|
| SLVT | 16.72% | 1.12% |
| LVT | 16.45% | 9.49% |
| RVT | 66.83% | 89.39% |

Cell leakage at SS and 100 C, read by OpenSTA in the Vt stage, fell from 1,095.2 to 291.5 uW (route-16). The spares count as cells, all RVT. The macros' leakage (1.031 mW at TT) rests on their typical view and is not changed by the recovery.

Release 1.6
-----------

Release 1.6 mends two function faults of release 1.5 and lays the block out again, now with IRQ_MASKED in its base layers. It makes four changes:

- **Normalization sum at full scale.** The magnitude unit adds the two products of each part of u in carry-save form. With both feedback parts at -32768 and the gain at -2 - 2j (0x8000_8000), yI*GQ + yQ*GI is exactly +2^31, which the 32-bit sum wrapped to -2^31, so uQ saturated to -32,767 instead of +32,767 and the update took the opposite sign. Each multiplier's rows now sum to its product modulo 2^33, and the four rows, the rounding constant and the correction for the subtracted pair are added in 33 bits, which hold every sum of two products exactly. The squares of the root stage use the low 32 bits as before. The bench case `full_scale` (saturate run) feeds that sample on band A and then on band B, holds the model to the worked values first (u = (0, 32767), node 14, fraction 255), and judges nodes (15, 0) and (14, 0) of band A and (0, 15) and (0, 14) of band B by export. On release 1.5's RTL it fails: "band A I of node (15, 0) exports e020 and of node (14, 0) ffe0, 1fe0 and 0020 expected".
- **COMMAND that ends in a fabric reset.** A COMMAND whose address phase is sampled at the first or second fabric edge after `fabric_rst_n` falls, or a held COMMAND whose PENDING falls as the reset arrives, ends after the synchronized reset has reached the slave. Its snapshot was taken from the configuration as the reset left it, so INIT and PASS ran with the reset values of STEP, GAIN_A, GAIN_B and INIT_GAIN. The slave now resets those four registers only once no COMMAND is in its data phase, one to three fabric cycles later than the rest, and the snapshot takes what software wrote. Every transfer in that window gets ERROR, so no read can see the difference. The bench cases `fabric_command` and `held_command` (fabric reset run) place the address phase at edge 1 and 2 after the fall, and sweep the fall over five offsets at two core phases around a held COMMAND's release. ERROR and OKAY are each held to the response table, and every OKAY is judged by export. On release 1.5's slave both fail: "export after the INIT sampled at edge 1 after fabric_rst_n fell: 256 beats differ from the model, first cell 0 shows 4000000040000000, 1234567812345678 expected".
- **IRQ_MASKED in the base layers.** The RTL and bench patches of release 1.5 are applied to rtl/ and tb/, and the register is synthesized and placed with the rest of the slave. The metal ECO's patches, stage scripts and configuration (eco/, flow/metal_eco.tcl, flow/metal_eco_route.tcl, flow/metal_eco_def.py, mk/eco.mk, mk/metal_eco.mk, eco/illimani_dpd_eco.toml) run at commit f3b39b5. This layout no longer needs them, so they stay in the tree outside the build and CI.
- **Interface document.** It now states the response flags under reset from power-up, the last edge of the ERROR window, the held write whose PENDING falls as the reset arrives, a STATUS read at the edge that ends a COMMAND, stopped clocks, and the bounds of INIT_DONE, the first export beat and the done events.

Its flow ran once as candidate route-16 from a fresh clone at f089441, whose LEF and Liberty views are committed at aec72fa, and signoff-12 ran the sign-off part of `make signoff` in that build at aec72fa: `signoff run --record` on both configurations, the Vt shares and every own check (runs/signoff-12.rst):

    SIGNOFF PASS illimani_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS illimani_dpd_vt: 29 passed; not applicable: lock, antenna, levels, faults, record

The record of release 1.6 is one `make signoff` from a fresh clone at aec72fa with an empty build folder at the default 12 threads (flow run route-17, sign-off run signoff-13). It ran every stage, `signoff run --record` on both configurations and every own check, and repeated route-16 exactly: the Vt database's DEF and the views are byte for byte the same, and every sign-off figure but the simulation time is signoff-12's:

    SIGNOFF PASS illimani_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS illimani_dpd_vt: 29 passed; not applicable: lock, antenna, levels, faults, record

Release 1.6 is commit aec72fa; to rebuild it, check out aec72fa in a clean clone and run `make signoff` with an empty build folder at the default 12 threads. Later commits add its records and change no flow input. Every own check passed, tb/ carries the three new cases, and `signoff lock` passes. signoff/pending is empty.

After signoff-12, `signoff run --release` ran on both configurations in route-16's build at aec72fa, each with an output folder of its own (build/signoff/release_closed, build/signoff/release_vt). They ran beside the record run, whose database is the same byte for byte:

    SIGNOFF PASS illimani_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS illimani_dpd_vt: 30 passed; not applicable: lock, antenna, levels, faults

Each also passed record, which compares the figures with runs/signoff.csv, and goals, which holds the power goals. lock is not applicable in a clone outside the project's workspace.

| Figure | Release 1.4 and 1.5 (signoff-11, route-15) | Release 1.6 (signoff-12, route-16) | Aim |
|---|---|---|---|
| Setup WNS at SS, closed / Vt | +17.0 / +15.2 ps | +17.1 / +15.1 ps | at least +8.5 ps each: met |
| Setup WNS at SS, routed database before repair | -0.9 ps | +6.7 ps | not negative: met |
| Largest setup loss from global route to routed | 24.9 ps | 33.0 ps | at most 10 ps: **missed** |
| Worst clock-pin slew at SS; clock slew at TT | 58.2; 39.9 ps | 53.2; 37.7 ps | at most 53.9 ps; at most 54 ps: met |
| Cells changed by repair; SRAM clock delay buffers; hold buffers over all stages | 49; 0; 1,664 + 5 + 6 + 0 = 1,675 | 55; 0; 1,596 + 7 + 8 + 0 = 1,611 | at most 200; 0; at most 2,000: met |
| Power at TT, closed / Vt; leakage at TT after Vt | 72.83 / 71.88 mW; 1.060 mW | 72.81 / 71.85 mW; 1.062 mW | within 73.0 / 72.0 mW; 1.07 mW: met |
| Hold WNS at SS / TT / FF, closed | +21.1 / +11.5 / +4.2 ps | +24.4 / +16.1 / +8.6 ps | not negative: met |
| Hold WNS at SS / TT / FF, Vt | +29.2 / +19.7 / +9.4 ps | +25.6 / +17.2 / +10.3 ps | not negative: met |
| Mean insertion / skew at SS | 274.9 / 71.3 ps | 269.8 / 79.0 ps | at most 277.8 / 71.6 ps: insertion met, skew **missed** |
| Port-register spread | 40.9 ps | 15.8 ps | at most 30 ps: met |
| Spares: share of standard-cell area; largest row-to-cluster distance; spares changed after insertion | 1.72%; 13.3 um; 0 | 1.72%; 13.4 um; 0 | 1 to 2%; at most 15 um; 0: met |
| Placed cells; Vt shares after recovery (SLVT / LVT / RVT) | 77,059; 0.94 / 9.44 / 89.61% | 76,837; 1.12 / 9.49 / 89.39% | at most 100,000; at most 32% SLVT, at least 30% RVT: met |
| IRQ_MASKED | metal ECO on 29 spares (release 1.5) | in the base layers | bench test irq_masked passes: met |
| Bench cases full_scale, fabric_command, held_command | fail on release 1.5's RTL | pass | pass: met |

The figures are sign-off's except these: the routed slack before repair and the largest loss from `make route-correlation` (runs/route-16-correlation.txt), the worst clock-pin slew and the port-register spread from `make clock-tree` and `make port-skew` (runs/route-16-clock-tree.txt, runs/route-16-port-skew.txt), hold buffers from `make hold-buffers` and the stage logs, and the spares from `make spares` (runs/route-16-spares.txt). Route-16 is the candidate whose views are committed, and the record run route-17 repeats it figure for figure (runs/signoff-12.rst).

The new layout meets two aims that release 1.4 missed, the routed setup before repair and the worst clock-pin slew at SS, and the port-register spread is back within its aim, since no chain ends on a write-select copy in this placement. No flow change was made for them. Two aims are missed:

- **Largest loss from global route to routed.** 33.0 ps, on the export entries' paths from `u_bank11.word[48]` across the SE arm to the notch, with 84 ps of slack at global route and 51 ps routed. Of the loss, 12.8 ps is the capture clock and 22.4 ps the data path, of which 6.1 ps are net delays. The aim has been missed in every release since 1.3, after three attempts, and release 1.4's trace found coupling on long M5 to M7 buses to be the cause (doc/releases.rst, Release 1.4).
- **Core clock skew at SS.** 79.0 ps against 71.6 ps. The earliest register is the write-select copy `u_sequencer.bank_write_init[0]` at 222.2 ps, fed from the net of bank00's table gate, which is clocked early for the macro's input hold. The latest are the word registers beside bank11's macro at 301.2 ps, where the macro is clocked late. Sign-off's clock checks pass. No attempt was made in this release, which changes only the function.

What stays open
---------------

- Two aims are missed, as above: the largest loss from global route to routed (33.0 ps, aim 10 ps) and the core clock skew at SS (79.0 ps, aim 71.6 ps).
- The capture macros' inputs take 81 hold buffers each after the tree, since their pins are on one edge and need hold at every corner.
- The four-state reset check runs on the netlist only, because Icarus 13 cannot compile the lane's RTL (a named assignment pattern and a struct member select).
- The SRAM has a typical-only view, so IR drop, power, leakage and the SRAM arcs of the Liberty models are estimates.
- The placed cell count (76,837 with 2,185 spares) is well above the estimate of about 50,000.
- Release 1.5 had no `make signoff` from an empty build folder at its commit, and release 1.2's rebuild from 08d3d62 was not run (doc/releases.rst).
- The bench does not hold INIT_DONE, the first export beat or the done events to the bounds that the interface document now gives (it waits up to 160 fabric cycles for INIT_DONE). Those bounds were added to the document and not measured here.
- `duplicates` lists the headers of the repair and touch-up stages (seven lines of the same shape), flow/eco.tcl's SRAM delay loop against flow/cts.tcl's insertion loop, and, by shape alone, the metal ECO's routing session against the detailed-route stage, its fault script's input check against the route correlation's, and its views' make rules against those of `make views`. In the bench, the IRQ_MASKED test repeats one seven-line write-and-read sequence of the same shape.
RTL freeze
----------

The RTL is frozen at commit 3b532a6. At freeze the placed cells, taps and macros fill 52.8% of the L's core at S = 231.66 um, a bounding-box die of 231.66 x 231.66 um (53,666 um2). From here an RTL change needs a reason from a report, a review or a failing test. Coverage runs in CI.

One change has been made since: commit 484ea67 takes the three constant top bits of each Booth product as constants in the lane's tap sum, because the rtl check found 12 registers that differed from the RTL at power-up only (runs/synth-3.rst). The function is unchanged, and the bench passes on it. With the mapping change of efedc2f the same outline is 54.4% full after placement.

Own checks
----------

Besides sign-off the project runs its own checks, each of which was seen to fail on a bad input:

| Check | Command | Result |
|---|---|---|
| Scan shift through all nine chains | `make scan-shift`, `make scan-shift-vt` | 20 passed, 0 failed on the final and on the recovered netlist of route-16, with the chains ordered by clone, each scan input buffered and the 95 spare flip-flops off the chains and unconnected |
| Four-state reset simulation (Icarus, netlist) | `make reset-xcheck` | 3 passed, 0 failed on the synthesized netlist of route-16 |
| Floorplan and scan targets | `make check-floorplan` | all items pass on route-16, 55.0% of the L, spares set apart; fails on route-4's placed database, where 2 first stages feed more |
| Congestion picture | `make congestion-map` | no tile over 80% on route-16 (runs/route-16-congestion.txt); fails on a database without routing |
| Worst path excerpts | `make worst-paths` | worst setup and hold path of each corner with both clock paths (runs/signoff-12-paths.txt); fails on a missing corner, report or line it cannot read, or a slack that is not sign-off's |
| Port-register spread by interface | `make port-skew` | core 15.8 ps at SS after routing, capture 15.8, export 7.2 ps, by OpenROAD's extraction (runs/route-16-port-skew.txt) |
| Hold buffers by kind | `make hold-buffers` | 1,596 after the tree, every one classified, 2,185 spares set apart (runs/route-16-hold-buffers.txt); fails on a buffer of unknown kind |
| Clock tree insertion delay, skew, levels and branches | `make clock-tree` | runs/route-16-clock-tree.txt, with each SRAM's gate, each write-select copy beside its macro, and the worst clock-pin slew by corner; fails on a missing database or a clock gate with an open output (runs/tree-2.rst, and an SRAM gate of route-8 in the review table) |
| Hold pairs before repair and their shared clock path | `make hold-pairs` | runs/route-16-hold-pairs.txt, on the clock stage's database before repair |
| Tree picture | `make tree-picture` | doc/images/tree-release-1.6.png; fails on a missing database or an open gate output |
| Flow timing against sign-off | `make timing-agreement`, `make timing-agreement-vt` | runs/route-16-timing-agreement.txt, closed and Vt within 2 ps; fails on a difference over 2 ps or a figure it cannot read |
| Clock power by part of the tree | `make clock-power` | runs/signoff-12-clock-power.txt, 5.84 mW in the tree; fails on a missing file, an unread line, a tree cell without a power figure or a total that is not sign-off's (runs/power-1.rst) |
| Route correlation, global route against routed | `make route-correlation` | runs/route-16-correlation.txt: 261 endpoints, largest loss 33.0 ps, routed worst +6.7 ps before repair; fails on a missing database ("no readable database"), and on a table line that it cannot read (a corrupted line of route-10's routed table: "cannot read line 20") |
| Layer resistance and capacitance fitted to the extraction | `make layer-rc` | runs/route-8-layer-rc.txt and runs/route-9-layer-rc.txt, whose M7 capacitance set the estimate's (flow/wire_rc.tcl); fails on a missing database ("no readable database") |
| Vt shares | `make vt-shares` | pass on route-16's recovered netlist (SLVT 1.12%, RVT 89.39%); fails on a netlist with its RVT cells renamed SLVT (runs/vt-eco.rst) |
| Spare cells | `make spares`, `make spares-fault` | 95 clusters, 2,185 spares as inserted in route-16's closed and Vt databases, 1.72% of the standard-cell area, every row point within 13.4 um (runs/route-16-spares.txt); fails on a copy with one spare moved by a site and on one with a spare input on a functional net (runs/spares-1.rst) |

The floorplan check's test that no chain ends on a synchronizer's first stage passed on place-5, while sign-off's crossings check found chain 5 ending on one. Neither the check nor the stitcher traced a first stage through the scan-mode reset bypass gate. Both now trace up to four levels of gates: the check fails on route-4's placed database and passes on route-5's, and sign-off's crossings check passes on route-5. The SDC sets no clock-path slew limit, so `make clock-tree` reports the worst clock-pin slew at each corner beside sign-off's own clock slew check at TT.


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
| `make eco` | repair as a small ECO on the routed database: reads the detailed-route stage's SPEF, repairs slew, capacitance, setup at SS and hold, clears and routes only the changed cells' nets, stops above 200 changed cells, extracts and times again; an SRAM clock delay only as a last resort that its log names |
| `make touchup` | slew and hold repair on the repaired route, rerouting only the nets whose pins changed |
| `make final` | final database and GDS of the closed block |
| `make vt` | Vt recovery on the closed database: cells swapped between flavors by slack, no cell moved, no wire changed |
| `make views`, `make save-views` | hand-off views of the recovered block (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC), and the copy of LEF and Liberty into views/ |
| `make picture` | doc/images/layout.png from the recovered DEF |
| `make spares`, `make spares-fault` | the spare clusters of the closed and recovered databases against the placement database, and two faulted copies on which it must fail |
| `make signoff` | every stage from an empty build folder, the Vt recovery and its views, `signoff run --record` on the closed block and on its recovery, and the own checks |
| `make signoff-vt` | sign-off of the recovered block and its Vt shares |
| `make clock-tree`, `make hold-pairs`, `make tree-picture` | the clock tree's insertion delay and skew at SS, TT and FF, the hold pairs before repair, and its picture |
| `make clock-power` | the clock tree's power by part, from the last sign-off run's power by instance |
| `make timing-agreement`, `make timing-agreement-vt` | the flow's worst slack against the last sign-off run's, at every corner |
| `make route-correlation` | every endpoint within 50 ps of the worst at SS, timed on the global-route database and on the routed database before repair, with its move split into launch clock, capture clock and data and the nets that moved most |
| `make layer-rc` | resistance and capacitance per layer and via fitted to the routed database's extraction, against the estimate's layer values |

The flow runs at 12 threads unless THREADS says otherwise, the count at which the recorded runs were made. Routing results can depend on the thread count, so repeat a run at the same count.

`build/` may be a link to a cache folder. Every stage restarts only when the content of its inputs changes.

The metal ECO of release 1.5 (`make eco-source`, `make eco-synth`, `make metal-eco`, `make metal-eco-views`, `make signoff-eco`) runs at commit f3b39b5, where the Makefile includes mk/eco.mk and mk/metal_eco.mk. From release 1.6 the base layers carry its change, and the Makefile no longer includes them.

Documents
---------

The specification (doc/plan.rst) gives the function, arithmetic, schedule, clocking and floorplan. The interface (doc/interface.rst) gives what is seen at the ports and registers. The release notes (doc/releases.rst) describe each release before the current one and how to rebuild it. The review table (doc/design_review.rst) lists the plan's review findings and the runs that cover them. The integration guide (doc/integration.rst) gives the outline, pins, supply, clocks, port budgets, scan and views that chip integration needs.
