place-4 and place-5: logic mapped against the clock period
==========================================================

place-4 placed the netlist of synth-3 (banks mapped on their own, arrays mapped before synth) with the scan outputs buffered. It ended 78.3 ps short at SS. The worst path was no longer the bank add but the lane's first difference, a four-operand 27-bit add and subtract from ``lerp_a`` and ``lerp_b`` to ``first_d``:

     3    3.1   31.5   41.2  296.2 v _067947_/Y (AO32x1_ASAP7_75t_SL)
     ...  22 more AO, OA and AND stages ...
     1   21.4  117.7   64.0  866.7 ^ _068905_/Y (XNOR2x2_ASAP7_75t_SL)
               163.3   39.5  906.2 ^ u_lane.first_d[0][25]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                             -78.3   slack (VIOLATED)

The platform's speed script maps with ``&nf``, which takes no delay target, so ABC has no reason to keep the prefix form of an adder on a path that it sees as short. The same cause had built the bank add as a carry chain. The area script maps with ``map`` against the ``-D`` target of 904 ps. Timed on the unplaced netlist with ideal clocks at SS:

==============================  =========  ============  ==================  ==================
Mapping                         Cells      Logic area    lerp_a to first_d   Bank add
                                           (um2)         (ps)                (ps)
==============================  =========  ============  ==================  ==================
speed script (synth-3)          59,396     8,039         762                 614
area script, -D 904 (place-5)   68,384     8,586         507                 319
==============================  =========  ============  ==================  ==================

place-5 placed the second netlist with the same scripts. Repair found 565 endpoints short after its first slew repair, against 1,138 in place-4, and finished in 5.5 minutes instead of 26.

==========  =========  ========  ========  ===============  ==============  ==========
Run         Commit     WNS (ps)  TNS (ps)  Cell area (um2)  Utilization of  Time (s)
                                                            the L
==========  =========  ========  ========  ===============  ==============  ==========
place-4     9b49036    -78.3     -250      9,634            52.8%           1,579
place-5     efedc2f    +3.0      0         10,111           54.4%           328
==========  =========  ========  ========  ===============  ==============  ==========

Cell area includes taps and leaves the macros out. place-5 meets the goal of setup within 5% of the period after placement. Its regions fill 25.0% (SE south strip) to 46.2% (hub) of their free area (``make report-units``), so the hub that review finding R7 was about holds less than half its area even though the placer put most of the update there. The floorplan check passes on it, with every one of the 8,811 flip-flops on a chain and the core chains within 0.1% of their mean length.
