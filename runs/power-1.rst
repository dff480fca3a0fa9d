Power-1: release 1.1's clock power by part
==========================================

Release 1.1 (flow run route-7, sign-off run signoff-6) draws 89.27 mW at TT on the workload. Sign-off puts 7.854 mW of it in the clock tree, 8.775 mW in the registers, 15.514 mW in combinational cells and 57.124 mW in the macros. This record splits the tree's share by part of the tree and separates the power that the register and SRAM clock pins draw, as the starting point of release 1.2. Every figure rests on the SRAM's typical view and is an estimate.

The figures come from scripts/clock_power.tcl, run on signoff-6's build folder:

    SIGNOFF_DIR=build/signoff/illimani_dpd openroad -threads 4 -no_init -exit scripts/clock_power.tcl

The script reads sign-off's power by instance (power/instances.tsv), traces both clocks from their ports through sign-off's final database, and sorts every tree cell by its part. The 1,212 cells that it finds add up to sign-off's clock figure to 0.1 uW. It fails on a missing file, a line of the power table that it cannot read, a tree cell that the table lacks, or a tree that does not add up to sign-off's figure. It was seen to fail on a copy of the power table without the line of ``clkbuf_sram_3``.

Clock tree
----------

==========================================  =====  =============  ==============  ==========
Part                                        Cells  Internal (uW)  Switching (uW)  Total (uW)
==========================================  =====  =============  ==============  ==========
Pin buffer ``clkbuf_port_core_clk``         1      12.6           6.9             19.5
Root buffer ``clkbuf_0_core_clk``           1      12.4           25.4            37.8
Trunk level 1 (``clkbuf_trunk1_*``)         4      53.8           69.5            123.3
Trunk level 2 (``clkbuf_trunk2_*``)         15     194.2          165.1           359.4
Trunk level 3 (``clkbuf_trunk3_*``)         60     759.4          463.2           1,223.0
Taps (``clkbuf_trunk4_*``)                  242    2,012.6        1,184.1         3,197.9
Free-register buffers (``clkbuf_free_*``)   68     152.5          115.8           268.4
Gate clones of 1 to 4 registers             125    156.8          59.7            217.1
Gate clones of 5 to 8 registers             78     96.5           78.2            175.0
Gate clones of 9 to 16 registers            530    736.3          1,171.0         1,909.4
Original gates of 5 to 8 registers          6      8.5            8.8             17.2
Original gates of 9 to 16 registers         36     36.6           47.7            84.4
SRAM clock buffers (``clkbuf_sram_*``)      8      33.6           109.7           143.2
SRAM delay buffers (``clkdelay_sram_*``)    2      4.8            1.0             5.8
Fabric clock buffers                        16     40.8           26.1            67.0
Fabric clock gates                          20     4.4            1.2             5.7
Total                                       1,212  4,315.6        3,533.4         7,854.2
==========================================  =====  =============  ==============  ==========

A cell's switching power is that of the net it drives, so the clock pins of the gates are charged to the taps, and those of the registers to the clones and free-register buffers. Leakage comes to 5.2 uW over the whole tree. The gate rows hold the core clock's 775 gates, and none of them drives more than 16 registers. The fabric clock's 20 gates are 14 clones and 6 original gates, each of 9 to 16 registers.

The trunk from the pin buffer to the taps draws 4.96 mW, 63% of the tree, and the 242 taps alone 3.20 mW. The 733 core clones draw 2.30 mW, about 3.1 uW each. The 125 clones of one to four registers draw 0.22 mW (1.7 uW each), so merging them can save no more than that, because their registers' clock pins move to the clones that take them over.

Clock pins of registers and macros
----------------------------------

The clock pin's part of a register's or macro's internal power is separable in the timer. The script times the 8,811 registers and the 8 macros as the workload runs, which gives sign-off's internal power within 0.1%. It then sets the toggle rate of every other pin of those cells to zero, keeping the duties so that the Liberty tables' when conditions keep their weights, and times them again. What is left is the power drawn by the clock pin alone. This split is the script's own estimate and is not a sign-off figure.

============================  =====  ==============  ===================  ==============  ============  ==========
Cells                         Count  Clock pin (mW)  Other internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
============================  =====  ==============  ===================  ==============  ============  ==========
Registers                     8,811  5.0223          2.2422               1.4859          0.0247        8.7751
``u_bank00.u_table.u_macro``  1      2.9756          0.0080               0.0343          0.1289        3.1468
``u_bank01.u_table.u_macro``  1      2.9756          0.0080               0.0311          0.1289        3.1437
``u_bank10.u_table.u_macro``  1      2.9756          0.0080               0.1266          0.1289        3.2392
``u_bank11.u_table.u_macro``  1      2.9756          0.0080               0.0587          0.1289        3.1712
``u_capture.u_cap0.u_macro``  1      2.9756          0.0007               0.0008          0.1289        3.1060
``u_capture.u_cap1.u_macro``  1      2.9756          0.0007               0.0008          0.1289        3.1060
``u_capture.u_cap2.u_macro``  1      2.9756          0.0007               0.0004          0.1289        3.1056
``u_capture.u_cap3.u_macro``  1      2.9756          0.0007               0.0004          0.1289        3.1056
All macros                    8      23.8051         0.0348               0.2530          1.0312        25.1241
============================  =====  ==============  ===================  ==============  ============  ==========

The macro's view charges 1.345 pJ on every clock edge, and the workload toggles the clock pin 2.212 times a ns, which gives the 2.976 mW of each macro. That is 92 to 96% of a macro's own power. Sign-off adds the specification's 4.0 mW per macro to each of them, so the macros' 57.124 mW are 25.124 mW from the view and 32.0 mW from that figure. Taken together, the tree, the register clock pins and the macro clock pins draw 36.7 mW, 41% of the block's power.

Reference figures for release 1.2
---------------------------------

The worst clock-pin slew of release 1.1 comes from ``make clock-tree`` on route-7's touch-up database with its extracted parasitics. Each figure is the larger of the late rising and falling slew. The TT figure equals sign-off's clock slew of signoff-6 (38.9 ps). Release 1.2 may size a tree cell down only where the slew at SS stays within 56.8 ps.

======  ======================  ==================  ===============  ==============================================
Corner  Register clock pins     Clock gate CLK      SRAM clock pins  Worst pin
======  ======================  ==================  ===============  ==============================================
SS      56.8 ps                 36.0 ps             36.5 ps          ``u_update.operand_product[5][22]$_DFF_P_/CLK``
TT      38.9 ps                 29.6 ps             25.3 ps          ``u_update.operand_product[5][22]$_DFF_P_/CLK``
FF      31.2 ps                 27.4 ps             19.7 ps          ``u_export.g_entry[3].entry[23]$_DFF_P_/CLK``
======  ======================  ==================  ===============  ==============================================

These are the core clock's pins. The fabric clock's worst register pin reads 45.0, 31.0 and 24.1 ps, and its worst gate pin 35.5, 26.2 and 21.8 ps.

``make hold-buffers`` on route-7's clock-stage database counts the hold buffers ahead of each SRAM's input pins. Its totals by kind equal runs/route-7-hold-buffers.txt (3,016 buffers). A buffer counts for every macro that it reaches, and Own counts those whose loads are all pins of that one macro. 123 different buffers stand ahead of SRAM inputs.

============================  =======  ===  ==========
Macro                         Buffers  Own  Input pins
============================  =======  ===  ==========
``u_bank00.u_table.u_macro``  30       13   12
``u_bank01.u_table.u_macro``  17       1    9
``u_bank10.u_table.u_macro``  6        0    6
``u_bank11.u_table.u_macro``  6        0    6
``u_capture.u_cap0.u_macro``  83       6    76
``u_capture.u_cap1.u_macro``  77       0    76
``u_capture.u_cap2.u_macro``  79       0    75
``u_capture.u_cap3.u_macro``  79       0    75
============================  =======  ===  ==========

76 of the 87 buffers ahead of the capture macros reach all four of them, and only the 6 of cap0 serve one macro alone.

What was not checked
--------------------

The split rests on signoff-6's power run alone, with its activity, which leaves out glitch power, and the SRAM's typical view. The clock-pin split was not compared with another tool. The fabric clock's 310 registers are in the register row. No change was measured, so the record has no figures after one.
