synth-3: banks mapped on their own, arrays mapped before synth
==============================================================

Two causes from earlier runs were fixed in synthesis, and one in the lane.

The bank's one-cycle add missed setup after the tree (runs/route-1.rst) because ABC mapped the 33-bit add of the flat design as a carry chain of MAJ cells. The script now keeps the four bank modules apart through ABC and flattens them after mapping. read_slang names each elaborated bank after its instance (``dpd_bank$illimani_dpd.u_bank00``), so the first version of the change, which named ``dpd_bank``, matched nothing and the banks were still mapped flat. The script now asserts that four modules are kept. The path from the delta register to the macro's data input, timed on the unplaced netlist with an ideal clock at SS:

    u_bank10.u_table.u_macro/wd_in[22] (fakeram_256x128)  854.00  614.04  239.96 (MET)

The rtl check of signoff-1 found 2,299 registers that differed from the RTL. Yosys's memory pass had packed the entries of register arrays into wider words, and ``memory_map`` then named every flip-flop after the wide word. For example, netlist ``u_lane.info[1]`` held RTL entries 4 to 7 of ``u_lane.info``, so the check paired bits of different entries by name, and everything fed from them (the Booth codes, the weights and the update) differed in turn. 24 arrays were packed like this. The arrays are now mapped to flip-flops right after elaboration, before synth runs. The keep on the update's ``step_unit`` copies moved with them, because ``opt_merge`` otherwise folds the six copies into one.

The last 12 differing registers were the top bits of the lane's carry-save tap sum. Bits 35 to 33 of every Booth product are constant (ones in the sum row, zeros in the carry row), which a SAT proof in yosys showed for every code, gain and negate. Synthesis removed those flip-flops, while the RTL still read them, so the two differed only at power-up. The lane now takes those bits as constants (commit 484ea67). The bench passed 16 of 16 on the changed RTL with pass_cycles 12,346.

=================================  ==========  ===========  ==================  ===================
Synthesis                          Cells       Logic area   Bank add path (ps)  rtl check
                                               (um2)
=================================  ==========  ===========  ==================  ===================
synth-2 (flat ABC)                 57,341      7,806        740                 2,299 differ
arrays mapped first                57,494      7,847        not timed           12 of 9,056 differ
arrays first, lane constants       57,786      7,888        not timed           0 differ
and banks mapped apart (synth-3)   59,396      8,039        614                 see signoff-2
=================================  ==========  ===========  ==================  ===================

Cell counts include the eight macros, and logic area leaves them out. The rtl check figures of the middle rows come from runs of ``signoff --only rtl`` on the synthesized netlists, linked into an unplaced database, so they cover the netlist before scan. Keeping the banks apart costs 1,610 cells (2.8%) and 151 um2.
