Tree-2: the clock tree of release 1.0
=====================================

Release 1.0 is flow run route-6 at commit 8c0b0bc, signed off by signoff-5. Its core clock reaches the registers 320.5 ps after the pin at SS, and this record finds where that time is spent. The table below splits each core clock sink's arrival at SS into parts along its own path and gives the mean of each part over the sinks of a group. The figures come from ``make clock-tree`` on route-6's touch-up database with its extracted parasitics (the same layout as the final database).

================================  ===========  ==========  ==========  ==========
Part of the core clock path       Gated (ps)   Free (ps)   SRAMs (ps)  All (ps)
================================  ===========  ==========  ==========  ==========
Port pin to root buffer input     37.5         29.9        36.6        37.2
Root buffer                       27.7         0.0         24.3        26.7
Trunk buffers to the gates        87.2         107.6       89.7        88.0
Trunk delay buffers (one load)    17.0         176.0       165.5       23.2
Trunk wires to the gates          13.3         28.9        24.4        13.9
Clock gates                       34.0         0.0         0.0         32.7
Buffers below the gates           89.0         0.0         0.0         85.5
Wires below the gates             13.7         0.0         0.0         13.2
Mean insertion delay              319.6        342.3       340.4       320.5
Sinks                             8,175        326         8           8,509
Trunk buffers per sink            4.0          12.9        9.8         4.4
Buffers per sink below the gates  2.9          0.0         0.0         2.8
================================  ===========  ==========  ==========  ==========

Arrivals are taken midway between the early and the late arrival, which cancels the 5% derates, at the rising edge of each clock pin. On that basis the script's register mean (320.5 ps) and skew (97.9 ps) at SS equal sign-off's ``clock_latency_ns`` and ``clock_skew_ns`` of signoff-5 (0.3205 and 0.0979 ns), and its means at TT and FF equal sign-off's ``clock_arrival`` figures to 0.1 ps.

The route from the pin includes one repair buffer (``wire2447``, BUFx12) 10 um above the pin. The root buffer ``clkbuf_0_core_clk`` stands at (86.9, 86.4) um, 86 um north of the pin at (83.2, 0.0) um. A buffer that drives exactly one load is counted as a delay buffer. Every free register and one capture macro are clocked around the root buffer. The builder gave the registers that hang straight on the clock net a tree of their own (``clkbuf_0_core_clk_regs``), fed through a chain of delay buffers that leaves the port route right after ``wire2447``. Their parts are counted from that split.

For a gated register, then, 65 ps (20%) is spent before the root buffer's output, 118 ps (37%) in the trunk between the root buffer and the clock gate, 34 ps (11%) in the gate and 103 ps (32%) below it. Below the root buffer the wires take 27 ps and the cells 227 ps. The port route's 37.5 ps holds one buffer and about 86 um of wire, which were not split.

Structure
---------

The core clock tree holds 921 buffers and 42 clock gates (ICGx1), and the fabric clock tree 47 buffers and 6 clock gates. The core clock passes through 8 to 15 cells (buffers and gates) from its pin to a register, and most registers sit 9 to 11 cells deep:

=====================  =========  ======
Cells from the pin     Registers  SRAMs
=====================  =========  ======
8                      296        0
9                      3,635      1
10                     1,760      1
11                     1,556      2
12                     856        1
13                     185        2
14                     138        1
15                     75         0
=====================  =========  ======

Of the core tree's buffers, 533 are BUFx16f (the builder's root and delay buffer type) and 325 are BUFx8. There are also 32 BUFx12f, 20 BUFx4 delay buffers ahead of the SRAM buffers, and 11 cells that the repair stages placed or resized (BUFx12, BUFx6f and BUFx4f, mostly SLVT). Every fabric clock register sits 5 or 7 cells from its pin.

The builder treats each gate's output as a clock of its own. The trunk runs from the root buffer to the 42 gate inputs, and a second tree below each gate reaches its registers. Every branch is balanced against the deepest of these subtrees by delay buffers above its gate. The two pipeline gates of the lane (1,566 registers) and the update (1,591 registers) have the deepest subtrees, 122 and 135 ps from GCLK to their registers at SS. They get gate inputs among the earliest, at 151 and 139 ps, while gates of 36 registers, whose subtree takes about 52 ps, get their input at up to 268 ps.

.. image:: ../doc/images/tree-release-1.0.png

The picture is drawn by ``make tree-picture`` (scripts/tree_picture.py) from route-6's touch-up database. The root buffers are black squares, the clock gates red squares with white centres, and the other tree buffers are coloured by their depth from the pin (numbered swatches in the notch, 1 to 15). A line joins each tree cell to the tree cells that it drives. The registers of each leaf net are dots of one colour, which repeat over the ten colours. Grey boxes are the SRAMs, and the notch is filled grey. The fabric clock tree is the small group at the south-east of the pin row.

Branches at SS
--------------

Each gated branch of the core clock, the free branch and the SRAM clock pins at SS, with extracted parasitics. CLK and GCLK are the arrivals at the gate's pins, and the last three columns give the arrival range and mean of the branch's registers (ps).

==================================  =====  =====  =========  =====  =====  =====
Branch                              CLK    GCLK   Registers  Min    Mean   Max
==================================  =====  =====  =========  =====  =====  =====
u_sequencer.u_lane_gate             158.0  189.1  149        276.4  282.6  288.7
u_magnitude.u_hold_gate             158.2  191.3  128        278.6  287.3  295.0
u_magnitude.u_line_gate             131.9  168.7  440        274.3  295.0  314.0
u_update.g_piece[0].u_piece_gate    159.2  206.7  192        289.1  301.0  312.3
u_capture.u_write_gate              200.3  230.1  128        299.8  304.0  308.7
u_lane.u_pipeline_gate              151.3  183.1  1,566      297.0  305.6  320.1
u_update.u_pipeline_gate            138.8  175.4  1,591      299.3  309.9  323.0
u_bank00.u_delta_gate               179.7  223.6  128        301.5  310.5  317.5
u_bank01.u_word_gate                207.8  241.2  128        312.5  318.8  323.6
u_magnitude.u_product_gate          212.8  246.2  116        314.1  319.1  322.4
u_magnitude.u_root_gate             212.9  247.3  128        317.1  319.5  322.3
u_bank10.u_word_gate                202.4  235.4  128        301.8  320.1  327.6
u_sequencer.u_snapshot_gate         225.9  256.3  101        318.1  322.0  323.7
u_bank00.u_word_gate                208.7  242.7  128        315.8  322.2  329.2
u_bank01.u_delta_gate               215.3  246.7  128        320.1  326.1  331.9
u_lane.u_z_gate                     230.5  265.5  64         325.3  326.9  327.8
u_lane.u_entry_gate                 191.5  221.6  800        323.6  328.4  340.8
u_regs.u_status_snapshot_gate       247.2  277.1  41         328.2  329.0  329.6
u_update.g_piece[1].u_piece_gate    194.7  230.0  192        297.7  330.8  368.8
u_export.u_output_gate              236.2  269.1  74         330.4  332.1  333.8
u_magnitude.u_operand_gate          241.3  273.5  66         330.9  332.4  334.0
u_sequencer.u_address_gate          255.0  285.2  15         332.1  332.5  332.8
u_regs.u_command_gate               240.6  272.6  104        335.7  337.2  339.0
u_bank10.u_delta_gate               218.0  253.8  128        329.4  338.0  347.2
u_capture.u_read_gate               230.6  266.3  128        336.8  339.0  342.0
u_lane.u_product_a_gate             218.7  252.4  128        326.0  339.0  345.4
u_lane.u_error_a_gate               255.6  286.5  36         338.3  339.4  340.9
u_lane.g_error_delay.u_hold_a_gate  255.6  287.3  36         338.2  339.6  340.5
u_update.g_piece[2].u_piece_gate    218.0  253.3  128        315.6  342.7  365.9
u_bank11.u_word_gate                219.4  259.8  128        337.2  347.1  359.3
u_export.g_entry[4].u_entry_gate    253.3  286.2  64         346.5  348.1  349.6
u_export.g_entry[1].u_entry_gate    253.6  286.1  64         346.8  348.6  350.4
u_export.g_entry[5].u_entry_gate    253.6  286.4  64         347.4  348.8  350.3
u_lane.g_error_delay.u_hold_b_gate  268.2  298.0  36         348.2  349.9  351.3
u_export.g_entry[2].u_entry_gate    253.6  286.7  64         348.7  349.9  351.0
u_lane.u_error_b_gate               268.1  299.2  36         351.0  351.8  353.3
u_bank11.u_delta_gate               242.7  272.7  128        350.5  356.9  369.8
u_lane.u_sum_a_gate                 250.4  284.7  140        356.5  359.4  362.7
u_lane.u_sum_b_gate                 250.2  284.3  140        356.8  360.8  364.6
u_lane.u_product_b_gate             261.7  291.6  64         357.3  363.2  371.2
u_export.g_entry[3].u_entry_gate    268.1  301.6  64         362.1  363.3  365.6
u_export.g_entry[0].u_entry_gate    268.1  302.1  64         363.4  364.5  365.4
Free branch (no clock gate)         -      -      326        319.3  342.3  372.2
==================================  =====  =====  =========  =====  =====  =====

The branch means spread over 82 ps (282.6 to 364.5 ps), and that spread, not the spread within a branch, makes most of the 97.9 ps of register skew. Within a branch the widest spreads are those of the update's output pieces (up to 71 ps for ``g_piece[1]``).

The SRAM clock pins at SS:

======================  ===========  ===========  =======================================
SRAM                    Cells from   Arrival      Mean of the bank's word and delta
                        the pin      (ps)         registers (ps)
======================  ===========  ===========  =======================================
u_bank00.u_table        12           354.7        316.4
u_bank01.u_table        11           329.7        322.5
u_bank10.u_table        13           381.9        329.1
u_bank11.u_table        14           418.4        352.0
u_capture.u_cap0        13           320.6        320.5 (all registers)
u_capture.u_cap1        10           301.0        320.5 (all registers)
u_capture.u_cap2        9            294.0        320.5 (all registers)
u_capture.u_cap3        11           323.4        320.5 (all registers)
======================  ===========  ===========  =======================================

The clock stage aims each bank's table at the mean of its word and delta registers, and each capture macro at the mean of all registers. The banks miss late, by 7 to 66 ps. The clock stage's own log already showed bank11 62 ps past its target with the placement estimate.

Insertion delay and skew by corner
----------------------------------

Over all register and SRAM clock pins of each clock, from route-6's touch-up database and its extraction (ps):

=============================  ==============================  ==============================  ==============================
Sinks                          SS: min / mean / max, skew      TT: min / mean / max, skew      FF: min / mean / max, skew
=============================  ==============================  ==============================  ==============================
core_clk, 8,501 registers      274.3 / 320.5 / 372.2, 97.9     205.8 / 240.1 / 284.7, 78.9     167.2 / 195.7 / 236.1, 68.9
core_clk, 8 SRAMs              294.0 / 340.4 / 418.4, 124.4    221.0 / 256.0 / 314.9, 94.0     179.6 / 208.0 / 255.7, 76.0
core_clk, all 8,509 sinks      274.3 / 320.5 / 418.4, 144.0    205.8 / 240.1 / 314.9, 109.1    167.2 / 195.7 / 255.7, 88.5
fabric_clk, 310 registers      154.8 / 161.5 / 169.2, 14.3     110.9 / 116.6 / 125.1, 14.2     87.7 / 92.8 / 101.4, 13.7
=============================  ==============================  ==============================  ==============================

The split of the mean is alike at every corner. At FF the gated registers spend 41 ps before the root buffer's output, 73 ps in the trunk, 17 ps in the gate and 64 ps below it. The wires below the root buffer keep 27 to 28 ps at every corner, so they take 14% of the mean at FF against 8% at SS. The fabric clock's gated registers spend 46 ps before the root buffer's output, 27 ps in the trunk, 32 ps in the gate and 56 ps below it at SS.

The clock stage's database (``cts.odb``) holds the same tree, and the placement estimate reads it slower than the extraction. With the estimate the core clock's registers measure 343.6 ps mean and 110.4 ps skew at SS, and 211.8 ps and 79.2 ps at FF, which is 23.1 ps and 16.1 ps above the extracted means. Of the 23.0 ps at SS for a gated register, 7.6 ps falls in the port route and 4.5 ps in the wires below the root buffer. Compare a new tree's figures at the clock stage with these, not with the extracted ones.

Hold pairs before repair
------------------------

The 100 worst hold paths at FF and at SS were taken on the tree before any timing repair, to see which clock paths they share. Release 1.0 keeps no database at that point, so one was made from a copy of release 1.0's source. Its clock stage script was cut just before its setup repair, with a ``write_db`` of ``cts_tree.odb`` added there, and it ran on route-6's placed database. Its log repeats route-6's clock stage line for line up to that point, ending with the same figures before repair (-206.28 ps setup at SS, -58.38 ps hold at FF). ``make hold-pairs`` then ran on ``cts_tree.odb`` with the placement estimate, one corner a session.

For each path, the common pin is the output of the last tree cell that the launch and capture clock paths share. Launch and capture are the arrivals at the two clock pins less the common pin's arrival. A path from an input port shares nothing, and its capture column is the whole arrival.

=====================  ==========================  ==========================
Kind                   FF: paths, worst, mean      SS: paths, worst, mean
=====================  ==========================  ==========================
SRAM pin               92, -58.4, -37.1 ps         10, -48.7, -32.4 ps
Functional             1, -31.7 ps                 77, -39.5, -27.6 ps
Scan hop               3, -51.3, -40.4 ps          6, -56.6, -29.6 ps
Input port             4, -37.0, -33.3 ps          7, -52.6, -42.0 ps
=====================  ==========================  ==========================

At FF the SRAM pins dominate. They are the address and write data of bank11 and bank10 from the sequencer's address and snapshot registers, their enables from free registers, and the write data from bank00's delta and bank11's word registers. By group, the macro's clock arrives 30 to 59 ps after its launch register's clock. At SS 69 of the 100 paths run from the sequencer's lane gate, the earliest branch, into the lane's z and entry gates. The capture branch arrives about 49 ps later there (247.6 against 198.8 ps below the common pin).

The shared part is short. The launch and capture clock paths part at the output of one of the two first-level buffers below the root (``clkbuf_1_0__f_core_clk`` or ``clkbuf_1_1__f_core_clk``, 68 ps at FF and 107 ps at SS) in 68 paths at FF and 71 at SS. They part at the root buffer's output (49 ps at FF, 77 ps at SS) in 17 and 19 paths. At FF the 7 paths from bank11's word registers into its own table also share a delay chain, down to 109 ps. The rest part above the root buffer or start at an input port. Beyond the common pin each path has about 140 ps of launch and 190 ps of capture clock at FF, and 200 and 250 ps at SS, all of which the 5% derates work on.

=======================================================================  =====  ======  ======  ======  ======
Launch branch to capture branch, FF                                      Paths  Worst   Common  Launch  Capture
=======================================================================  =====  ======  ======  ======  ======
u_sequencer.u_snapshot_gate to SRAM                                      43     -49.7   68.2    134.5   193.7
u_bank00.u_delta_gate to SRAM                                            23     -45.5   68.6    129.9   169.7
u_sequencer.u_address_gate to SRAM                                       14     -58.4   49.1    167.4   205.2
u_bank11.u_word_gate to SRAM                                             7      -46.7   109.4   107.8   154.7
Input port to free                                                       4      -37.0   0.0     -       228.4
Free to SRAM                                                             3      -52.6   18.7    208.2   237.8
Six pairs with one path each                                             6      -51.3
=======================================================================  =====  ======  ======  ======  ======

=======================================================================  =====  ======  ======  ======  ======
Launch branch to capture branch, SS                                      Paths  Worst   Common  Launch  Capture
=======================================================================  =====  ======  ======  ======  ======
u_sequencer.u_lane_gate to u_lane.u_z_gate                               52     -33.9   106.5   198.8   247.6
u_sequencer.u_lane_gate to u_lane.u_entry_gate                           17     -39.5   106.5   199.1   251.1
u_update.g_piece[1].u_piece_gate to u_bank11.u_delta_gate                9      -29.3   76.7    251.7   290.7
u_sequencer.u_address_gate to SRAM                                       8      -48.7   76.7    276.8   344.1
Input port to free                                                       7      -52.6   0.0     -       332.0
Free to SRAM                                                             2      -22.0   33.0    328.6   397.0
Five pairs with one path each                                            5      -56.6
=======================================================================  =====  ======  ======  ======  ======

The common, launch and capture columns are means over each group, in ps. The input port paths are scan inputs into the first flop of a chain, which sits on the free branch. At SS by this estimate the free branch's mean is 369.5 ps against 343.6 ps for all registers, and the four flops are clocked 12 to 15 ps after the mean that the scan inputs' budget counts from. A port shares no clock path, so the derates work on the whole arrival at both ends. The worst of them, from ``make hold-pairs``' session:

::

    337.1 ^ u_update.g_output[9].piece[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    347.7 v u_magnitude.u_b_q[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
     35.2 ^ wire2447/Y (BUFx12_ASAP7_75t_SL)
     61.7 ^ delaybuf_33_core_clk/Y (BUFx16f_ASAP7_75t_L)
    ...
    215.2 ^ delaybuf_40_core_clk/Y (BUFx16f_ASAP7_75t_L)
    237.4 ^ clkbuf_regs_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
    267.3 ^ clkbuf_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
    382.1 ^ u_magnitude.u_b_q[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    -52.6   slack (VIOLATED)

The first line is the launch reference (the input delay counts from that register's early arrival), and the capture clock runs through eight delay buffers of about 22 ps each before the free registers' own tree. Every path and both summaries are in ``runs/tree-2-hold-pairs.txt``, and the clock figures at the three corners in ``runs/tree-2-clock-tree.txt``.

The clock stage's own session printed -70.3 ps of hold at SS just before repair. A fresh session on the written database finds -56.6 ps at SS, both with SS alone and with SS and FF loaded as the flow loads them, and -58.4 ps at FF as the flow did. The cause of the 13.7 ps difference at SS was not traced.

Power at TT
-----------

signoff-5's power check (the ``power`` figures of sign-off's report, workload run at TT with extracted parasitics) gives:

=====================================  ========  ========
Group                                  mW        Share
=====================================  ========  ========
Total                                  86.83     100%
Clock tree (968 buffers, 48 gates)     5.32      6.1%
Sequential (8,811 registers)           8.74      10.1%
Combinational                          15.64     18.0%
SRAMs                                  57.13     65.8%
=====================================  ========  ========

Sign-off's table of instance powers holds 25.13 mW for the eight SRAMs, from their typical view. The SRAM figure is 32.0 mW higher, which is 4 mW per macro, the figure that the specification gives for IR analysis. How sign-off adds it was not traced. Without the SRAMs, the clock tree takes 17.9% of the 29.70 mW of the standard cells. These figures are estimates, because the SRAM has a typical view only.

Checks
------

Each script was seen to fail on a bad input, run through its make target in a copy of the release source:

================================================  ===============================================================================
Input                                             Result
================================================  ===============================================================================
``make clock-tree`` on a missing database         ``FAIL clock tree: no readable database ...``, make stops with an error
``make clock-tree`` with one gate output open     ``FAIL clock tree: output of u_export.u_output_gate.u_icg (ICGx1_ASAP7_75t_R)
                                                  on core_clk is unconnected``, make stops with an error
``make hold-pairs`` with one gate output open     the same line, make stops with an error
``make tree-picture`` with one gate output open   ``FAIL tree picture: output of u_export.u_output_gate.u_icg ... is unconnected``
``make tree-picture`` on a missing database       ``FAIL tree picture: no database at ...``
================================================  ===============================================================================

The database with the open gate output is route-6's clock stage database with the GCLK pin of ``u_export.u_output_gate.u_icg`` disconnected by a short odb script and written to a new file. The clock tree script also fails on a register clock pin that neither clock reaches, a clock that reaches no register, a cell other than a buffer, inverter, clock gate, register or SRAM on a clock net, a net of the tree with no load, a gate that clocks no register, a pin without a clock arrival and a design that cannot be loaded. Of these, only the first was seen, before the script left the SRAM clock pins out of the register list.

Not measured
------------

- The clock slew at each tree pin, which sign-off's clock slew check covers (59.7 ps at TT, limit 60 ps).
- Hold pairs after repair, and hold pairs at TT.
- The tree of the Vt recovery, which changes no cell of the tree's placement but can swap buffer flavors.
- The picture of the tree before routing. The one above is drawn from the routed database, whose tree differs from the clock stage's by the repair stages' resized cells.
- The fall edge, and the early and late arrivals apart. The figures are midpoints, so a path's own timing with derates differs by up to 5% of each unshared part.

Causes
------

The measurements point to these causes of the 320 ps of insertion delay and the 98 ps of skew:

1. Below-gate depth sets the whole tree. The largest gates (1,591 and 1,566 registers) need three buffer levels and 122 to 135 ps between GCLK and their registers at SS. Every other branch is padded up to them with delay buffers above its gate, so no gated register arrives before 274 ps.
2. The tree is built in two layers, a trunk to 42 gate inputs and a separate tree under each gate. A typical path holds the port route's buffer, the root buffer, 4 trunk buffers, one gate and 3 buffers below it. At 26 to 34 ps a stage at SS, these ten stages make up most of the latency.
3. The ICGx1 gate is slow (34 ps at SS) and drives only one buffer, so every gated branch starts with a buffer of its own after the gate.
4. The root buffer stands 86 um north of the clock pin, so 65 ps (20%) of the latency is spent before the root buffer's output.
5. The balancing is coarse. Branch means spread over 82 ps at SS, which makes most of the register skew, and the free branch arrives 22 ps after the mean through a chain of eight delay buffers and its own tree (about 13 buffers in all).
6. The SRAM clocks land late. The bank tables are clocked 7 to 66 ps after their own registers, and before repair they make 92 of the 100 worst hold paths at FF.
7. Launch and capture paths share only the top 50 to 110 ps of the tree, so hold between branches sees the full difference of their unshared parts, and the 5% derates work on 330 to 450 ps of unshared clock. At a scan input nothing is shared, and the derates work on the whole insertion delay.

Trials
------

Each trial ran the clock stage (flow/cts.tcl, changed as the table says) on route-6's placed database at 2 to 4 threads. The columns give the core clock registers' insertion delay at SS with the placement estimate, as ``make clock-tree`` measures it on the database written before timing repair (``cts_tree.odb``), and the worst slack just before repair. Release 1.0's clock stage measures 343.6 ps mean and 110.4 ps skew on the same basis, against 320.5 and 97.9 ps after routing.

=====  ============================================================  ======  ======  ======  ======  =======  =======  =======
Trial  Change                                                        Min     Mean    Max     Skew    Setup    Hold     Hold
                                                                                                     SS       SS       FF
=====  ============================================================  ======  ======  ======  ======  =======  =======  =======
t1     gates with over 160 registers cloned (42 clones), builder     301.8   367.8   432.6   130.8   -609.2   -93.0    -68.7
t2     gates cloned at 128 registers or 50 um (144 clones)           289.2   345.0   407.1   117.9   -856.4   -62.6    -47.3
t3     as t2, builder's gate clusters of 6 within 60 um              277.4   338.0   383.2   105.8   -811.6   -76.9    -59.8
t4     a clone for every 24 registers within 30 um (666), ICGx2      302.7   351.4   398.6   95.9    -135.5   -63.0    -57.8
t5     as t4, ICGx4, no tree below the clones (-clk_nets)            227.0   282.1   337.0   110.0   -61.2    -49.8    -62.1
t7     as t5, SRAMs clocked early, enables buffered after the tree   227.0   309.4   363.2   136.2   -75.7    -105.8   -71.1
t8     as t7, BUFx24 in the buffer list, gate clusters of 8 in 40 um 236.4   328.2   406.7   170.3   -125.0   -124.4   -85.6
t9     as t7, root BUFx24, buffers every 50 um                       248.7   314.1   350.9   102.2   -72.6    -57.9    -43.0
t10    as t7, enables buffered before the tree, clock nets kept      227.0   309.4   362.6   135.6   -75.7    -105.7   -71.0
t11    as t10, hand-built trunk of three levels of four              225.8   288.7   354.8   129.0   -84.9    -82.0    -54.5
t12    as t11, taps of at most 12, no clock-net wire repair          252.4   306.3   379.9   127.5   -98.3    -67.4    -70.6
t14    as t12, four levels, SRAM buffers fed from within 60 um       253.9   285.8   314.9   61.0    -41.4    -41.7    -36.3
t15    as t14, a clone for every 16 registers (747 clones)           253.6   284.9   314.2   60.6    -37.2    -43.7    -37.5
t16    as t15, ICGx6p67DC clones                                     252.0   283.5   312.9   60.9    -65.6    -55.6    -44.9
=====  ============================================================  ======  ======  ======  ======  =======  =======  =======

t6 (as t5 with clones of 16 registers within 25 um, ICGx3 and the builder's gate clusters of 12 within 40 um) gave 294.2 ps mean and 140.3 ps skew. t13 (as t14 with taps of 24) stopped when no tree net lay within reach of a capture macro's clock buffer. The stage now takes the nearest net in that case.

The first three trials kept the builder's two-layer tree and only cut the gates' subtrees. They moved the mean by less than 6 ps, because the builder then built a deeper trunk over the gates and padded it with up to 87 delay buffers. t5 put the clock gates at the leaves: every clone drives its registers directly, and the builder builds only the trunk to the clones and the free registers. The mean fell by 62 ps, and the skew stayed, because the builder's trunk ran up to eight cells deep (two wire repair buffers on the port route, an unbalanced H-tree over 696 gates with clusters of four across up to 168 um, and wire repair buffers inside it). t7 to t10 showed how much of that was the builder's own choice of topology: moving one repair_design call changed the mean by 27 ps.

From t11 on, the stage builds the core clock's trunk itself. A BUFx24 beside the pin drives the root at the centre of the sinks, which drives four nodes at the centres of the sinks of its quarters, and so on for four levels. Each quarter of the last level is split among taps (BUFx16f) of at most 12 sinks within 30 um, and each tap drives its clock gate clones directly and the free registers of its square through one BUFx4, which stands in for a gate's delay. t12 showed that the SRAM clock buffers, hung on trunk nets up to 150 um away, loaded the root with 200 ps slews. They now take a tree net within 60 um of their pin, and delay buffers make up the rest. With that, t14 halved the skew (61 ps) and kept 58 ps off the mean.

Every register then sits seven cells from the pin (port buffer, root, three trunk levels, tap, clock gate). The latency of t15's slowest path at SS, with the placement estimate, splits as 36 ps in the port buffer, 12 ps of wire to the root, 41 ps in the root, 44, 43 and 34 ps in the three trunk levels (their inputs see up to 64 ps of slew on 60 to 76 um of wire), 29 ps in the tap and 45 to 51 ps in the clock gate.

SRAM clocks
-----------

Each SRAM's clock buffer is first fed from the tree net nearest the register mean of its bank (the capture macros, of all registers). The stage then reads the worst setup slack at SS and the worst hold slack at SS and FF over the macro's input pins, and clocks the macro earlier by the hold that its inputs miss plus 10 ps (a shift at SS counts as 0.6 of itself at FF), as far as setup keeps 40 ps. On t15 the eight macros were moved 5 to 92 ps earlier. Their read paths had 386 ps or more of setup slack, so only the write paths pay.

Hold buffers
------------

``make hold-buffers`` on t15's clock-stage database, against route-6's:

=================================  ==================  ==================
Kind                               route-6, buffers    t15, buffers
=================================  ==================  ==================
Scan hop across gated branches     275                 1,521
Scan hop within one branch         1,366               170
Functional path                    3,372               493
Shared by several kinds            681                 227
Input port                         442                 605
Total                              6,136               3,016
=================================  ==================  ==================

Functional hold buffers fell from 3,372 to 493, and the SRAM pins among their endpoints from 811 to 335. The scan hops now count most of their buffers as across gated branches, because a gate's clones count as branches of their own: 3,324 of the 8,802 hops cross from one clone to another. Hold before repair improved from -58.4 to -37.5 ps at FF.

Not tried
---------

The trials did not route. Clock wires are estimated on M5 (19 ohm/um), while the router uses M5 to M7. Restricting the trunk to M6 and M7 (12 ohm/um), a scan order that follows the clones, and skew balancing of the taps after the tree were not tried. The trials ran the sign-off checks equiv, structure and crossings once, on t14's clock-stage database, and all three passed with the 666 clones.

After routing
-------------

t15's clock stage went into the flow unchanged (commit b206c4d) and was routed as route-7. signoff-6 measured it (runs/signoff-6.rst):

===================================  ===================  ===================  ==================
Figure                               Release 1.0          Release 1.1          Aim
===================================  ===================  ===================  ==================
Mean insertion delay at SS           320.5 ps             267.8 ps             240 ps: missed
Skew at SS                           97.9 ps              61.6 ps              60 ps: missed
Clock slew at TT                     59.7 ps              38.9 ps              54 ps: met
Hold buffers after the tree          6,136                3,016                3,068: met
Port skew at SS                      23.1 ps              27.8 ps              30 ps: met
Setup WNS at SS                      +7.7 ps              +8.5 ps              +7.7 ps: met
Hold WNS at SS / TT / FF             +30.8 / +18.3 / +9.0 +28.6 / +19.4 / +12.2 not negative: met
Clock tree power at TT               5.32 mW              7.85 mW              reported
===================================  ===================  ===================  ==================

Extraction took 17 ps off the placement estimate's mean (284.9 ps) and 9 ps off its skew (60.6 ps), against 23 and 12 ps on release 1.0. The mean aim was missed by three different attempts at the tree: clones under the builder's own tree (t1 to t3), clones at the leaves under the builder's trunk (t4 to t10), and clones at the leaves under a hand-built trunk (t11 to t16). The best, t15, keeps seven cells of 30 to 45 ps each between the pin and every register. The skew is 1.6 ps over its aim. The trunk is balanced by construction, but the taps carry between 1 and 12 clock gates and the clones between 1 and 16 registers, and no step balances the taps after the tree.
