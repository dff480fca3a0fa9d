Tree-1: scan order by clock-gate branch and port-register balancing
===================================================================

These trials ran the stages from global placement to the clock tree on route-5's scan database (synthesis and floorplan unchanged), at 8 to 10 threads, with the placement estimate for parasitics. They decided the scan order and the port-register step that commit 28e4915 put into the flow.

Hold buffers
------------

route-5's tree stage left 9,997 hold buffers. ``make hold-buffers`` (scripts/hold_buffers.tcl) traces each one to the pins that it delays and sorts them by kind. A scan hop is the path from one flop's output to the next flop's scan input. It is across branches when the two flops sit below different clock gates (or one below a gate and one on the free branch).

=================================  ==================  ==================
Kind                               route-5, buffers    tree-1d, buffers
=================================  ==================  ==================
Scan hop across gated branches     4,237               275
Scan hop within one branch         900                 1,366
Functional path                    2,219               3,372
Shared by several kinds            1,900               681
Input port                         741                 442
Total                              9,997               6,136
=================================  ==================  ==================

In route-5, 3,748 of the 8,802 scan hops crossed gated branches. The stitcher cut each domain into vertical strips by location and ignored the branches. It now groups the units of each strip by clock-gate branch, in the order the strip's path first meets each branch, so that 329 hops cross branches.

Port registers
--------------

Sign-off judges every register on a port path against the mean arrival of all registers of its clock, within 45.2 ps at every corner. On route-5 the export output registers sat 41.0 ps after the mean at SS by the placement estimate and 47.3 ps after it at sign-off. The tree builder had fed their clock gate through three delay buffers, and the SRAM buffers hung later on the same net made it slower still. ``make port-skew`` (scripts/port_skew.tcl) reports the spread by interface at each corner.

Trials
------

=========  ================================================================  ==========  =============  ============  ==========
Trial      Change                                                            Hold ends   Hold before    Hold buffers  Port skew
                                                                             before      repair, FF     after tree    SS (ps)
                                                                             repair      (ps)
=========  ================================================================  ==========  =============  ============  ==========
route-5    strips by location                                                5,496       -69.6          9,997         41.0
tree-1a    branches grouped; gates with a late port register moved at once   3,656       -62.9          (stopped)
tree-1b    branches grouped; only port-register gates, after the SRAMs       3,870       -62.9          (stopped)
tree-1c    as 1b, each chain starting on the free branch                     3,590       -86.6          8,138         66.1
tree-1d    as 1c, each chain starting and ending on the free branch,         3,662       -58.4          6,136         25.6
           and single late port registers fed from earlier nets
=========  ================================================================  ==========  =============  ============  ==========

tree-1a moved any gate with one late port register, among them the word gate of bank11, and setup before repair fell to -137.8 ps. Its hold repair stopped at -25.6 ps at FF (RSZ-0064) on chain heads: ``scan_in[1]`` fed ``u_magnitude.u_held_b[2]``, whose hold branch arrives 60 ps after the mean that the scan inputs' budget counts from. tree-1b moved only gates whose registers are mostly port registers and found the export gate 5.9 to 9.7 ps late, so it moved none, and its repair stopped on the same heads. tree-1c started each chain on the free branch and repaired hold completely (+11.5 ps at FF), but ``u_export.exp_valid``, alone on a large gated branch, was 66.1 ps late. tree-1d ends each chain on the free branch too and feeds each port register that is still more than 20 ps late from a net further up its own branch. Six registers were moved, and the worst port register is then ``u_capture.write_data[65]``, 25.6 ps early. Its hold repair left a few endpoints short (-18.4 ps, TNS -75.8 ps at FF), which the global-route stage repairs with its 18 ps margin.

After the tree of tree-1d, setup is +0.8 ps at SS and hold +12.1 ps at SS, and cell area is 22,057 um2 against route-5's 22,330 um2.

Not run
-------

The trials did not route. The spread after routing and at TT and FF comes from the full run.
