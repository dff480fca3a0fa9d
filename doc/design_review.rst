Illimani-DPD design review
==========================

The plan was checked against the requirements in two independent readings, made apart from the writing of the plan, each of which worked concrete cases through it. Findings R1 to R10 come from the first reading and S1 to S4 from the second. R11 to R16 come from a later reading of the plan's power recovery for release 1.2, R17 to R21 from a reading of its routed setup margin for release 1.3, and R22 to R26 from a reading of its spare cells and metal-only ECO for releases 1.4 and 1.5. Each row gives the failing case, its severity, the change made and the testbench run or flow run that covers it. Run names are those of the testbench (``+test=NAME``) and of the run records in runs/.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A cell at 0x7FFF8000 or above rounds to 0x8000 (-2.0) when read as Q2.14, and a 32-bit delta with mu = 0 and a large error wraps.
     - serious
     - Every narrowing rounds half up and then saturates, the delta saturates to 32 bits before the add, and u saturates symmetrically (specification, section Arithmetic).
     - ``saturate``, which drives cells to both limits with mu = 0 and checks every export beat (passes; it fails on an RTL copy without the read clamp)
   * - R2
     - Write-backs in slots 0 to 2 of a pass use unreset delta registers, so node (0, 0) drifts and a second pass takes what the first left behind.
     - serious
     - Every update slot has a valid bit, true only for samples 0 to 1,023, and an invalid slot issues no update read or write-back.
     - ``passes`` (two passes back to back, passes; it fails on an RTL copy that writes back in slots 0 to 2). Gate-level runs from three random starts and all ones pass on the synthesized and the final netlist (sign-off gatesim, 24 of 24, runs signoff-1, signoff-3, signoff-5 and signoff-6 with their Vt recoveries; in signoff-2 the final netlist failed the runs from one random start, because the bench judged the AHB response before the first reset had ended)
   * - R3
     - A reset of one domain alone decodes an old toggle as a new command, or raises irq for a completion from before the reset.
     - serious
     - Each reset is synchronized into the other domain and resets that domain's end of both crossings; each reset has a minimum length of 20 ns; a command written while the core is in reset gets ERROR.
     - ``resets`` with ``domain=core``, ``fabric``, ``both``, ``sweep_core`` and ``sweep_fabric`` (all pass)
   * - R4
     - Configuration changes while a command crosses, two commands merge, status events merge, and a counter is read torn.
     - serious
     - Request and acknowledge in both directions, a configuration snapshot taken by the command write, held writes while a request is pending, and status returned as held snapshots.
     - ``commands`` (passes)
   * - R5
     - With exp_ready registered only, a beat is shown twice or changes under valid.
     - serious
     - exp_ready drives the export output register's load enable through one gate, and every other use is registered.
     - ``export_stall`` (passes; it and six other runs fail on an RTL copy whose export register ignores exp_ready)
   * - R6
     - A bank turned 90 degrees has no M4 track onto its pins, and its supply stripes run parallel to the M5 straps.
     - serious
     - Every macro stands upright (R0 or MY), and bank10 and bank11 face each other across a north-south channel.
     - floorplan check in CI (every macro R0 or MY, passes) and the placed runs
   * - R7
     - The hub cannot hold the units given to it at 79% before tree, scan and repair cells.
     - serious
     - The update unit and register slave move to the SE arm's south strip.
     - region utilization of place-5 (runs/place-4.rst, ``make report-units``). The placer put most of the update in the hub rather than the south strip, but the hub holds 46.2% of its free area with repair cells and taps, and no region is above half full, so the case does not arise
   * - R8
     - At TAPS = 3 a lane built to 24 stages writes sample n's tap 0 after sample n + 4 has read it.
     - minor
     - Lane and update are held to 18 arithmetic stages between the lane input register and the update output register, with a transport register at each end, and at TAPS = 4 the six remaining stages delay the error word.
     - ``visibility`` (passes), in which lags of 1, 2, 3, 5, 6 and 7 samples each change the exported table
   * - R9
     - The size limit of 100,000 cells passes a netlist three times the estimate.
     - not changed
     - The limit is a ceiling against a runaway netlist, and synthesis settings alone move a count by about half. TAPS, the 53% utilization at RTL freeze and the die area hold the design to its size.
     - the README's placed-cell figure against 50,000 (68,376 synthesized in synth-3 of efedc2f, 84,721 placed in signoff-3, 81,508 placed in signoff-5 once the scan chains follow the clock-gate branches, 78,416 placed in signoff-6 with the rebuilt clock tree)
   * - R10
     - irq had no checked output budget.
     - minor
     - The limits carry a func budget for irq of 1.1 ns.
     - sign-off's sdc check (passes in ``signoff --early``)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - INIT wrote the same gain into all four taps, so an untrained table with INIT_GAIN = 1.0 modelled u(n) + u(n-1) + u(n-2) + u(n-3) and no setting gave a pass-through start.
     - serious
     - INIT writes INIT_GAIN to tap 0 and zero to every other tap, in the specification, the reference model and the RTL.
     - ``workload``, which checks the export after INIT alone (passes)
   * - S2
     - A transfer in the first cycles after fabric_rst_n rises was forgotten by a slave held in reset, yet could complete with OKAY.
     - serious
     - The AHB response logic is not reset and answers every transfer with ERROR until the register file leaves reset, two fabric edges after the port rises.
     - ``resets`` with ``domain=fabric``, with accesses at the first three edges after the fall and after the release (passes)
   * - S3
     - A command written while the core is busy had no defined outcome, and holding its acknowledge could block the bus for the length of a pass.
     - serious
     - The core acknowledges every command at once and rejects one that arrives while busy, with the REJECTED event. The busy state lives in the core and returns to the fabric in every status snapshot, also after a fabric reset.
     - ``commands`` and ``resets`` (pass)
   * - S4
     - A core reset discarded a command that had been accepted with OKAY, with no sign to software.
     - serious
     - The specification states that a core reset discards commands, operations and events in flight, and the fabric domain sets the sticky CORE_RESET bit, which can raise irq.
     - ``resets`` with ``domain=core`` and ``sweep_core`` (pass)

Release 1.2 reading
-------------------

The plan's power recovery for release 1.2 was read against release 1.1's reports before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R11
     - The wrapper's ICGx1 cannot drive a macro's 25 fF clock pin: 220 to 237 ps of slew at TT and 385 ps at SS, which would clock every macro 23 to 110 ps late against 50 ps of hold on its inputs.
     - serious
     - The clock stage sizes each SRAM gate to ICGx8DC, places it beside the macro's clock pin and feeds it early from the tree, with a gate delay of 44 ps in its estimate.
     - ``make clock-tree`` on route-8, SRAM table at SS, TT and FF: macro clock pins at 32.6 to 33.4 / 21.8 to 22.7 / 16.2 to 17.0 ps of slew at SS / TT / FF (runs/route-8-clock-tree.txt), and sign-off's clock slew and timing checks (signoff-7, pass)
   * - R12
     - Downsized clock gates and buffers pass the 60 ps clock slew limit at TT but slow the slow corner's edges, which no constraint limits.
     - serious
     - Release 1.1's worst clock-pin slew at SS was measured first (56.8 ps, runs/power-1.rst), and every level of the tree is sized to a slew limit at SS below it. A clone still over 50 ps at ICGx4 steps up, and SRAM gates are fed from nets within 45 um.
     - ``make clock-tree``, worst clock-pin slew by corner: 53.9 / 38.6 / 34.8 ps at SS / TT / FF on route-8 against 56.8 / 38.9 / 31.2 ps at SS / TT / FF on route-7
   * - R13
     - bank00, cap2 and cap3 found no tree net within 60 um early enough in release 1.1, and a gate is slower than the buffer that it replaces.
     - serious
     - The claim was dropped. The three macros keep the nearest-net limit, now 45 um, and their input hold buffers.
     - ``make hold-buffers``, with the SRAM input buffers per macro after the tree: 98, 98, 106 and 106 on cap0 to cap3, 0 to 2 on the banks (runs/route-8-hold-buffers.txt). bank00's clock was later delayed in the repair stage, whose hold repair inserted 1,244 buffers (runs/signoff-7.rst)
   * - R14
     - Resizing all 747 clones saves at most 0.5 mW, so sizing alone cannot bring the tree back to release 1.0's 5.3 mW.
     - minor
     - The aim is 6.8 mW. The small clones are merged, and the taps and trunk, which drew 4.4 of release 1.1's 7.85 mW, are sized to their loads too.
     - runs/power-1.rst (release 1.1 split), and sign-off's clock power: 5.78 mW at TT on route-8 against 7.85 mW (signoff-7) (``make clock-power``, runs/signoff-7-clock-power.txt)
   * - R15
     - Cutting the scan-hop hold buffers to 300 leaves 1,795, above the planned total of 1,700.
     - minor
     - The total aim is 1,800.
     - ``make hold-buffers`` on route-8's clock-stage database: 1,724 in all, 277 on scan hops (170 across branches, 107 within one), runs/route-8-hold-buffers.txt
   * - R16
     - ``make clock-tree`` fails on a gate that clocks no register, and each new SRAM gate clocks only a macro.
     - minor
     - The report accepts a gate whose only loads are SRAM clock pins and lists its arrival with the SRAMs. It still fails on a gate with an open output.
     - ``make clock-tree`` on route-8 (passes), and on a copy of route-8's clock-stage database with cap0's gate output disconnected (fails: "output of u_capture.u_cap0.u_clock_gate.u_icg (ICGx8DC_ASAP7_75t_L) on core_clk is unconnected")

Release 1.3 reading
-------------------

The plan's routed setup margin for release 1.3 was read against release 1.2's records before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R17
     - The repair stage extracts the routed database in its own session, which drops the router's patches, and routing only the changed nets among the old wires left over a million markers. The touch-up stage's method works but stops above 200 changed cells, below the planned 300.
     - serious
     - The detailed-route stage writes its extraction in its own session. The repair stage reads it, clears and routes only the nets of the cells that it changed, stops above 200 changed cells, and extracts and times every endpoint again.
     - The trial on route-8's routed database (85 cells, 138 nets, no marker left, 21 minutes, runs/margin-1.rst), and the repair stage of route-9, route-10 and route-12: 65, 57 and 57 cells changed, 98, 83 and 83 nets routed again, no router marker left, no SRAM clock delay, 17 to 18 minutes (runs/margin-1.rst); 0 router and judged deck markers in signoff-10
   * - R18
     - An endpoint at global route's +10 ps margin that moves by the planned 25 ps misses setup on the routed wires, against the aim that the routed database meets setup before repair.
     - serious
     - The aim for the largest loss from global route to routed is 10 ps, inside global route's margin. The repair stage's margin is the closed aim plus the largest net move measured outside the trees that now have copies (8.5 + 7.6 ps).
     - ``make route-correlation`` on route-9, route-10 and route-12 (runs/route-9-correlation.txt, runs/route-10-correlation.txt, runs/route-12-correlation.txt): the largest loss is 29.5, 21.7 and 21.7 ps, so the 10 ps aim is missed (Illimani-DPD releases, Release 1.3), and the repair log, which repaired to +16.6 ps on route-12
   * - R19
     - A copy of the write select behind the bank's table gate misses CMD_INIT's first edge, and one behind the word or delta gate never loads during init.
     - serious
     - Each copy is a free register with the reset and input of ``bank_write_init``. The clock stage feeds it from the net that feeds its bank's table gate, which the clock-tree report checks, and the report gives the hold slack from the copy to its macro.
     - The locked testbench's init checks and an RTL assertion that the four copies agree, ``make clock-tree`` (runs/route-12-clock-tree.txt: each copy 18.4 to 19.9 ps ahead of its macro at FF, with 42.5 to 52.9 ps of hold slack to the macro's inputs), and gatesim on the final netlists (signoff-10, 24 of 24)
   * - R20
     - The 72 ps was +10.4 ps at global route on one endpoint against -62.0 ps routed on bank00, whose own global-route slack was not recorded, and two sessions on one database chose different reference registers for the port budgets.
     - minor
     - ``make route-correlation`` times every endpoint within 50 ps of the worst at either stage, in two sessions on the same reference registers, and splits each move into launch clock, capture clock and data.
     - runs/route-8-correlation.txt (bank00 +16.55 ps at global route, -62.03 ps routed; global route alone would have picked another core reference register and read +7.9 ps), runs/margin-1.rst
   * - R21
     - The aims table named 73.0 mW, the sign-off goal set from release 1.2, as release 1.2's power aim, and left out the Vt recovery's goals of 72.0 mW and 1.07 mW of leakage.
     - minor
     - The aims table holds all three sign-off goals.
     - sign-off's goals check on both configurations (signoff-10: 72.68 mW closed, 71.73 mW and 1.061 mW of leakage after the recovery)


Releases 1.4 and 1.5 reading
----------------------------

The plan's spare cells for release 1.4 and its metal-only ECO for release 1.5 were read against release 1.3's flow and checks before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R22
     - Each cluster holds a scan flip-flop that is on no chain. The floorplan check counts every SDFH instance for "every flop on one chain", and the scan shift check requires the flops on the chains to equal all scan flops, so release 1.4's ``make signoff`` fails both. Spare buffers of hold size would also be counted as hold buffers.
     - serious
     - Every spare carries the prefix ``spare_``. The floorplan check, the scan shift check and the hold-buffer count set that prefix apart, require spare flip-flops to be off the chains with every input on their cluster's tie-low net, and count no spare as a hold buffer. The flow's scan order check counts the spare flip-flops apart too.
     - Route-15's own checks in signoff-11: ``make check-floorplan``, ``make scan-shift``, ``make scan-shift-vt`` and ``make hold-buffers`` pass with the 95 spare flip-flops and 2,185 spares set apart, and each still fails on a functional scan flop off the chains and on a spare flip-flop spliced into a chain (runs/spares-1.rst)
   * - R23
     - After their insertion the placement, clock and global-route stages legalize about ten more times and move any PLACED cell. The Vt stage swaps every cell off the clock tree by slack with replace_cell, which ignores dont_touch, so a spare flip-flop with no timed path is swapped in the first batch, and ``make spares`` fails on every run.
     - serious
     - Every spare is RVT and is set FIXED right after its one legalization, and the Vt stage leaves the spare prefix out of its candidates. The ECO clears dont_touch only on the spares that it connects.
     - ``make spares`` on route-15's closed and Vt databases (2,185 of 2,185 as inserted), and its failure on copies with one spare moved by a site and one connected to a functional net (runs/spares-1.rst)
   * - R24
     - The touch-up method destroys the whole wire of every net whose pins changed and routes it again on M2 to M7, and the router moves neighbouring wires and clock trunks. The ECO's tapped nets would change on M5 to M7, so the frozen check fails on V4 to M9. Lowering the top layer on a routed database stops at the old guides, and extracting before the database is written loses the router's patches.
     - serious
     - The ECO routes in a scratch session from the DEF, with every other net held as special wiring and M4 as the top layer, and splices the new wiring back. A tapped net gets a branch from wire already on M1 to M4. The stage writes its database before extracting.
     - The ECO's frozen check with V4 to M9 listed (16 of 16 on route-14 and on route-15, runs/eco-1.rst), its log of the 61 rerouted nets (runs/route-15-metal-eco.txt), and a comparison of its DEF with the Vt database's on route-14: V4 to V6 and M5 to M7 identical
   * - R25
     - IRQ_MASKED needs about 18 gates for six bits and 4 to 9 more for a ten-bit word decode, with hold buffers on top. Clusters of about ten logic cells, one of each type, would spread the patch over six clusters and 60 x 40 um of M1 to M4 wiring.
     - serious
     - Every cluster holds 20 logic cells, with three NAND2 and three NOR2 gates and two each of AND2, OR2, inverters and hold-size buffers, so that a change of about 25 gates finds its cells within two or three clusters. The grid reaches every row point within 14 um and the spares take 1.7% of the standard-cell area.
     - The ECO on route-14's and route-15's Vt databases: 29 gates on spares 8.9 to 21.2 um from the read data register, 26 of them in the three nearest clusters and 3 in the fourth, because each bit's gates and each chain of the weak NOR2xp33 decode gates are kept in one cluster to hold the slew at SS (runs/eco-1.rst). A stronger NOR2 in the mix would let the nearest three clusters hold the whole patch, which is open
   * - R26
     - The Vt configuration's rebuilt entries tie views/ to the views built from the Vt database. The ECO adds setup and hold arcs from haddr and hwdata into hrdata[5:0], so at release 1.5 views/ can match only one of the Vt and ECO builds, and the Vt configuration or the hand-off fails.
     - serious
     - The ECO builds its views under a target and folder of their own (``make metal-eco-views``, build/flow/metal_eco_views), and at release 1.5 the rebuilt entries for the committed views/ move to ``illimani_dpd_eco``. The Vt configuration then keeps none.
     - ``make metal-eco-views`` and the rebuilt check of ``illimani_dpd_eco`` on the release 1.5 build (runs/eco-1.rst)
