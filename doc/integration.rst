Illimani-DPD integration guide
==============================

Illimani-DPD is handed to chip integration as one flat ASAP7 macro, ``illimani_dpd``, with a 904 ps core clock, a 2.5 ns AHB-Lite fabric clock and eight ``fakeram_256x128`` SRAM macros inside. The chip holds four copies, one for each dual-band power amplifier, and each copy's forward predistorter sits in its notch. This guide gives what you need to place, supply, clock and time the block at the top. What is seen at the ports and registers is given in the Illimani-DPD interface, and the floorplan and clocking are derived in the Illimani-DPD specification.

Figures marked signoff-12 come from that sign-off run of release 1.6 (flow run route-16), which judged the closed block and its Vt recovery and gave SIGNOFF PASS for both. The views describe route-16's recovered block. Figures for the recovered block are given where they differ from the closed one.

.. image:: images/layout.png
   :width: 600

The picture shows the placed cells coloured by unit, without fill, decap and taps, and the eight macros by name. ``make picture`` draws it from the Vt-recovered DEF of route-16, with the spare cells in a colour of their own.

Outline and notch
-----------------

The outline is an L, a square of side 231.66 um with its north-east quadrant of 115.83 x 115.83 um removed. The LEF gives the bounding box as ``SIZE 231.66 BY 231.66`` with the origin at the south-west corner. The notch holds no row, cell, wire or strap of the block on any layer, so the forward predistorter can use every layer there. The ASAP7 technology LEF has no OVERLAP layer, so the LEF shows the L as an obstruction polygon on each of M1 to M9 and on the implant layers, and the notch is open on all of them. Pad is not obstructed, because the block draws nothing on it.

Place each copy in R0, MX, MY or R180, never turned by a quarter turn. The pins on vertical edges are on M4, which runs horizontally, and those on horizontal edges are on M5, which runs vertically, so a turned copy would leave no track ending on its pins. A mirrored copy has its notch in another corner, and its forward predistorter moves with it.

Pins
----

Every signal pin is 0.336 um deep into the block and 0.024 um wide, centred on one of the block's M4 or M5 tracks (a 0.048 um pitch from 0.012 um).

============  =====  ==============================  =================================================================================
Edge          Layer  Span (um)                       Ports
============  =====  ==============================  =================================================================================
West          M4     y = 87.1 to 144.6               ``cap_valid``, ``cap_data[127:0]``, ``cap_ready``
Notch, west   M4     x = 115.83, y = 116.8 to 134.8  ``exp_valid``, ``exp_ready``, ``exp_addr[9:0]``, ``exp_data[25:0]``
Notch, south  M5     y = 115.83, x = 116.8 to 134.8  ``exp_data[63:26]``
South         M5     x = 56.2 to 76.2                ``scan_en``, ``scan_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
South         M5     x = 81.2 and 83.2               ``core_rst_n``, ``core_clk``
South         M5     x = 181.6 to 228.6              ``fabric_rst_n``, ``fabric_clk``, the AHB-Lite ports, ``irq``
============  =====  ==============================  =================================================================================

The capture pins sit between the capture macro rows. The export pins lie within 20 um of the notch's inside corner on both notch edges, so that the forward predistorter can take them at the corner. The core clock and reset enter below the hub, and the fabric clock, fabric reset and AHB-Lite ports below the register slave. ``make views`` checks the edge and layer of every pin in the LEF, and the 20 um rule for the export pins, and fails on any pin that breaks them.

Supply and IR drop
------------------

VDD and VSS are pins on the block's own mesh. M8 carries horizontal straps and M9 vertical straps, each 1.6 um wide at a pitch of 10.8 um for each net, with the two nets 5.4 um apart. Below the mesh the grid has the ASAP7 rails on M1 and M2, straps on M5 and M6 and M7 over them, and the macros join it through M5 straps over their M4 supply stripes. The LEF lists the M8 and the M9 straps of each net as its pins. Because M1 to M9 are obstructed over the L, you connect the top grid from Pad through V9 onto the M9 straps.

Sign-off feeds each rail at 16 points on M9, a 50 um grid for each rail, offset from the other rail's by half a pitch. Each point is on the nearest M9 strap of its net.

====  ==========================  ===========================
Rail  x of the M9 strap (um)      y of the feed points (um)
====  ==========================  ===========================
VDD   30.08, 73.28                25, 75, 125, 175, 225
VDD   127.28, 170.48, 224.48      25, 75
VSS   24.68, 78.68                25, 75, 125, 175, 225
VSS   121.88, 175.88, 229.88      25, 75
====  ==========================  ===========================

Fed at these points, the recovered block's static drop is at most 2.35% on one rail against its limit of 3% per rail, and its power at TT on the bench's workload is 71.85 mW (signoff-12, both estimates, with the SRAM's typical view). The four copies then draw about 287 mW (estimate). The drop is judged with the specification's 4 mW per SRAM, whatever the SRAM clock gates save. The block's drop and the chip grid's drop to these points add, so the chip's part must be budgeted with the block's. Feed every copy at these points or at more of them.

Clocks and resets
-----------------

==============  ==========================  ============  =============  ==================================
Port            Function                    Period, func  Period, shift  Uncertainty, setup and hold
==============  ==========================  ============  =============  ==================================
``core_clk``    core clock, 1.10592 GHz     904 ps        10 ns          27 ps and 8 ps (shift 75 ps and 8 ps)
``fabric_clk``  AHB-Lite and register file  2.5 ns        10 ns          75 ps and 8 ps
==============  ==========================  ============  =============  ==================================

The two clocks are asynchronous to each other, and every crossing is inside the block. Each clock has its own tree inside the block, and the timing models count each tree's insertion delay into their arcs. At SS the core registers are clocked at a mean of 269.5 ps after the ``core_clk`` pin, with 78.6 ps between the earliest and the latest, and every core port register lies within 15.4 ps of that mean (signoff-12). The port budgets count from that arrival, so the top's core clock should reach the registers of the forward predistorter and of the feedback alignment block at about the same time.

``core_rst_n`` and ``fabric_rst_n`` are asynchronous and active low. Each must be held low for at least 20 ns with both clocks running, which covers the synchronizers in both domains and a full handshake. Each goes through a synchronizer in its own domain (three stages in the core, two in the fabric), so the constraints bound the path from the reset pin to it to one period of its clock and check no hold on it. What a reset of one domain alone does is given in the Illimani-DPD interface, section Resets. While ``scan_mode`` is high the reset ports drive the resets directly.

Port budgets
------------

The block was closed against the budgets below, which are those of the specification's limits, as set in constraints/func.sdc. An input delay is the part of the cycle that the top takes before the pin, and an output delay the part that it takes after the pin. Every budget counts from the mean clock arrival at the block's port registers, not from the clock pin, and every minimum delay is 0.

===================  ==========================================================================================  ==========  ===========  ============
Interface            Ports                                                                                       Clock       Input delay  Output delay
===================  ==========================================================================================  ==========  ===========  ============
Capture              ``cap_valid``, ``cap_data`` in, ``cap_ready`` out                                           core_clk    450 ps       450 ps
Export               ``exp_ready`` in, ``exp_valid``, ``exp_data``, ``exp_addr`` out                             core_clk    320 ps       320 ps
AHB-Lite             ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hwdata``,  fabric_clk  1.1 ns       1.1 ns
                     ``hready`` in, ``hreadyout``, ``hresp``, ``hrdata`` out
Interrupt            ``irq`` out                                                                                 fabric_clk               1.1 ns
Scan, chains 0 to 7  ``scan_in[7:0]``, ``scan_out[7:0]``                                                         core_clk    452 ps       452 ps
Scan, chain 8        ``scan_in[8]``, ``scan_out[8]``                                                             fabric_clk  1,250 ps     1,250 ps
===================  ==========================================================================================  ==========  ===========  ============

In shift mode every port has 4 ns each way at the 10 ns tester clocks (constraints/shift.sdc). Sign-off drives every input from a BUFx4_ASAP7_75t_R and loads every output with 3 fF (the sign-off design settings, ``[[timing.port]]``). Note that ``exp_ready`` also drives the load enable of the export output register through one gate, and the 320 ps budget covers that path too. No input reaches an output through logic alone.

Scan
----

Every flip-flop is a scan flip-flop (SDFH, inverting output only), and the project's scan shift check traced 8,831 of them on nine chains on the final and on the recovered netlist of route-16. The 95 spare flip-flops are on no chain. Each scan input and scan output has a buffer of its own beside its pin. Chains 0 to 7 hold core flip-flops and are clocked by ``core_clk``, and chain 8 holds fabric flip-flops on ``fabric_clk``. Each chain stays inside one clock domain, and no chain ends on a synchronizer's first stage. In functional operation tie or drive ``scan_en`` and ``scan_mode`` low. For shift, drive both high and run both clocks at 10 ns. Each chain inverts its data an odd or even number of times. The flow's scan report (reports/scan_chains.txt in the build folder) gives each chain's length and its first and last flip-flop, and ``make scan-shift`` reports which chains invert. Each of the four copies brings its own nine chains.

Views
-----

``make views`` builds the views from the Vt-recovered database into build/flow/views. Each timing model is written in an OpenROAD session that has only its own corner loaded, so that it keeps that corner's own delays.

===========  ===========================  ============================================================================
View         File                         Built from
===========  ===========================  ============================================================================
Abstract     ``illimani_dpd.lef``         vt.odb, with the L cut into each obstruction and M8 added to the supply pins
Timing, SS   ``illimani_dpd_ss.lib``      vt.odb, the SPEF below and constraints/func.sdc, at 0.63 V and 100 C
Timing, FF   ``illimani_dpd_ff.lib``      the same at 0.77 V and 0 C
Netlist      ``illimani_dpd.v``           vt.v, without taps, fill and decap
Layout       ``illimani_dpd.gds``         vt.gds
Parasitics   ``illimani_dpd.spef``        one extraction of vt.odb with the platform's rules
Constraints  ``func.sdc``, ``shift.sdc``  constraints/, one file for each mode
===========  ===========================  ============================================================================

The platform's extraction rules hold a single typical corner, so there is one SPEF, and it serves SS, TT and FF alike. The timing models are written from constraints/func.sdc without its ``set_driving_cell``, because write_timing_model would count the driver into every arc and the top adds its own. They model mode ``func`` only. To time scan shift at the top, read the netlist, the SPEF and constraints/shift.sdc flat.

The LEF and both timing models are committed in views/. Each carries a header comment that names its make target and script, and holds no date, host or path, so a rebuild gives the same file. Sign-off's rebuilt check compares the committed files with the ones just built, the models within 1%. After a change to the database, rebuild the views and copy them into views/ with ``make save-views``.

Four copies on the chip
-----------------------

Every copy uses the same views. Each has its own capture port from its feedback alignment block, its own export port to the forward predistorter in its notch, its own AHB-Lite slave select and interrupt, and its own clock, reset and scan pins. Every copy's tree has the same insertion delay, so the top can balance the four copies' clocks alike. Feed every copy as given under Supply and IR drop.

Caveats
-------

* The views are built from route-16's recovered block (``make views``). Timing figures of the closed block differ from them by at most a few picoseconds (signoff-12).
* ``fakeram_256x128`` has a typical view only. Its delays are derated by 10% each way and its setup and hold checks by 10%, at every corner. The timing models, the IR drop and the power therefore rest on that view in part and are estimates. No port path passes through a macro (``make views`` counts them), so the macros' view reaches the models only through their load on the clock trees.
* The GDS holds the eight SRAMs as empty cells, because the platform has no layout for ``fakeram_256x128``. Sign-off's DRC and LVS read this GDS.
* The four-state reset check (``make reset-xcheck``) runs on the synthesized netlist only, because Icarus 13 cannot compile the lane's RTL (a named assignment pattern and a struct member select).
* The constraint files source the sign-off command's own sdc.tcl (``/opt/signoff/sdc.tcl``) to place the port delays against the mean clock arrival. To read them at the top you need that file, or the same ``-reference_pin`` delays written out.
* The area in the timing models is that of the block's instances. Take the outline from the LEF.

Spare cells
-----------

From release 1.4 the block holds 95 clusters of spare cells on a grid over its rows, so that a later change of function needs new metal only (the specification's Floorplan section, Spare cells). Each cluster holds 20 RVT logic cells, a scan flip-flop and its own tie cells, with every input tied low and every output open, and every row point lies within 13.4 um of a cluster. The spares are named ``spare_<cluster>_<kind>_<index>``. They draw leakage only, and are part of the netlist that LVS compares. Release 1.5 used 29 of them for IRQ_MASKED. From release 1.6 the register is in the base layers, and every spare is unused.
