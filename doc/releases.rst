Illimani-DPD releases
=====================

Each release below is a commit that one ``make signoff`` rebuilds from an empty build folder at the default 12 threads, except where its section says otherwise. Figures name the run that gave them (runs/runs.rst).

Release 1.5
-----------

Release 1.5 adds the read-only register IRQ_MASKED (offset 0x02C, IRQ_STATUS AND IRQ_ENABLE in bits [5:0]) by a metal-only ECO on release 1.4's base layers. The base RTL, testbench and flow stay as release 1.4 has them, so make rebuilds release 1.4's database. The change is a patch in eco/: the RTL and bench patches, which ``make eco-source`` applies to a copy under build/eco/src, and the gate-level patch that ``make metal-eco`` maps onto the spare cells nearest the register slave. The stage connects 29 spares in four clusters 8.9 to 21.2 um from the read data register, routes the 61 changed nets on M2 to M4 in a scratch session with every other net held, and splices the wiring into the database. The ECO's configuration ``illimani_dpd_eco`` reads the patched copy's design and bench, the patched RTL's synthesis (``make eco-synth``) as its reference, and freezes the base layers, pins, outline, ports, clock tree and every layer from V4 up against release 1.4's Vt database. From release 1.5 the committed views/ are the ECO's (``make metal-eco-views``), and their rebuilt check stands in the ECO's configuration (runs/eco-1.rst). These scripts, patches and the ECO's configuration (eco/illimani_dpd_eco.toml from release 1.6) run at commit f3b39b5. From release 1.6 the base layers carry IRQ_MASKED, so they are outside the build and CI.

The ECO was run on release 1.4's record database, a copy of route-15's build folder, first at commit a376604 and, after a fix, at f3b39b5, whose views/ are that build's. Its sign-off ran at f3b39b5 (eco-1, runs/eco-1.rst)::

    SIGNOFF PASS illimani_dpd_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

Release 1.5 is commit f3b39b5. One ``make signoff`` from an empty build folder at that commit builds release 1.4's database, the ECO and every configuration; that run was not made, so release 1.5 rests on route-15's base database, which the same flow at eb82d91 built, and on the ECO stage run once on it. The release runs below were made in that build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (signoff-11)
     - Release 1.5 (ECO on route-15)
     - Aim
   * - Setup WNS at SS, Vt / ECO
     - +15.2 ps
     - +15.2 ps
     - at least +8.5 ps: met
   * - Hold WNS at SS / TT / FF
     - +29.2 / +19.7 / +9.4 ps
     - +29.2 / +19.7 / +9.4 ps
     - not negative: met
   * - Power at TT; leakage at TT
     - 71.88 mW; 1.060 mW
     - 71.88 mW; 1.060 mW
     - within 72.0 mW; 1.07 mW: met
   * - Paths into the patched read data inputs, setup at SS / hold at FF
     - none
     - +445.1 / +73.2 ps (the stage's own timing)
     - not negative: met
   * - ECO: cells added, removed, moved or resized (frozen figures)
     - none
     - 0, 0, 0, 0; 61 nets rerouted
     - 0: met
   * - ECO: layers changed
     - none
     - M1 to M4 and V1 to V3; frozen passes on V4 to M9
     - M1 to M4 and V1 to V3 only: met
   * - Spares used
     - none
     - 29 in four clusters, 8.9 to 21.2 um from the read data register
     - two or three clusters: **missed** (four)
   * - Bench test of IRQ_MASKED
     - fails on release 1.4's RTL
     - passes, 1,675 reads checked
     - pass


The first ECO run left one minimum-area marker on M4, where the trim of the hrdata[0] input net had dropped the M4 wire under a V4 via (sign-off's routing check: ``rules/Min_Area/M4: 1``). The trim now keeps the wire under any via to V4 and above, and the rerun has no marker (runs/eco-1.rst).

Release 1.4
-----------

Release 1.4 adds spare cells to the base layers, with the RTL, testbench, clocks, outline, floorplan and limits of release 1.3. Its record is one ``make signoff`` from a fresh clone at commit eb82d91 with an empty build folder at the default 12 threads (flow run route-15, sign-off run signoff-11, runs/signoff-11.rst). It ran every stage, ``signoff run --record`` on both configurations and every own check, ``make spares`` among them::

    SIGNOFF PASS illimani_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS illimani_dpd_vt: 29 passed; not applicable: lock, antenna, levels, faults, record

Release 1.4 is commit eb82d91; to rebuild it, check out eb82d91 in a clean clone and run ``make signoff`` with an empty build folder at the default 12 threads. tb/ is unchanged from release 1.3, and ``signoff lock`` passes. The committed views of release 1.4 come from route-14, a candidate whose flow differs from eb82d91's only in when the spares' supply pins are connected, and route-15 rebuilt them byte for byte. The ECO of release 1.5 was tried on route-14 before the record run.

- **Spare cells.** The placement stage inserts 95 clusters right after global placement, on a triangular grid of 24 um pitch over the rows of the L, with clusters added where a row point was out of reach. Each holds 20 RVT logic cells (inverters, buffers of hold size and larger, three NAND2 and three NOR2, two AND2 and two OR2, AOI21, OAI21, AOI22, OAI22 and XOR2), one scan flip-flop and its own tie cells, with every input on the tie-low cell and every output open. The spares are legalized once and set FIXED, the logic spares and ties are dont_touch, and the Vt stage leaves them out. The specification gives the mix and its reasons (Floorplan, Spare cells). ``make spares`` lists the clusters and fails on a spare that was resized, moved, removed or connected after insertion. It failed on copies with one spare moved by a site and one connected to a functional net (runs/spares-1.rst).
- **Own checks.** The floorplan check, the scan shift check, the hold-buffer count, the clock tree report and the clock power report set the spare prefix apart, and require spare flip-flops to be off the chains with every input tied low.
- **Clock tree sizing.** The tree's buffers are sized with the routed clock nets' wire figures, 53.8 ohm/um with their vias, and the tree is timed with the M5 estimate as before. Route-13 used the routed figure for all timing after the tree as well, and its hold repair at the tree inserted 2,277 buffers against route-14's 1,664.
- **Clean-up.** The repair and touch-up stages share one legalize-clear-route step, one database read and one write-extract step. The layer fit and the route correlation share one database read, and the placement stage buffers both kinds of scan port in one loop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff-10, route-12)
     - Release 1.4 (signoff-11, route-15)
     - Aim
   * - Setup WNS at SS, closed / Vt
     - +16.6 / +15.1 ps
     - +17.0 / +15.2 ps
     - at least +8.5 ps each: met
   * - Setup WNS at SS, routed database before repair
     - -7.2 ps
     - -0.9 ps
     - not negative: **missed**
   * - Largest setup loss from global route to routed
     - 21.7 ps
     - 24.9 ps
     - at most 10 ps: **missed**
   * - Worst clock-pin slew at SS; clock slew at TT
     - 60.0; 38.7 ps
     - 58.2; 39.9 ps
     - at most 53.9 ps: **missed**; at most 54 ps: met
   * - Cells changed by repair; SRAM clock delay buffers; hold buffers over all stages
     - 57; 0; 1,788 + 3 + 12 + 0 = 1,803
     - 49; 0; 1,664 + 5 + 6 + 0 = 1,675
     - at most 200; 0; at most 2,000: met
   * - Power at TT, closed / Vt; leakage at TT after Vt
     - 72.68 / 71.73 mW; 1.061 mW
     - 72.83 / 71.88 mW; 1.060 mW
     - within 73.0 / 72.0 mW; 1.07 mW: met
   * - Hold WNS at SS / TT / FF, closed
     - +23.7 / +13.8 / +7.9 ps
     - +21.1 / +11.5 / +4.2 ps
     - not negative: met
   * - Hold WNS at SS / TT / FF, Vt
     - +29.7 / +16.7 / +8.2 ps
     - +29.2 / +19.7 / +9.4 ps
     - not negative: met
   * - Mean insertion / skew at SS
     - 272.9 / 60.0 ps
     - 274.9 / 71.3 ps
     - at most 277.8 / 71.6 ps: met
   * - Port-register spread
     - 19.0 ps
     - 40.9 ps
     - at most 30 ps: **missed**
   * - Spares: share of standard-cell area; largest row-to-cluster distance; spares changed after insertion
     - none
     - 1.72%; 13.3 um; 0
     - 1 to 2%; at most 15 um; 0: met
   * - Placed cells; Vt shares after recovery (SLVT / LVT / RVT)
     - 74,949; 1.05 / 9.85 / 89.11%
     - 77,059 (2,185 spares); 0.94 / 9.44 / 89.61%
     - at most 100,000; at most 32% SLVT, at least 30% RVT: met


The figures are sign-off's (signoff-11) except these: the routed slack before repair and the largest loss from ``make route-correlation`` (runs/route-15-correlation.txt), the worst clock-pin slew from ``make clock-tree`` (runs/route-15-clock-tree.txt), hold buffers from ``make hold-buffers`` and the stage logs, and the spares from ``make spares`` (runs/route-15-spares.txt).

Four aims were missed:

- **Routed setup before repair and the largest loss from global route to routed.** Both were attempted three times: the select copies and small repair (route-9), the fitted layer capacitance (route-10, route-12), and in this release a trace of the loss to its cause and a trial of a fix. The trace (runs/route-12-net-trace.rst) compared the estimate's and the extraction's networks pin by pin on the net that moved most, and on nine more. Resistance, via stacks at the pins, pin capacitance and the delay calculator agree within a ps. The loss comes from coupling capacitance: long data buses on M5 to M7 with neighbours on both sides carry 8 to 20% more capacitance routed than any layer value gives them (3 to 17 ps a net), and the extractor's lumping adds 0.3 to 3 ps. A non-default rule of double spacing on M5 to M7 for long data nets within 100 ps of setup was tried on route-12's clock-stage database. On every long net the rule stops global route (GRT-0229 at the capture buses), so it can only cover selected nets. With it the routed database met setup before repair (+0.57 ps, route-12 -7.2 ps), but the largest loss grew to 29.0 ps (runs/route-12-spacing-correlation.txt), so the rule is not in the flow. The best figures are the trial's +0.57 ps before repair and route-12's 21.7 ps of loss. The repair stage still closes setup at +17.0 ps.
- **Worst clock-pin slew at SS.** 58.2 ps at cap0's clock gate (60.0 ps on route-12), in one attempt. The tree is now sized with the routed clock wire resistance, but the SRAM clock gates are hung on the tree after it is sized (flow/cts.tcl), so the BUFx8 of the second level that drives cap0's and cap1's gates 38 um away is sized without them. Sizing the drivers again once the SRAM gates are hung is the next step.
- **Port-register spread.** 40.9 ps at SS, against 19.0 ps on route-12. Scan chain 6 ends on the write-select copy ``u_sequencer.bank_write_init[2]``, which the clock stage feeds from the net of bank10's table gate, ahead of the tree's mean. On route-15 that gate hangs on a third-level trunk net, so the copy's clock arrives 45 ps before the mean; on route-12 it hung behind SRAM delay buffers and arrived 21.5 ps early. The copies should be kept off the ends of the chains in the stitching. The scan ports are timed at 100 MHz in shift mode, where the spread costs nothing, and sign-off's port checks pass.

Release runs of releases 1.4 and 1.5
------------------------------------

After release 1.4's record run, ``signoff run --release`` ran on both configurations in the record's clone and build folder at eb82d91, one after the other, each with an output folder of its own (build/signoff/release_closed, build/signoff/release_vt)::

    SIGNOFF PASS illimani_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS illimani_dpd_vt: 30 passed; not applicable: lock, antenna, levels, faults

After the ECO's sign-off, ``signoff run --release`` ran on ``illimani_dpd_eco`` in the release 1.5 build at f3b39b5, with an output folder of its own (build/signoff/release_eco)::

    SIGNOFF PASS illimani_dpd_eco: 30 passed; not applicable: lock, antenna, levels, faults

Each run also passed record, which compares the figures with runs/signoff.csv as the record run wrote it, and goals, which holds the power goals. lock is not applicable in a clone outside the project's workspace; ``signoff lock`` passes in the project. signoff/pending is empty.

Release 1.3
-----------

Release 1.3 recovers the routed setup margin at its causes, with the function, clocks, outline, floorplan and limits of release 1.2. Its record is one ``make signoff`` from a fresh clone at commit 5d867fd with an empty build folder at the default 12 threads (flow run route-12, sign-off run signoff-10, runs/signoff-8.rst). It ran every stage, ``signoff run --record`` on both configurations and every own check::

    SIGNOFF PASS illimani_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS illimani_dpd_vt: 29 passed; not applicable: lock, antenna, levels, faults, record

Release 1.3 is commit 5d867fd; to rebuild it, check out 5d867fd in a clean clone and run ``make signoff`` with an empty build folder at the default 12 threads. Its records follow in later commits, which change no flow input. Two earlier builds of release 1.3 failed sign-off on faults of the flow, which are fixed: route-9 (f22ea99) left scan_in[8] without a port buffer, and route-10 (bf23253) misnamed the scan inputs' nets behind their new buffers. Their routed margins are recorded in runs/margin-1.rst. The committed Liberty views come from route-10's build, whose flow is that of 5d867fd but for the net names, and route-12 rebuilt them byte for byte.

Release 1.2's routed database had missed setup at SS by 62.0 ps, where global route had estimated +10.4 ps. ``make route-correlation`` traced that loss on release 1.2's own databases (runs/route-8-correlation.txt, runs/margin-1.rst). Three select registers each drove more than a hundred loads through a buffer tree, and those trees' routed wires came out up to 80 ps slower than their estimate, through the vias along their load paths. A fit of wire resistance and capacitance to the extraction (``make layer-rc``) showed that the estimate's layer resistances were not the cause of the trees' loss; its M7 capacitance, 20% below the extraction, came to the fore once the trees were gone (route-9). Five changes make the release:

- **Select copies (RTL).** ``bank_write_init`` now has one copy for each bank, the update's operand select one for each of its six units, and the lane's band select one for each part of its tap sum. Synthesis keeps them apart and counts them, and assertions in the RTL compare each copy with the register that it replaces. The write-select copies are free registers with the reset and input of the single register. The clock stage feeds each from the net that feeds its bank's table gate and places it beside that gate, and ``make clock-tree`` lists each copy's arrival and hold slack beside its macro's.
- **Repair as a small ECO.** The detailed-route stage writes its extraction in its own session. The repair stage reads it, repairs to the closed aim of 8.5 ps plus the largest net move that the correlation measured outside the three trees (7.6 ps), clears and routes only the nets of the cells that it changed, stops above 200 changed cells, and extracts and times every endpoint again. Delaying an SRAM's clock is a last resort that its log names.
- **Hold at global route.** Global route repairs hold to the routed stages' 8 ps. At 18 ps a trial inserted 3,075 hold buffers there.
- **Layer capacitance from the extraction.** With the trees gone, the largest moves were on long M6 and M7 nets, and ``make layer-rc`` found the estimate's M7 capacitance 20% below the extraction on route-9. The layout stages' estimate now takes the fitted capacitance of M2, M3, M4 and M7 (flow/wire_rc.tcl), and keeps the platform's resistances, which make up for the vias that it does not count.
- **Scan input buffers.** The placement stage buffers each scan input as it buffers each scan output. Route-9's sign-off found scan_in[8] without a buffer, because the chains are stitched after the ports are buffered and only hold repair had buffered the other scan inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-7, route-8)
     - Release 1.3 (signoff-10, route-12)
     - Aim
   * - Setup WNS at SS, closed / Vt
     - +2.9 / +4.3 ps
     - +16.6 / +15.1 ps
     - at least +8.5 ps each: met
   * - Setup WNS at SS, routed database before repair
     - -62.0 ps
     - -7.2 ps (+1.3 ps on route-9)
     - not negative: **missed**
   * - Largest setup loss from global route to routed, endpoints within 50 ps of the worst
     - not measured then; 94.5 ps by ``make route-correlation`` on route-8
     - 21.7 ps (29.5 ps on route-9)
     - at most 10 ps: **missed**
   * - SRAM clock delay buffers inserted by repair
     - 6
     - 0
     - 0: met
   * - Cells changed by repair
     - 1,375
     - 57
     - at most 200: met
   * - Hold buffers over all stages (tree + global route + repair + touch-up)
     - 1,724 + 69 + 1,244 + 17 = 3,054
     - 1,788 + 3 + 12 + 0 = 1,803
     - at most 2,000: met
   * - Power at TT, closed / Vt; leakage at TT after Vt
     - 72.7 / 71.7 mW; 1.062 mW
     - 72.68 / 71.73 mW; 1.061 mW
     - within 73.0 / 72.0 mW; 1.07 mW: met
   * - Hold WNS at SS / TT / FF, closed
     - +27.9 / +19.4 / +7.9 ps
     - +23.7 / +13.8 / +7.9 ps
     - not negative: met
   * - Hold WNS at SS / TT / FF, Vt
     - +32.9 / +21.4 / +10.6 ps
     - +29.7 / +16.7 / +8.2 ps
     - not negative: met
   * - Clock slew at TT; worst clock-pin slew at SS
     - 38.6; 53.9 ps
     - 38.7; 60.0 ps
     - at most 54 ps: met; no worse than 53.9 ps: **missed**
   * - Core clock mean insertion / skew at SS
     - 271.4 / 59.3 ps
     - 272.9 / 60.0 ps
     - at most 277.8 / 71.6 ps: met
   * - Port-register spread at SS
     - 14.9 ps
     - 19.0 ps
     - at most 30 ps: met


Hold buffers are counted by ``make hold-buffers`` on the clock stage's database (runs/route-12-hold-buffers.txt) and from the later stages' logs. The largest loss and the routed slack before repair are from ``make route-correlation`` (runs/route-12-correlation.txt, runs/route-10-correlation.txt, runs/route-9-correlation.txt); route-12 repeats route-10 figure for figure. The worst clock-pin slew is from ``make clock-tree`` (runs/route-12-clock-tree.txt), and the other figures are sign-off's (signoff-10).

Three aims were missed. The first two were attempted twice (route-9 with the select copies and the small repair, route-10 and route-12 with the fitted capacitance, runs/margin-1.rst), not three times; the clock-pin slew was not attempted in this release:

- **Routed setup before repair.** Route-9 met it with +1.3 ps; route-12, with the fitted capacitance, misses it by 7.2 ps, on bank01's write data. Global route now reads -34.5 ps before its own repair, against -24.3 ps on route-9 with the platform's capacitance, and repairs to +10.9 ps either way; the routed database then loses up to 21.7 ps against it. The write-select copy's own buffer tree (52 and 336 loads on its two largest nets) still gains 55 to 90% of resistance on the routed wires, in vias.
- **Largest loss from global route to routed.** 29.5 ps on route-9 and 21.7 ps on route-12, against 10 ps. On the long nets that move most, routed resistance and capacitance are within 15% of the estimate, and yet the routed net delay comes out 5 to 9 ps longer. The layer values do not account for that part, and its cause was not traced in this release.
- **Worst clock-pin slew at SS.** 60.0 ps at cap0's clock gate, against release 1.2's 53.9 ps (60.2 ps on route-9). cap0's and cap1's gates hang on a BUFx8 of the tree's second level (clkbuf_trunk2_02) 38 um away. The tree sizes its buffers by the clock wires' M5 estimate, 19.3 ohm/um, while the routed clock nets carry 53.8 ohm/um counting their vias (runs/route-9-layer-rc.txt). Sign-off's clock slew at TT, 38.7 ps, is within its limit.

The release ships, since everything that release 1.2 signs off passes: SIGNOFF PASS on both configurations, every own check, the Vt shares, the die area and the power goals, and the rebuilt views.

Release 1.2
-----------

Release 1.2 recovers power at the function, clocks, outline, floorplan and limits of release 1.1. One ``make signoff`` from a clean clone at commit 52a7ca0 built the flow (route-8) through the touch-up stage and stopped in the Vt stage, because bank00's inputs missed setup. The repair and touch-up stages were changed (2ad4c63), and the same build went on from the repair stage at that commit. Sign-off run signoff-7 (runs/signoff-7.rst) then gave **SIGNOFF PASS** for the closed block ``illimani_dpd`` and for its Vt recovery ``illimani_dpd_vt``, and every own check passed. ``signoff run --release`` then passed on both configurations (runs/signoff-7.rst).

Three changes make the release:

- **SRAM clock gates.** Each ``dpd_sram`` gates its macro's clock with a ``dpd_clock_gate`` of its own, enabled by the signal that drives ce_in, with ``scan_en`` as test enable. The macro's view charges 1.345 pJ on each clock edge whatever ce_in does, and a capture macro is accessed about one cycle in 48 during a pass. ce_in stays connected, so the macro never depends on the gate. This is an RTL change after freeze, made for release 1.1's power report by instance (runs/power-1.rst). The clock stage sizes each gate to ICGx8DC, places it beside the macro's clock pin and feeds it from a tree net within 45 um, as early as the macro's input hold needs and setup allows.
- **A tree sized to its loads.** Clones of one to four registers are merged into a neighbouring clone of the same gate. Every clone, tap, free-register buffer and lower trunk buffer starts at its smallest size and steps up until the slew at its loads at SS is within its level's limit. A port register that ends up over 20 ps early gets a delay buffer of its own. runs/tree-3.rst records the trials.
- **Scan order by clone.** After the tree, flow/scan_order.tcl stitches each chain again, so that the flops of one clone follow each other and a hop between clones goes from a later clock arrival to an earlier one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-6)
     - Release 1.2 (signoff-7)
     - Aim
   * - Power at TT on the workload, closed
     - 89.3 mW
     - 72.7 mW
     - at most 78 mW: met
   * - clock / sequential / combinational / macros
     - 7.85 / 8.78 / 15.51 / 57.12 mW
     - 5.78 / 8.76 / 15.15 / 42.99 mW
     -
   * - Clock tree power at TT
     - 7.85 mW
     - 5.78 mW
     - at most 6.8 mW: met
   * - Power at TT, Vt
     - 88.3 mW
     - 71.7 mW
     -
   * - Hold buffers after the tree, all
     - 3,016
     - 1,724
     - at most 1,800: met
   * - of which on scan hops across branches / within one branch
     - 1,521 / 170
     - 170 / 107
     - at most 300 together: met
   * - of which functional / shared / input ports
     - 493 / 227 / 605
     - 799 / 26 / 622
     -
   * - Hold buffers inserted by every stage (tree, global route, repair, touch-up)
     - 3,016 + 2,658 + 9 + 0 = 5,683
     - 1,724 + 69 + 1,244 + 17 = 3,054
     -
   * - Setup WNS at SS, closed / Vt
     - +8.5 / +8.7 ps
     - +2.9 / +4.3 ps
     - at least +7.7 ps: **missed**
   * - Hold WNS at SS / TT / FF, closed
     - +28.6 / +19.4 / +12.2 ps
     - +27.9 / +19.4 / +7.9 ps
     - not negative: met
   * - Hold WNS at SS / TT / FF, Vt
     - +41.0 / +24.8 / +10.0 ps
     - +32.9 / +21.4 / +10.6 ps
     - not negative: met
   * - Clock slew at TT, closed
     - 38.9 ps
     - 38.6 ps
     - at most 54 ps: met
   * - Worst clock-pin slew at SS
     - 56.8 ps
     - 53.9 ps
     - not above 56.8 ps: met
   * - Port-register spread at SS
     - 27.8 ps
     - 14.9 ps
     - at most 30 ps: met
   * - Core clock mean insertion / skew at SS
     - 267.8 / 61.6 ps
     - 271.4 / 59.3 ps
     - at most 277.8 / 71.6 ps: met
   * - Placed cells, cell area
     - 78,416, 10,860 um2
     - 78,365, 10,758 um2
     -
   * - Leakage at TT, closed / Vt
     - 1.199 / 1.061 mW
     - 1.194 / 1.062 mW
     -
   * - IR drop, VDD / VSS, closed
     - 2.27 / 2.31%
     - 2.01 / 2.11%
     - at most 3%


Insertion delay and skew are sign-off's figures at SS over the core registers, midway between early and late arrival. Hold buffers are counted by ``make hold-buffers`` on the clock stage's database (runs/route-8-hold-buffers.txt), and the clock tree's power by part by ``make clock-power`` (runs/signoff-7-clock-power.txt). Power, leakage and IR drop rest on the SRAM's typical view. The workload's pass keeps the four table macros enabled in every cycle, so their gates save little there, and the capture macros' clock pins now draw 0.09 mW each against 2.98 mW.

One aim was missed. Setup at SS closed with +2.9 ps, against an aim of at least +7.7 ps, on a path inside the update unit (u_update.valid[1] to u_update.operand_code[2][4]). The repair stage repairs setup to a 5 ps margin and then routes the whole block again. On route-8 it changed 1,375 cells, against 129 on route-7. 1,244 of them are hold buffers that it inserted once bank00's clock was delayed, and the new route took 2.1 ps of the margin. They come on top of the 1,724 counted after the tree, where the hold-buffer aim is judged. Over every stage the flow inserted 3,054 hold buffers, against 5,683 in release 1.1, whose global-route stage added 2,658. No further repair round was run before this release.

The routed database of route-8 missed setup at SS by 62 ps on bank00's inputs. The write data that ``bank_write_init`` selects in all four banks, through a buffer tree of 512 loads, had met setup at global route and missed it on the routed wires. The repair stage now puts delay buffers ahead of an SRAM's clock gate where its inputs miss setup, as far as the paths from its outputs allow: five for bank00 and one for bank01 on route-8. Its hold repair then inserted 1,244 buffers. The repair stage's new route also left 11 pins up to 15 ps over the slew limit, which stopped the Vt stage, and the touch-up stage now repairs them.

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is commit 08d3d62, which holds the flow of 2ad4c63 with the views and power goals of that release, and its records end at 686fc6f. Its sign-off run (signoff-7) was resumed from the repair stage at 2ad4c63 after a first run from 52a7ca0 had stopped. To rebuild it, check out 08d3d62 in a clean clone and run ``make signoff`` with an empty build folder at the default 12 threads. That rebuild was not run.

Release 1.1
-----------

Release 1.1 was signed off in signoff-6. It rebuilds the clock tree and its hold repair, and the flow now times each corner's port budgets as sign-off does. The RTL, synthesis, floorplan, placement and scan stitching are those of release 1.0. One ``make signoff`` from a clean clone (flow run route-7, sign-off run signoff-6, runs/signoff-6.rst) gave **SIGNOFF PASS** for the closed block ``illimani_dpd`` and for its Vt recovery ``illimani_dpd_vt``, and every own check passed. The clone was made at commit e7dbc20 and moved to f06daf7 during its repair stage. f06daf7 adds only the views of this release and the power goals, which no flow stage reads. ``signoff run --release`` then passed on both configurations (runs/signoff-6.rst).

The clock stage clones every clock gate for each compact group of up to 16 of its registers and hangs the clones and the free registers on a trunk of four levels of four that it builds itself, so every register is seven cells from the pin. It clocks each SRAM ahead of the registers that launch into it, as far as setup allows, to save hold buffers on the SRAM inputs. runs/tree-2.rst measures release 1.0's tree, finds the causes and records the trials.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-5)
     - Release 1.1 (signoff-6)
     - Aim
   * - Core clock insertion delay, mean at SS / TT / FF
     - 320.5 / 240.1 / 195.7 ps
     - 267.8 / 207.0 / 172.5 ps
     - at most 240 ps at SS: **missed**
   * - Core clock skew at SS / TT / FF
     - 97.9 / 78.9 / 68.9 ps
     - 61.6 / 47.6 / 39.6 ps
     - at most 60 ps at SS: **missed**
   * - Clock slew at TT, closed / Vt
     - 59.7 / 59.0 ps
     - 38.9 / 38.6 ps
     - at most 54 ps: met
   * - Port-register spread at SS (window 45.2 ps)
     - 23.1 ps
     - 27.8 ps
     - at most 30 ps: met
   * - Hold buffers after the tree
     - 6,136
     - 3,016
     - at most 3,068: met
   * - of which scan hops across branches / within one branch
     - 275 / 1,366
     - 1,521 / 170
     -
   * - of which functional paths / shared / input ports
     - 3,372 / 681 / 442
     - 493 / 227 / 605
     -
   * - Setup WNS at SS / TT / FF, closed
     - +7.7 / +152.6 / +216.7 ps
     - +8.5 / +129.0 / +193.2 ps
     - SS not below +7.7 ps: met
   * - Setup WNS at SS / TT / FF, Vt
     - +7.8 / +153.1 / +217.8 ps
     - +8.7 / +129.7 / +194.5 ps
     -
   * - Hold WNS at SS / TT / FF, closed
     - +30.8 / +18.3 / +9.0 ps
     - +28.6 / +19.4 / +12.2 ps
     - not negative: met
   * - Hold WNS at SS / TT / FF, Vt
     - +41.2 / +25.9 / +12.4 ps
     - +41.0 / +24.8 / +10.0 ps
     - not negative: met
   * - Placed cells
     - 81,508
     - 78,416
     - reported
   * - Cell area
     - 10,989 um2
     - 10,860 um2
     - reported
   * - Power at TT, closed
     - 86.8 mW
     - 89.3 mW
     - reported
   * - clock / sequential / combinational / macros
     - 5.32 / 8.74 / 15.64 / 57.13 mW
     - 7.85 / 8.78 / 15.51 / 57.12 mW
     -
   * - Power at TT, Vt
     - 85.8 mW
     - 88.3 mW
     - reported
   * - clock / sequential / combinational / macros
     - 5.30 / 8.50 / 14.92 / 57.13 mW
     - 7.83 / 8.53 / 14.78 / 57.12 mW
     -
   * - Leakage at TT, closed / Vt
     - 1.201 / 1.064 mW
     - 1.199 / 1.061 mW
     - reported
   * - Cell leakage at SS and 100 C, closed / Vt
     - 1,140.7 / 315.8 uW
     - 1,120.2 / 292.8 uW
     - reported


Insertion delay and skew are sign-off's figures at SS (``clock_latency_ns``, ``clock_skew_ns``) and ``make clock-tree``'s at TT and FF, over the 8,501 core registers of the closed block, midway between early and late arrival. Hold buffers are counted by ``make hold-buffers`` on the clock stage's database (runs/route-7-hold-buffers.txt). Power and leakage rest on the SRAM's typical view.

Two aims were missed, each after three different attempts at the clock stage (runs/tree-2.rst):

- The mean insertion delay fell by 16%, not by a quarter, to 267.8 ps. Cloning only the large gates under the tree builder's own tree moved the mean by less than 6 ps, because the builder then built a deeper trunk and padded it. Gates at the leaves under the builder's trunk reached 282 ps with the placement estimate, and the hand-built trunk 285 ps with half the skew. Seven cells of 30 to 45 ps each stand between the pin and every register, and the trunk's upper levels drive 60 to 76 um of M5-estimated wire.
- The skew at SS is 61.6 ps against an aim of 60 ps. The trunk is balanced by construction, but its taps carry different loads, and the clock gate clones drive between 1 and 16 registers.

The clock tree now draws 2.5 mW more at TT (7.85 against 5.32 mW), because 747 clock gate clones and a trunk of BUFx24 buffers switch every cycle. The block's power at TT rose by 2.4 mW, and the power goals are set at release 1.1's figures (89.5 mW closed, 88.5 mW after the recovery).

Flow timing now agrees with sign-off. The stages read the constraints through flow/scenes.tcl, one mode per corner, so each corner's port budgets count from that corner's mean arrival. ``make timing-agreement`` compares the flow's worst slack with sign-off's on the same layout: setup at SS and hold at SS, TT and FF, over all paths and over paths from inputs (runs/route-7-timing-agreement.txt). The Vt stage's setup guard on paths from inputs is back at the common 15 ps.

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is commit f281c5f, with the views and power goals of f06daf7. To rebuild it, check out f281c5f in a clean clone and run ``make signoff`` with an empty build folder at the default 12 threads.

Release 1.0
-----------

Release 1.0 is commit 8c0b0bc, the commit of its sign-off run, with records up to e24bb64. To rebuild it, check out 8c0b0bc in a clean clone and run ``make signoff`` with an empty build folder at the default 12 threads. Its views are those committed at 76fb1cd.
