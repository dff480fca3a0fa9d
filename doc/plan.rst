Illimani-DPD specification
==========================

Illimani-DPD trains the dual-band two-dimensional lookup-table predistorter of one power amplifier. It captures 1,024 aligned pairs of transmitted samples and PA feedback for both bands, runs per-cell LMS with indirect learning over them, and exports the trained tables to the forward predistorter that sits in the block's notch. The block is one flat ASAP7 level, ``illimani_dpd``, closed at 904 ps (1.10592 GHz, nine times the radio's 122.88 MHz reference) at the slow corner. The chip holds four copies, one for each dual-band power amplifier.

What is seen at the ports and registers is given in the Illimani-DPD interface document. This document fixes the function, every intermediate width and rounding point, the schedule, the clocking and the floorplan.

Model
-----

Each band b (A or B) and memory tap m (0 to TAPS - 1) has a 16 x 16 table of complex gains, indexed by both bands' input magnitudes. The postdistorter model is

    yhat_b(n) = sum over m of u_b(n - m) * g_b,m(n - m)

where u_b is the gain-normalized PA feedback and g_b,m(k) is the gain of tap m read by bilinear interpolation at the magnitudes of sample k of both bands. The error is e_b(n) = z_b(n) - yhat_b(n), with z the transmitted predistorter output. Each of the four nodes k of the interpolation cell of tap m then gains (w_k * e_b(n) * conj(u_b(n - m))) >> mu, where w_k is the node's bilinear weight. This is indirect learning: the trained postdistorter is copied to the forward predistorter by export.

TAPS is a package constant (``dpd_pkg::TAPS``) of 4. The design also works at 3, which gives a 9-cycle sample slot.

Units
-----

Data flows from the capture port on the west edge, through the magnitude unit and the four table banks, into the arithmetic lane and back to the banks. Export drains the banks toward the notch.

=====================================  ===================  =========================================================================
Unit                                   Module               Contents
=====================================  ===================  =========================================================================
Capture buffer                         ``dpd_capture``      128-bit write register, four capture macros, read register
Magnitude, index and tap delay line    ``dpd_magnitude``    complex gain normalization, floor square root, node coordinate, delay line
Table banks                            ``dpd_bank`` (x4)    one table macro, read register, delta register, saturating adders, write mux
Arithmetic lane                        ``dpd_lane``         bilinear interpolation, complex multiply and tap sum, error, error times conjugate input
Weighted-delta update                  ``dpd_update``       weight times product, step shift, rounding and saturation, transport to the banks
Export                                 ``dpd_export``       export sequencer, prefetch buffer and output register
Register slave                         ``dpd_regs``         AHB-Lite slave, register file, both ends of the clock-domain crossings
Sequencer                              ``dpd_sequencer``    command intake, sample slot counter, bank schedule, pass, init and export control, status
Top                                    ``illimani_dpd``     instances and wiring only
=====================================  ===================  =========================================================================

Wrappers keep kit cells out of the units: ``dpd_sram`` around ``fakeram_256x128``, ``dpd_clock_gate`` around ``ICGx1_ASAP7_75t_R`` (test enable from ``scan_en``), ``dpd_sync`` (a parameterized flip-flop synchronizer, three stages into the core domain and two into the fabric domain) and ``dpd_reset_sync``.

Instance names are fixed, because the floorplan finds the macros by them: ``u_capture`` with ``u_cap0`` to ``u_cap3``, ``u_bank00``, ``u_bank01``, ``u_bank10``, ``u_bank11`` each with ``u_table``, and ``u_macro`` inside every ``dpd_sram``.

Number formats
--------------

====================================  =============================================================
Quantity                              Format
====================================  =============================================================
captured z and y                      signed 16-bit Q1.15
normalization gain G_b (GAIN_A/B)     complex, signed 16-bit Q2.14 each part
model input u                         signed 16-bit Q1.15, symmetric saturation to +/-32,767
magnitude                             unsigned 16 bits, 0 to 46,339
node coordinate                       unsigned 12 bits, 0 to 3,839: index = bits 11:8, fraction = bits 7:0
table cell                            signed 32-bit Q2.30, saturating
cell as read (interpolation, export)  signed 16-bit Q2.14
bilinear weight                       unsigned 17 bits, 0 to 65,536 (65,536 is 1.0)
interpolated gain g                   signed 16-bit Q2.14
error e                               signed 18-bit Q3.15
product p                             signed 32-bit Q5.27
delta                                 signed 32-bit Q2.30
step mu                               unsigned 5 bits, right shift 0 to 31
====================================  =============================================================

Arithmetic
----------

Two operators are used at every narrowing. For an integer x and a shift s of 1 or more, rnd(x, s) = floor((x + 2^(s-1)) / 2^s), which is rounding half up done as an add and an arithmetic shift. sat(x, w) clamps x to the w-bit signed range [-2^(w-1), 2^(w-1) - 1]; symsat(x, w) clamps it to [-(2^(w-1) - 1), 2^(w-1) - 1]. Every other operation below is exact integer arithmetic, so any factoring of a sum or product that keeps all bits gives the same result.

Normalization, for each band, with y = (yI, yQ) and G = (GI, GQ):

    uI = symsat(rnd(yI*GI - yQ*GQ, 14), 16)
    uQ = symsat(rnd(yI*GQ + yQ*GI, 14), 16)

Magnitude and node coordinate, for each band:

    mag = floor(sqrt(uI^2 + uQ^2))
    c   = min(floor((15*mag + 64) / 128), 3839)
    i   = c >> 8          (0 to 14)
    f   = c & 255

The interpolation cell of a sample has the four nodes (iA + dA, iB + dB) for dA and dB in {0, 1}. The node (dA, dB) has the weight

    w = (dA ? fA : 256 - fA) * (dB ? fB : 256 - fB)

and the four weights add up to 65,536.

Cell read, for each of the four 32-bit parts (A I, A Q, B I, B Q) of a table word:

    r = min(rnd(cell, 16), 32767)

The min is needed because a cell of 0x7FFF8000 or more would round to 32,768, which reads as -2.0 in 16 bits.

Interpolated gain of tap m, for each band and part, from the four nodes of the cell of sample n - m:

    g = sat(rnd(w00*r00 + w10*r10 + w01*r01 + w11*r11, 16), 16)

The saturation never clips, because the weights add up to 1.0, but the rule holds for every narrowing.

Model output and error, for each band, summed over the taps m:

    yhatI = sum of (uI(n-m)*gI,m - uQ(n-m)*gQ,m)
    yhatQ = sum of (uI(n-m)*gQ,m + uQ(n-m)*gI,m)
    eI    = sat(rnd(zI*2^14 - yhatI, 14), 18)
    eQ    = sat(rnd(zQ*2^14 - yhatQ, 14), 18)

Product of the error with the conjugate input of tap m, for each band:

    pI = sat(rnd(eI*uI(n-m) + eQ*uQ(n-m), 3), 32)
    pQ = sat(rnd(eQ*uI(n-m) - eI*uQ(n-m), 3), 32)

Delta and update of node k of tap m, for each band and part, with the node's weight w_k from sample n - m:

    delta = sat(rnd(w_k*p, 13 + mu), 32)
    cell  = sat(cell + delta, 32)

The delta saturates to 32 bits before the add, so that a large error with mu = 0 cannot wrap (e = 2.5 and w near 1.0 give +2.48, which would wrap to -1.52). The product w_k*p needs 49 bits, and the shift 13 + mu reaches 44.

Samples before the start of a pass (n - m < 0) have u = 0 and c = 0, so they read node (0, 0) and add nothing. Their deltas are zero.

Export reads each part of each cell with r, the same rounding as interpolation.

INIT writes tap 0 with (INIT_GAIN.I * 2^16, INIT_GAIN.Q * 2^16) in both bands and every other tap with zero.

Visibility rule
~~~~~~~~~~~~~~~

The updates are applied to the tables in sample order, and within one sample the four nodes of each tap are independent words. Sample n reads the tables after every update of samples up to n - 4 and before any update of n - 3 or later. The reference model implements exactly this: before sample n it applies the updates of sample n - 4, and after sample 1,023 it applies those of samples 1,020 to 1,023.

Tables and memories
-------------------

All eight macros are ``fakeram_256x128`` (16.72 x 84 um, every signal pin on the west edge on M4, typical timing view only). The platform's simulation model ORs a write into the old word, so ``dpd_sram`` contains its own model for simulation, which overwrites, and is named as the macro's model in the sign-off configuration.

Each ``dpd_sram`` gates its macro's clock with its own ``dpd_clock_gate`` (``u_clock_gate``), enabled by the same signal that drives ce_in, with ``scan_en`` as test enable. The macro's view charges 1.345 pJ on every clock edge, whatever ce_in does, about 3.0 mW per macro at 1.10592 GHz. A capture macro is accessed about one cycle in 48 during a pass, so its gate stops most of that. ce_in stays connected, so the macro's function never depends on the gate. The enable is a register output in both units (``bank_enable`` in the sequencer, ``macro_enable`` in the capture unit), and it reaches the gate one gate delay earlier than it reaches ce_in.

================================================  ===================  ===================================================================
Macro                                             Use                  Word
================================================  ===================  ===================================================================
``u_capture.u_cap0`` to ``u_cap3``                capture buffer       entry e in macro e[9:8] at address e[7:0], the capture beat as taken
``u_bank00``, ``u_bank01``, ``u_bank10``,          table bank           [127:96] band A I, [95:64] band A Q, [63:32] band B I, [31:0]
``u_bank11``                                                           band B Q, each Q2.30
================================================  ===================  ===================================================================

Node (nA, nB) of tap m lives in bank {nA[0], nB[0]} (``u_bank`` followed by the two bits) at address {m[1:0], nA[3:1], nB[3:1]}. The four nodes of one interpolation cell differ in the parity of at least one index, so they always fall in four different banks, and one bank cycle reads the whole cell. The bank {pA, pB} holds the node with dA = pA xor iA[0] and dB = pB xor iB[0], so each bank computes its own node address and weight from the cell index and fractions.

Sample slot and bank schedule
-----------------------------

A pass processes one sample every 3 x TAPS core cycles (12 at TAPS = 4). In the slot of sample n, each tap m has three bank cycles:

=============  ==========================================  ==========================================  ================================
Slot cycle     3m                                          3m + 1                                      3m + 2
=============  ==========================================  ==========================================  ================================
All banks      update read, sample n - 3, tap m            interpolation read, sample n, tap m         write-back, sample n - 3, tap m
=============  ==========================================  ==========================================  ================================

The address of a bank operation is valid at the macro in the cycle named. The update read data leaves the macro in the next cycle and is taken into the bank's read register at the end of it, so in cycle 3m + 2 the read register holds the old cell and the delta register holds the delta. The bank's adders form sat(cell + delta) in that one cycle, and the write mux drives it into the macro. The interpolation data of cycle 3m + 1 enters the same read register at the end of cycle 3m + 2 and goes to the lane from there.

Sample n reads tap m before the write-back of sample n - 3 and after that of sample n - 4, which gives the visibility rule. Each bank sees one operation a cycle, and a read-modify-write never has another write to the same word inside it.

The tap delay line holds the node indices of samples n down to n - TAPS - 2, because the update of tap TAPS - 1 for sample n - 3 still addresses the cell of sample n - 3 - (TAPS - 1). It keeps u and the fractions only for samples n to n - TAPS + 1, which the lane reads, and z only for sample n. The line is not cleared at pass start. Instead the sequencer forces node (0, 0) and u = 0 on every tap whose sample lies before the pass start, which gives the same result with fewer gates.

Every update slot carries a valid bit, true only for samples 0 to 1,023 of the running pass. Without it the update read and write-back are not issued, so slots 0 to 2 of a pass write nothing whatever the unreset delta registers hold. Slots 1,024 to 1,026 issue only the updates of the last three samples, and their interpolation reads are not issued.

Lane and update latency
~~~~~~~~~~~~~~~~~~~~~~~

The error of sample n needs all TAPS interpolation reads of its slot, and the deltas of tap 0 must be in the delta registers for cycle 2 of slot n + 3. From the lane's input register holding the last tap's bank words to the update's output register holding the first tap's deltas there are exactly 6 x TAPS register stages (24 at TAPS = 4, 18 at TAPS = 3), plus one transport register at each end (bank read register to lane input, update output to bank delta register). The arithmetic is held to 18 stages, so that either tap count keeps the three-slot lag. At TAPS = 4 the six remaining stages are spent where the lane is narrowest, as a delay of the error word.

Pass
~~~~

The sequencer reads capture entry n ahead of slot n, the magnitude unit normalizes both bands, takes the square roots and the coordinates, and pushes the sample into the delay line at a slot boundary. The normalization shares one pair of multipliers between the bands, and the square root is iterative at two bits a cycle, since one sample a slot is enough. Slot 0 starts once sample 0 has its coordinates. A pass takes 1,027 slots (12,324 cycles at TAPS = 4) after the fill of the capture read, normalization and square root. The fill before slot 0 is 22 cycles: the capture read leaves one cycle after the command is accepted, its data reaches the magnitude unit three cycles later, and the sample enters the delay line 17 cycles after that. PASS_CYCLES is therefore 12,346 at TAPS = 4 (9,265 at TAPS = 3), against the bound of 12,416 (12,288 plus 128 of fill). After sample 1,023 the sequencer feeds three empty samples, which read no capture entry, to move the line on for slots 1,024 to 1,026.

Init and export
~~~~~~~~~~~~~~~

Init writes all 256 words of the four banks in 256 cycles, one word of each bank a cycle. Export reads the cells in ascending address order, one a cycle while the forward predistorter takes them, through a prefetch buffer deep enough to cover the bank read latency. The export output register loads when ``exp_ready`` is high or ``exp_valid`` is low, and ``exp_ready`` reaches that load enable through one gate. Every other use of ``exp_ready`` is registered first. Capture, pass, init and export never overlap, and export and init use the bank ports only while no pass runs.

Clocks, resets and crossings
----------------------------

===============  ==============  ====================================  ========================================
Clock            Port            Period                                Domain
===============  ==============  ====================================  ========================================
``core_clk``     ``core_clk``    904 ps                                every unit except the register slave
``fabric_clk``   ``fabric_clk``  2.5 ns, asynchronous to the core      AHB slave and register file
===============  ==============  ====================================  ========================================

Port budgets count from each clock's mean arrival at its registers, so every register on a port path must be clocked within 45.2 ps of that mean at every corner (5% of the core period). The clock stage builds the core clock's tree itself. Each clock gate is cloned for every compact group of up to 16 of its registers, and each clone stands at its group. A trunk of four levels of four, from a buffer beside the pin, ends in taps that each drive up to 12 clock gates, and the free registers of a tap's square hang on it through one buffer that stands in for a gate's delay. Every register but a few port registers is then seven cells from the pin. Each clone and each tree buffer below the trunk's first level is then sized to its loads, from the smallest size up, so that the slew at its loads at SS stays within its level's limit (30 ps below a gate, 25 ps below a free register's buffer, 20 ps below a tap, 35 ps below the trunk), and a clone of up to four registers is merged into a neighbouring clone of the same gate where the group stays within 20 registers and 45 um. Each SRAM's gate, sized to ICGx8DC and placed beside the macro's clock pin, is fed from a tree net within 45 um so that the macro is clocked ahead of the registers that launch into it, by what hold at its inputs needs and as far as setup allows. The fabric clock's tree is left to the tree builder. After the tree, the clock stage feeds a clock gate whose registers are mostly port registers, and then any single port register still over 20 ps late, from an earlier net on its own path. A port register over 20 ps early is clocked through a delay buffer of its own. Finally each scan chain is stitched again so that the flops of one clone follow each other and a hop between clones goes from a later clock arrival to an earlier one. On the routed wires, the repair stage delays an SRAM's clock gate by buffers where the macro's inputs miss setup, as far as the paths from its outputs allow, and repairs the hold that this costs.

Each reset port goes through a ``dpd_reset_sync`` in its own domain (three flip-flops in the core, two in the fabric), and its output resets the control registers synchronously. ASAP7's scan flip-flop has no asynchronous reset. Datapath registers are not reset and are qualified by valid bits. Each synchronized reset is also passed through a ``dpd_sync`` into the other domain. The core reset clears both ends of both crossings, so a core reset leaves no stale request or acknowledge behind. The fabric reset clears both ends of the status crossing, but it does not touch the command request toggle or the core's copy of it, so a command that was sent before the reset reached the slave runs exactly once and no old toggle can decode as a new command. In scan mode the reset ports drive the resets directly.

The AHB response logic (the data-phase flags and the two-cycle ERROR sequence) is not reset. It samples the bus every cycle, so it answers transfers with ERROR while the register file is still held in reset, and from any state it settles once the fabric reset has been high for three cycles, when a settling rule forces the idle response (hreadyout high, hresp low) in any cycle with no transfer in it or the cycle before. From a random start under reset that is by the sixth fabric edge; before it the flags can show any pattern, the second cycle of an ERROR among them, so the testbench judges the response shape only once the first reset has ended.

Commands cross from the fabric to the core by a toggle request and a toggle acknowledge. A COMMAND write stores the code and the snapshot of STEP, GAIN_A, GAIN_B and INIT_GAIN and flips the request in the cycle that ends the write. The core synchronizes the request in three stages, samples the held snapshot when it sees the change, starts or rejects the command, and flips its acknowledge, which returns through two stages. The snapshot is stable from before the request flips until the acknowledge returns, because further command and configuration writes are held. A COMMAND sampled at the first or second edge after ``fabric_rst_n`` falls ends after the fabric reset has reached the slave, so the configuration registers are reset only once no COMMAND is in its data phase, and its snapshot takes the values written before the reset.

Status returns the same way. The core collects events into a pending set and, whenever its last snapshot has been acknowledged, moves the pending set, BUSY, OPERATION, PASS_COUNT and PASS_CYCLES into a held snapshot and flips its request. The fabric takes the snapshot when it sees the change, ORs its events into IRQ_STATUS and flips the acknowledge.

The register slave decodes the word address (``haddr[11:2]``) in the address phase and loads ``hrdata`` at the end of it, from the value that a read of that word returns in that cycle. IRQ_MASKED (0x02C) holds no register. Its read value is the AND of the read values of IRQ_STATUS and IRQ_ENABLE in the same cycle, so a write in the transfer before and an event arriving in that cycle reach it exactly as they reach reads of those two registers. Release 1.5 added IRQ_MASKED by a metal-only ECO on the base layers of release 1.4, and from release 1.6 it is synthesized and placed with the rest of the slave.

A core reset discards operations, commands and events in flight, and the fabric domain's CORE_RESET bit tells software so. A fabric reset leaves the core running and discards only events. The minimum reset length of 20 ns covers three core synchronizer stages, two fabric stages of the crossing and a full handshake with margin.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 10 ns from the tester. Every flip-flop is a scan flip-flop (SDFH, inverting output only, so chains invert). Chains stay inside one clock domain, about 1,000 flip-flops each: eight core chains and one fabric chain. No chain ends on a synchronizer's first stage. Each chain takes a vertical strip of its domain, and within the strip it visits the flip-flops of one clock-gate branch after another, because a hop between two branches sees their whole difference in insertion delay as hold. A chain starts and ends on the ungated branch, which is clocked nearest the mean arrival that the scan ports' budgets count from.

Clock gating
~~~~~~~~~~~~

Register groups that hold still for most cycles are clocked through ``dpd_clock_gate``: the capture write register, the lane and update pipeline (gated off outside a pass), the export prefetch buffer and output register, and the register file. The gate's test enable is ``scan_en``, so every flip-flop shifts in scan mode. Each SRAM has a gate of its own, enabled with its ce_in (Tables and memories).

Floorplan
---------

The outline is an L: a square of side S with its north-east quadrant removed for the forward predistorter. S is set so that cells, taps and macros fill 53% of the L. The estimate of 7,500 um2 of cells and 11,236 um2 of macros gives 0.75 S^2 = 18,736 / 0.53, so S is about 217 um. The synthesized design (57,341 cells at TAPS = 4, 7,806 um2 of cells) sets S at 231.66 um, on the row and site grid, where placed cells, taps and macros fill 52.8% of the L's core of 39,254 um2. The bounding-box die is then 231.66 x 231.66 um (53,666 um2). The notch holds no row, cell, wire or strap of this block on any layer. The database keeps the bounding box as its die, with hard placement and routing blockages over the notch. The ASAP7 technology LEF has no OVERLAP layer, so the abstract LEF shows the notch as obstructions on every routing layer instead of an overlap obstruction.

=======================  ======================================================================================
Region                   Contents
=======================  ======================================================================================
West strip, both arms    cap0 to cap3 in two columns facing each other across a channel with the capture registers; capture pins on the west edge between the macro rows
NW arm, by the notch     bank00 and bank01 facing each other across a north-south channel that opens south into the hub
SE arm, west part        bank10 and bank11 facing each other across a north-south channel that opens south
Hub, SW quadrant         lane, tap delay line, sequencer, magnitude unit toward the capture channel
SE arm, south strip      update unit by the mouth of the bank10 and bank11 channel, register slave and crossings further east
Inside corner            export, with its pins on both notch edges within 20 um of the corner
=======================  ======================================================================================

Every macro stands upright (R0 or MY), so that its M4 pins meet horizontal M4 tracks and its M4 supply stripes cross the vertical M5 straps. A pair facing each other is one macro in R0 and one in MY with the pin edges toward the channel. Each bank's read register, delta register and adders sit in its own channel, so the one-cycle add never leaves the macro's pin edge. Signals use M1 to M7. The grid has the ASAP7 rails on M1 and M2, straps on M5 and M6, M7 over them, and a mesh on M8 and M9 that carries the feed. Macros join it through M5 straps over their M4 pins. IR drop is judged with feed points on M9 at a 50 um pitch for each rail.

Spare cells
~~~~~~~~~~~

From release 1.4 the base layers hold spare cells, so that a later change of function can be made in the metal layers alone. The placement stage inserts them right after global placement, in clusters on a triangular grid over the rows of the L: lines of points 20.8 um apart, each line offset by half of the 24 um pitch, which reaches every point within 13.9 um. A grid point that falls on a macro, its halo or the notch moves to the nearest row point, and clusters are added at the row points farthest from any cluster until every row point lies within 14 um of one. Route-13's candidate placed 95 clusters, 78 on the grid and 17 added, with 2,185 cells and 184 um2, 1.7% of the standard-cell area.

==========  ==================  ======  ==================================================
Kind        Cell (RVT)          Count   Use
==========  ==================  ======  ==================================================
inv         INVx1               2       inversion, and the inverted select of a decode
buf         BUFx4               1       a longer new wire
hold        BUFx2               2       hold delay, the size that hold repair uses
nand2       NAND2xp5            3       decode and masking
nor2        NOR2xp33            3       decode and masking
and2        AND2x2              2       masking
or2         OR2x2               2       merging a new term into an existing input
aoi21       AOI21xp5            1       complex gates for denser patches
oai21       OAI21xp5            1
aoi22       AOI22xp5            1
oai22       OAI22xp5            1
xor2        XOR2xp5             1       parity and compare
flop        SDFHx1              1       a new register bit
tiehi       TIEHIx1             1       constant one
tielo       TIELOx1             1       holds every input of the cluster low
==========  ==================  ======  ==================================================

A cluster thus holds 20 logic cells, and a change of about 25 gates, such as a register with a ten-bit word decode, finds its cells within two or three clusters. Every spare is RVT, since a patch path is rarely critical and the spares leak in every part. Each spare's inputs are tied to its cluster's tie-low cell and its output is left open. Every spare instance is named ``spare_<cluster>_<kind>_<index>``, and the flow and the own checks tell spares from functional cells by that prefix.

The spares are legalized once, together with the functional cells, and then set FIXED, because every later legalization moves a cell that is only PLACED. The logic spares and ties are dont_touch, so that no repair or hold stage uses them. The Vt stage swaps cells with replace_cell, which does not read dont_touch, so it leaves the spare prefix out of its candidates. The spare flip-flops are not dont_touch, because a dont_touch flip-flop stops the tree builder. Their clock, scan and data inputs are tied low, and they are on no scan chain and no clock tree. The floorplan check, the scan shift check and the hold-buffer count set the spares apart, and ``make spares`` reports the clusters and fails when a spare was resized, moved, removed or connected after insertion.

Sizes and timing budgets
------------------------

=========================================================  ==============
Unit                                                       Planned cells
=========================================================  ==============
Lane (about 12 pipelined multipliers, mostly 16 x 17)      18,000
Update (about 6 multipliers of 17 x 32, shifters)          11,000
Banks (4 x 256 register bits and 4 x 4 saturating adders)  5,000
Magnitude, tap line and capture                            8,000
Export, register slave, crossings, sequencer               3,000
Clock tree, scan and repair                                5,000
Total                                                      50,000
=========================================================  ==============

At the slow corner the macro's clock-to-output is 218 ps in its view, 240 ps with the 10% derate of a typical-only view, and its setup 50 ps, 55 ps derated. The add path in cycle 3m + 2 starts at the bank's read register and ends at the macro's data input, so it has 904 - 27 - 55 = 822 ps for the register's clock-to-output, a 32-bit prefix adder, saturation, the write mux and the wires in the bank channel. It is planned at under 600 ps so that the Vt recovery has room. The read register, fed straight from the macro, has 904 - 27 - 240 = 637 ps less its own setup. The export load enable path from ``exp_ready`` has 904 - 320 - 27 = 557 ps. No multiplier stage is deeper than one partial-product compression or one carry-propagate adder.

Vt starts LVT for flip-flops and clock buffers, with RVT and SLVT open to repair. After closure the leakage is recovered by an ECO that swaps cells by slack to at most 32% SLVT and at least 30% RVT.

Internal interfaces
-------------------

The units meet at the signals of ``illimani_dpd``. Every unit in the core domain is clocked by ``core_clk`` and reset by ``core_reset``, the synchronized active-high reset. Cycle numbers below count core cycles, with cycle 0 the first cycle of the slot of sample n.

=================================  ==========================================================================================
Interface                          Contract
=================================  ==========================================================================================
command (regs to sequencer)        ``cmd_valid`` is high for one cycle per command. ``cmd_code`` and the snapshot fields are
                                   valid in that cycle and stay unchanged until the next ``cmd_valid``.
status (sequencer to regs)         ``stat_*`` are levels, sampled by the status crossing at any time. Each ``event_*`` is a
                                   one-cycle pulse, and the crossing delivers every pulse exactly once.
capture read                       ``cap_read`` and ``cap_read_index`` in cycle t give the entry on ``cap_read_data`` in
                                   cycle t + 3, held until the next read.
capture control                    ``capture_start`` is a one-cycle pulse that opens the port; ``capture_done`` is a one-cycle
                                   pulse after the 1,024th entry is written.
export control                     ``export_start`` and ``export_done`` are one-cycle pulses. Between them the sequencer gives
                                   the bank ports to the export unit.
export read                        ``export_read`` and ``export_read_addr`` ({tap, node_a, node_b}) in cycle t give the
                                   word in ``bank_word[{node_a[0], node_b[0]}]`` in cycle t + 3. The export unit issues at
                                   most one read a cycle and only as far as its prefetch buffer has room.
bank port                          ``bank_address[b]``, ``bank_enable[b]``, ``bank_write`` and ``bank_write_init[b]`` are driven
                                   from registers in the sequencer and are valid at the macro in the cycle named by the schedule.
                                   The four bits of ``bank_write_init`` are copies of one select with the same reset and input,
                                   one for each bank, and are always equal. ``bank_word[b]`` is the read register, loaded in the
                                   cycle after every read.
lane input                         the interpolation words of tap m of sample n are in ``bank_word`` in cycle 3m + 3. In the same
                                   cycle the sequencer drives ``lane_valid`` (sample n is 0 to 1,023), ``lane_tap`` = m,
                                   ``lane_last`` (m = TAPS - 1), the parities, fractions and u of sample n - m, and z of sample n.
delta                              the deltas of tap m of sample n leave the update's output register in cycle 9 x TAPS + 1 + 3m,
                                   with ``delta_valid`` high, ``delta_word[b]`` already ordered by bank. The bank's delta
                                   register takes them at the end of that cycle, for the write-back in cycle 3m + 2 of slot
                                   n + 3. The latency from lane input to delta is ``dpd_pkg::LANE_LATENCY`` = 9 x TAPS - 2.
product (lane to update)           one word per tap: the four node weights ordered by bank ({pA, pB}) and the product p of
                                   band A with ``product_valid``, held for three cycles, then p of band B for the next three.
=================================  ==========================================================================================

Bank word bits are [127:96] band A I, [95:64] band A Q, [63:32] band B I and [31:0] band B Q. The u and z buses are {I[31:16], Q[15:0]}. Bank index b is {pA, pB}, so ``bank_word[2]`` comes from ``u_bank10``.
