Illimani-DPD runs
=================

One row per run that decided something. Times are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the macros and the specification's uncertainty. Records of each run follow the table in files of their own.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - 498225c
     - synthesis
     -
     -
     -
     -
     -
     - 10,592
     - synth-1.rst
   * - synth-2
     - 11e1154
     - synthesis, TAPS 4 and 3
     -
     -
     -
     -
     -
     - 7,806 / 7,722
     - synth-2.rst
   * - place-1
     - b7afaef
     - detailed placement
     - -76.8
     - -3,567
     - not run
     - not run
     - not run
     - 9,466
     - place-1.rst
   * - place-2
     - b7afaef
     - detailed placement
     - -6.8
     - -175
     - not run
     - not run
     - not run
     - 9,479
     - place-1.rst
   * - place-3
     - b2a4edf
     - detailed placement
     - -51.9
     - -5,341
     - not run
     - not run
     - not run
     - 9,486
     - route-1.rst
   * - route-1 (tree)
     - b2a4edf
     - clock tree
     - -132.9
     - -52,109
     - +12.0 SS, +7.3 FF
     - not run
     - not run
     - 10,230
     - route-1.rst
   * - route-1 (global route)
     - b2a4edf
     - global route
     - -157.4
     - -57,941
     - +10.1 SS, +9.1 FF
     - 0
     - not run
     - 10,397
     - route-1.rst
   * - route-2
     - b2a4edf, capped router
     - detailed route, GDS
     - -143.2
     - -49,110
     - -8.9 (FF)
     - 0
     - 403
     - 10,397
     - route-2.rst
   * - signoff-1
     - route-2
     - sign-off, both modes
     - -143.2
     - -49,110
     - -8.9 (FF)
     - 0
     - 18 DRC, 277 router
     - 10,215
     - signoff-1.rst
   * - synth-3
     - cdb6aad
     - synthesis
     -
     -
     -
     -
     -
     - 8,039
     - synth-3.rst
   * - place-4
     - 9b49036
     - detailed placement
     - -78.3
     - -250
     - not run
     - not run
     - not run
     - 9,634
     - place-4.rst
   * - place-5
     - efedc2f
     - detailed placement
     - +3.0
     - 0
     - not run
     - not run
     - not run
     - 10,111
     - place-4.rst
   * - route-3
     - 9b49036
     - global route (stopped in detailed route)
     - -71.6
     - -1,817
     - +9.7 SS, -5.0 FF
     - 0
     - not run
     - not read
     - route-3.rst
   * - route-4
     - efedc2f
     - repair stage on the routed database, GDS
     - -2.9
     - -17
     - +24.9 SS, +10.3 FF
     - 0
     - 0 (router)
     - 11,194
     - route-3.rst, signoff-2.rst
   * - signoff-2
     - route-4
     - sign-off, both modes
     - -2.9
     - -17
     - +10.3 (FF)
     - 0
     - about 27,000 router, deck markers
     - 11,194
     - signoff-2.rst
   * - route-5
     - 19b9c1e
     - make signoff from an empty build folder: repair stage, GDS, views
     - +8.7
     - 0
     - -2.6 SS, -6.9 FF
     - 0
     - 0 (router)
     - 11,214
     - signoff-3.rst
   * - signoff-3
     - route-5
     - sign-off, both modes, with --record
     - +8.7
     - 0
     - -6.9 (FF)
     - 0
     - 0 router, 0 judged deck markers
     - 11,214
     - signoff-3.rst
   * - signoff-4
     - route-5 after touch-up (aceac0a), sign-off at 44ed388
     - touch-up stage, GDS, views, sign-off both modes with --record
     - +8.8
     - 0
     - +16.7 SS, +6.9 FF
     - 0
     - 0 router, 0 judged deck markers
     - 11,214
     - signoff-4.rst
   * - tree-1
     - 28e4915 (trials before it)
     - clock tree, from route-5's scan database
     - +0.8
     - 0
     - -18.4 (FF, before routing)
     -
     -
     - 22,057 (after the tree)
     - tree-1.rst
   * - route-6
     - 8c0b0bc
     - make signoff from a clean clone: GDS, Vt recovery, views
     - +7.7
     - 0
     - +30.8 SS, +9.0 FF
     - 0
     - 0 router, 0 judged deck markers
     - 10,989
     - signoff-5.rst
   * - signoff-5
     - route-6 at 8c0b0bc
     - sign-off of the closed block and of its Vt recovery, with --record: SIGNOFF PASS both
     - +7.7 / +7.8
     - 0
     - +9.0 / +12.4 (FF)
     - 0
     - 0 router, 0 judged deck markers
     - 10,989
     - signoff-5.rst, vt-eco.rst
   * - tree-2
     - b206c4d (trials before it)
     - clock tree trials t1 to t16, from route-6's placed database; release 1.0's tree measured
     - +0.1
     - 0
     - +8.5 (FF, before routing)
     -
     -
     -
     - tree-2.rst
   * - route-7
     - b206c4d (stages to final), e7dbc20 (Vt stage)
     - clock gates cloned to the leaves, hand-built trunk, SRAMs clocked early, constraints read per corner
     - +8.5
     - 0
     - +12.2 (FF)
     - 0
     - 0 router, 0 judged deck markers
     - 10,860
     - tree-2.rst, signoff-6.rst
   * - signoff-6
     - route-7, clean clone at e7dbc20 moved to f06daf7
     - sign-off of the closed block and of its Vt recovery, with --record: SIGNOFF PASS both
     - +8.5 / +8.7
     - 0
     - +12.2 / +10.0 (FF)
     - 0
     - 0 router, 0 judged deck markers
     - 10,860
     - signoff-6.rst, tree-2.rst
   * - power-1
     - f281c5f (signoff-6's build folder)
     - release 1.1's clock power split by part of the tree, worst clock-pin slew by corner, SRAM input hold buffers by macro
     -
     -
     -
     -
     -
     - 10,860
     - power-1.rst
   * - tree-3
     - 52a7ca0 (trials before it)
     - clock stage trials t1 to t14 with SRAM clock gates, from the placed database of 52a7ca0's RTL
     - +0.2
     - 0
     - +14.8 (FF, before routing)
     -
     -
     -
     - tree-3.rst
   * - route-8
     - 52a7ca0 (stages to touch-up), 2ad4c63 (repair stage on)
     - SRAM clock gates, tree sized to its loads, scan order by clone; an SRAM clock delayed in the repair stage
     - +2.9
     - 0
     - +7.9 (FF)
     - 0
     - 0 router, 0 judged deck markers
     - 10,758
     - tree-3.rst, signoff-7.rst
   * - signoff-7
     - route-8, clean clone at 52a7ca0 moved to 2ad4c63 and 08d3d62
     - sign-off of the closed block and of its Vt recovery, with --record: SIGNOFF PASS both
     - +2.9 / +4.3
     - 0
     - +7.9 / +10.6 (FF)
     - 0
     - 0 router, 0 judged deck markers
     - 10,758
     - signoff-7.rst, power-1.rst
   * - route-9
     - f22ea99
     - select copies, write-select copies beside their table gates, global-route hold margin 8 ps, repair as a small ECO (65 cells); routed before repair +1.3 ps
     - +15.7
     - 0
     - +5.7 (FF)
     - 0
     - 0 router, 0 judged deck markers
     - 10,541
     - margin-1.rst
   * - signoff-8
     - route-9, clean clone at f22ea99
     - sign-off of both configurations: SIGNOFF FAIL, scan_in[8] without a port buffer (electrical), and release 1.2's views (rebuilt, Vt)
     - +15.7 / +15.0
     - 0
     - +5.7 / +7.9 (FF)
     - 0
     - 0 router, 0 judged deck markers
     - 10,541
     - margin-1.rst, signoff-8.rst
   * - route-10
     - bf23253
     - layer capacitance fitted on M2, M3, M4 and M7, scan input buffers; routed before repair -7.2 ps, repair 57 cells
     - +16.6
     - 0
     - +7.9 (FF)
     - 0
     - 0 router, 0 judged deck markers
     - 10,534
     - margin-1.rst
   * - signoff-9
     - route-10, clean clone at bf23253
     - sign-off of both configurations: SIGNOFF FAIL, scan inputs' nets misnamed behind their buffers (structure), and release 1.2's views (rebuilt, Vt)
     - +16.6 / +15.1
     - 0
     - +7.9 / +8.2 (FF)
     - 0
     - 0 router, 0 judged deck markers
     - 10,534
     - margin-1.rst, signoff-8.rst
   * - route-11
     - 61a1932
     - route-10's flow with its views committed; stopped in the clock stage when signoff-9's structure fault was found
     -
     -
     -
     -
     -
     -
     - signoff-8.rst
   * - route-12
     - 5d867fd
     - route-10's flow with the scan inputs' nets named for their ports and route-10's views committed; routed before repair -7.2 ps, repair 57 cells, no SRAM clock delay
     - +16.6
     - 0
     - +7.9 (FF)
     - 0
     - 0 router, 0 judged deck markers
     - 10,534
     - margin-1.rst, signoff-8.rst
   * - signoff-10
     - route-12, clean clone at 5d867fd
     - sign-off of the closed block and of its Vt recovery, with --record: SIGNOFF PASS both; release runs pass
     - +16.6 / +15.1
     - 0
     - +7.9 / +8.2 (FF)
     - 0
     - 0 router, 0 judged deck markers
     - 10,534
     - signoff-8.rst
   * - margin-1
     - route-8 to route-12
     - routed setup margin at its causes: route correlation, layer RC fit, select copies, small repair, fitted capacitance
     -
     -
     -
     -
     -
     -
     - margin-1.rst
   * - route-13
     - d8b6fa7
     - candidate of release 1.4 with spares, clock wires estimated at the routed figure in every stage after the tree; stopped in global route, since its tree took 2,277 hold buffers (1,788 on route-12)
     - -25.4 (global route before repair)
     -
     -
     - 0
     -
     -
     - spares-1.rst
   * - route-14
     - 3415ef3
     - candidate of release 1.4: the routed clock figure for sizing only; to the Vt stage and views, whose LEF and Liberty were committed; the ECO trial of release 1.5 ran on its Vt database; sign-off found the spares' supply pins on no net (grid, ir)
     - +17.0
     - 0
     - +4.2 (FF)
     - 0
     - 0 router markers
     - 10,718
     - spares-1.rst, eco-1.rst
   * - route-15
     - eb82d91
     - release 1.4 record: route-14's flow with the spares' supplies connected; routed before repair -0.9 ps, repair 49 cells, no SRAM clock delay
     - +17.0
     - 0
     - +4.2 (FF)
     - 0
     - 0 router, 0 judged deck markers
     - 10,718
     - signoff-11.rst
   * - signoff-11
     - route-15, clean clone at eb82d91
     - SIGNOFF PASS closed (27 passed) and Vt (29 passed, rebuilt included), every own check
     - +17.0 / +15.2
     - 0
     - +4.2 / +9.4 (FF)
     - 0
     - 0
     - 10,718
     - signoff-11.rst
   * - eco-1
     - route-15's build, ECO at a376604 and f3b39b5, sign-off at f3b39b5
     - release 1.5: IRQ_MASKED on 29 spares, 61 nets rerouted on M1 to M4; first sign-off failed on one M4 minimum-area marker, SIGNOFF PASS after the fix (29 passed)
     - +15.2
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 10,718
     - eco-1.rst
   * - route-12 spacing trial
     - route-12's clock-stage database, 633acf1's global-route stage with a spacing rule
     - double spacing on M5 to M7 for 101 to 125 long data nets within 100 ps of setup, through global and detailed route; routed before repair +0.57 ps, largest loss 29.0 ps; not adopted
     - +0.57 (routed, before repair)
     -
     -
     - 0
     - 0 router markers
     -
     - route-12-net-trace.rst
   * - route-16
     - f089441
     - candidate of release 1.6: normalization sum in 33 bits, configuration reset after a COMMAND's data phase, IRQ_MASKED in the base RTL; to the Vt stage and views, whose LEF and Liberty were committed at aec72fa; routed before repair +6.7 ps, repair 55 cells, no SRAM clock delay
     - +17.1
     - 0
     - +8.6 (FF)
     - 0
     - 0 router markers
     - 10,705
     - signoff-12.rst
   * - signoff-12
     - route-16's build, checkout moved to aec72fa
     - SIGNOFF PASS closed (27 passed) and Vt (29 passed, rebuilt included), every own check; skew at SS 79.0 ps and largest loss 33.0 ps miss their aims
     - +17.1 / +15.1
     - 0
     - +8.6 / +10.3 (FF)
     - 0
     - 0
     - 10,705
     - signoff-12.rst
   * - route-17
     - aec72fa
     - release 1.6 record: one make signoff from a fresh clone; repeats route-16 exactly (vt.def, LEF, Liberty and netlist byte for byte)
     - +17.1
     - 0
     - +8.6 (FF)
     - 0
     - 0 router, 0 judged deck markers
     - 10,705
     - signoff-12.rst
   * - signoff-13
     - route-17, clean clone at aec72fa
     - SIGNOFF PASS closed (27 passed) and Vt (29 passed, rebuilt included), every own check
     - +17.1 / +15.1
     - 0
     - +8.6 / +10.3 (FF)
     - 0
     - 0
     - 10,705
     - signoff-12.rst
