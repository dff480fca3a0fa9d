Margin-1: routed setup margin of release 1.3
============================================

Release 1.2 (route-8, signoff-7) met setup at global route with +10.4 ps at SS and missed it on the routed wires by 62.0 ps, at bank00's write data. The repair stage then delayed bank00's and bank01's clocks by six buffers, inserted 1,244 hold buffers and routed the whole block again. This record traces that loss to its causes on route-8's own databases, gives the fix for each, and tries the new repair method on route-8's routed database before route-9.

Baseline on route-8
-------------------

``make route-correlation`` times at SS every endpoint within 50 ps of the worst at either stage, once on the global-route database with the global-route estimate and once on the routed database before repair with its extraction. The routed session picks the reference registers of the port budgets as sign-off does, and the global-route session reads the same ones from a copy of the SDC. Left to its own estimate, global route would have picked another core register (``u_export.g_entry[3].entry[7]``), and its worst slack would have been +7.9 ps on ``cap_valid`` to ``cap_ready``, not +10.4 ps. The full report is runs/route-8-correlation.txt.

=============================================  ==============  ============
Figure                                          Global route    Routed
=============================================  ==============  ============
Worst setup slack at SS                         +10.39 ps       -62.03 ps
Worst input slack of bank00                     +16.55 ps       -62.03 ps
Worst input slack of bank01                     +63.24 ps       +4.57 ps
Endpoints within 50 ps of the worst             543             51
=============================================  ==============  ============

Of the 548 endpoints in the set, 148 lose more than 10 ps and 336 gain more than 10 ps. The losses come from three select trees, each one register fanned out through buffers to more than a hundred loads:

* ``u_sequencer.bank_write_init`` drives the write-data muxes of all four banks. bank00's pins lose 74 ps on average and 84.9 ps at worst. Of wd_in[115]'s 80.0 ps, 71.5 ps are data (65.5 ps in wires) and 8.6 ps are clock, since the macro's clock arrives 11 ps earlier on the routed wires. The tree's nets net2286, net2282 and net2387 move by +30.1, +16.7 and +14.1 ps.
* ``u_lane.band[7]`` selects the running sum and z of both parts of the lane's tap sum. 86 ``u_lane.sum_*`` endpoints lose up to 54.1 ps, through net2260 (+29.2 ps). Global route put that net mostly on M5 to M7, and the router moved about 70 um of it down to M2 to M4.
* ``u_update.valid[1]`` selects the operands of all six update units. The largest single loss, 94.5 ps at ``u_update.operand_code[2][7]``, is 28.7 ps of wire and the rest slower cells on the higher slew, with _000944_ at +13.4 ps. This is the path that signoff-7 reported last (+2.9 ps, a NAND2x1 driving 15 fF at 244 ps of slew).

Outside these trees no net on the worst paths moved by more than 7.6 ps (``u_update.delta[50]``, 85 um on M5 and M6).

Wire resistance and capacitance
-------------------------------

The moved nets have 1.4 to 2.3 times their estimated resistance from driver to load once routed, while their capacitance went down. To see whether the layer values of the estimate were wrong, ``make layer-rc`` fitted a resistance and capacitance for each layer and via to the extraction of all 17,946 routed nets of 5 um or more (runs/route-8-layer-rc.txt). The platform values already lie at or above the extraction: M2 is 46.2 ohm/um against a fitted 29.7, M3 36.3 against 31.3, and M5 to M7 agree within 2%. The fit reproduces the extraction rules' own values within 0.1%. The extra resistance is in the vias along the load path instead. Routed nets carry 186,000 V2 cuts on 45,000 um of M2, and net2286 alone has 77 V1 and 133 V2 cuts on 65 um, which the global-route estimate does not count. A layer value that made up for them would be a guard band on every net. The layer values were left as they are, and the trees themselves were taken apart.

Fixes
-----

Each select now has a copy for each group of its loads, kept apart in synthesis (``setattr keep``) and counted in reports/synth_write_select.txt and by ``select -assert-count`` in flow/synth.tcl:

* ``bank_write_init[3:0]`` in the sequencer, one for each bank. Each is a free register with the synchronous reset and input (``next_write_init``) of the single register. The clock stage feeds each one from the net that feeds its bank's table gate and places it beside that gate, at the bank's pin edge. Its clock then arrives one gate delay ahead of the macro's.
* ``select_unit`` in the update, one for each of the six units, loaded from the next state of the valid shift, so each copy equals ``select`` in every cycle after reset.
* ``band_part`` in the lane, one for each part of the tap sum, loaded from ``band[6]`` on the same clock as ``band[7]``.

Assertions in the RTL compare every copy with the register that it replaces, and the locked testbench runs them. Each was seen to fail once on a wrong copy: the bench stopped at dpd_update.sv (``select_unit`` loaded with 1 in place of 0 when idle), at dpd_sequencer.sv (bank10's copy held at 0) and at dpd_lane.sv (one part loaded from ``band[5]``). design, bench, coverage and mutants pass on the new RTL.

Repair as a small ECO
---------------------

The detailed-route stage now writes its extraction (``detail_route.spef``) in its own session, after the database. The repair stage reads that SPEF, repairs slew, capacitance, setup at SS and hold at both corners, clears and routes only the nets of the cells that it changed by the touch-up stage's method, stops above 200 changed cells, and extracts and times every endpoint again. Its setup margin is the closed aim of 8.5 ps plus the 7.6 ps measured above. Delaying an SRAM's clock stays as a last resort, which the log names.

The method was tried on route-8's routed database, with its extraction written in a session of its own, the cell limit lifted and a setup margin of 10.5 ps (set before the 7.6 ps was measured):

================================  =============================
Figure                            Trial on route-8
================================  =============================
Setup WNS at SS, routed           -62.0 ps, 60 slew violations
Cells changed                     85
Nets cleared and routed           138
Router markers after the route    0 (443 after its first pass)
Setup WNS at SS after the route   -59.7 ps, 43 endpoints failing
Hold WNS at SS / FF               +26.0 / +8.2 ps
Stage time at 4 threads           21 min, of which 15 min routing
================================  =============================

The route is clean and its runtime is that of the touch-up stage, so the method holds at this size. It cannot repair bank00, though. Timed with the estimate for the nets that it changed, repair_timing took bank00's select tree as repaired, and the last resort did not start. The routed wires then read -59.7 ps again. On route-8 the cause has to be removed before routing, which the copies do.

Route-9: the copies and the small repair (f22ea99)
--------------------------------------------------

Route-9 is the first ``make signoff`` with the select copies, the clock stage's placement of the write-select copies, global route's hold margin of 8 ps and the small repair, from a fresh clone at f22ea99 with an empty build folder at 12 threads. Its flow ran in 72 minutes, from synthesis to the final database.

================================  ================  ================  ================
Stage of route-9                  Setup at SS       Hold at SS / FF   Hold buffers
================================  ================  ================  ================
clock stage (estimate)            +0.2 ps           +16.7 / +14.9 ps  1,790
global route (estimate)           +10.9 ps          +23.9 / +8.3 ps   1
detailed route, before repair     +1.3 ps           +9.5 / +0.6 ps    -
repair (small ECO)                +15.7 ps          +8.3 / +5.7 ps    9
touch-up                          +15.7 ps          +8.3 / +5.7 ps    0 (nothing to repair)
================================  ================  ================  ================

The routed database met setup before repair, against -62.0 ps on route-8. The repair stage found 28 slew violations and 92 endpoints inside its 16.1 ps setup margin. repair_design resized 9 cells and inserted 34 buffers, repair_timing resized 14 cells for setup and inserted 9 hold buffers, and no SRAM clock delay was needed. The stage counted 65 cells new or changed, cleared and routed 98 nets with no marker left, and took 18 minutes. Extracted again, the block met setup at SS with +15.7 ps and hold at FF with +5.7 ps, with every endpoint passing.

Each write-select copy sits on the net that feeds its bank's table gate, and ``make clock-tree`` gives its clock 18.2 to 19.4 ps ahead of its macro's at FF, with 43.4 to 55.6 ps of hold slack from the copy to the macro's inputs (runs/route-9-clock-tree.txt). bank00's worst input slack went from +36.2 ps at global route to +13.2 ps routed.

``make route-correlation`` on route-9 (runs/route-9-correlation.txt) found 822 endpoints within 50 ps of the worst, with the same reference registers in both sessions. 150 of them lose more than 10 ps, and the largest loss is 29.5 ps, at ``u_lane.diff_a0[1][12]``, whose worst path starts at another register at global route. The nets whose delay moves most are long nets on M6 and M7: ``u_update.delta[120]``, 98 um of which 88 um on M7, went from 14.9 to 20.1 fF and from 9.6 to 18.9 ps, and its driver's own delay rose by 28 ps on the larger load. The resistance moved little on these nets. ``make layer-rc`` on route-9 (runs/route-9-layer-rc.txt) fits M7 at 0.1845 fF/um, against the platform's 0.1470, so the estimate gives M7 20% less capacitance than the extraction; M2, M3 and M4 it gives 8 to 16% more. Route-8's fit had shown the same M7 ratio (1.22), behind the larger move of the select trees.

Route-9's sign-off (signoff-8) failed on two items. Its electrical check found scan_in[8] on chain 8's first flop with no buffer between. The chains are stitched after the ports are buffered, so a scan input had a buffer only where hold repair put one, and chain 8's first flop needed none on route-9. The Vt recovery's rebuilt check found the committed Liberty views (release 1.2's) unlike the rebuilt ones, as expected before the new views are committed. Everything else passed, and the power goals held: 72.76 mW closed, 71.83 mW after the recovery.

Route-10: fitted capacitance and scan input buffers (bf23253)
-------------------------------------------------------------

Two changes follow from route-9:

* The estimate's layer capacitance comes from the fit where the platform's value is more than 5% off: M2 0.1631, M3 0.1411, M4 0.1600 and M7 0.1845 fF/um (flow/wire_rc.tcl, which every layout stage and the clock scripts now source). M5 and M6 keep the platform's values, so the clock wires' estimate (M5) and the clock stage are unchanged, and so does every resistance, since the platform's lie at or above the fit and make up for the vias that the estimate does not count. The placement estimate is unchanged too.
* The placement stage buffers each scan input as it buffers each scan output, with the port's net kept out of repair.

Route-10 ran from a fresh clone at bf23253 with an empty build folder at 12 threads:

================================  ================  ================  ================
Stage of route-10                 Setup at SS       Hold at SS / FF   Hold buffers
================================  ================  ================  ================
clock stage (estimate)            -0.7 ps           +32.7 / +14.9 ps  1,788
global route, before repair       -34.5 ps          +29.1 / +5.7 ps   -
global route (estimate)           +10.9 ps          +28.4 / +8.2 ps   3
detailed route, before repair     -7.2 ps           +11.7 / +2.7 ps   -
repair (small ECO)                +16.6 ps          +23.5 / +7.9 ps   12
touch-up                          +16.6 ps          +23.7 / +7.9 ps   0 (nothing to repair)
================================  ================  ================  ================

With M7's capacitance raised, global route read -34.5 ps before its repair, and repaired to +10.9 ps. The routed database still missed setup before repair, by 7.2 ps on bank01's write data. The repair stage resized 21 cells, inserted 26 buffers for slew and 12 for hold, counted 57 cells new or changed, routed 83 nets with no marker left in 17 minutes, and needed no SRAM clock delay.

``make route-correlation`` on route-10 (runs/route-10-correlation.txt) found 797 endpoints within 50 ps of the worst. The largest loss fell from 29.5 to 21.7 ps, at ``u_export.g_entry[1].entry[59]``, whose worst path starts at another register at global route. 246 endpoints lose more than 10 ps, against 150 on route-9, and bank01's write data went from +10.9 to -7.2 ps, 11.5 ps of it in the wires of its write-select copy's buffer tree (52 and 336 loads on its two largest nets, whose resistance rose by 55 and 90% on the routed wires). The nets that move most still come out slower routed with nearly the estimated resistance and 2 to 5 fF more capacitance, by 5 to 9 ps each.

Route-10's sign-off (signoff-9) failed structure: the chain's net kept the port's name behind the new scan input buffer, so the written netlist read the buffer's input as undriven and each scan input as driven twice. The port now keeps a net of its own name (5d867fd), and route-12 is the release's build from that commit. A build from 61a1932 (route-11), which only added route-10's views, was stopped in its clock stage when the fault was found.

Outcome of the attempts
-----------------------

================================================  ============  ============  ============  ============
Figure                                            route-8       route-9       route-10      aim
================================================  ============  ============  ============  ============
Setup WNS at SS, routed before repair             -62.0 ps      +1.3 ps       -7.2 ps       not negative
Largest loss, global route to routed              94.5 ps       29.5 ps       21.7 ps       at most 10 ps
Endpoints losing more than 10 ps                  148           150           246
Cells changed by repair                           1,375         65            57            at most 200
SRAM clock delay buffers                          6             0             0             0
================================================  ============  ============  ============  ============

The select copies removed the 62 ps miss and the SRAM clock delay, and the small repair changes under 70 cells. The largest loss stays above 10 ps. What remains is the estimate itself: on long nets of nearly the estimated resistance and capacitance, the routed delay comes out 5 to 9 ps longer than the global-route estimate's, and the write-select copies' own trees still gain resistance from their vias. Raising the estimate's capacitance to the fit narrowed the largest loss by 8 ps, but did not bring the routed database to meet setup before repair. Neither figure was tried a third time in this release.
