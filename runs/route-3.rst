route-3 and route-4: clock tree and global route after the mapping change
=========================================================================

Both runs took the bank tables off the tree and hung each back on it at the mean arrival of its own gated word and delta registers, with delay buffers where no tree net was late enough, and buffered the scan outputs. route-3 continued place-4 (speed-script mapping) and route-4 continued place-5 (mapping against the period).

    route-3  cts: ss setup WNS -80.6 ps, TNS -6751.1 ps, hold WNS -36.0 ps, TNS -177.7 ps
    route-3  cts: ff setup WNS 166.8 ps, TNS 0.0 ps, hold WNS -33.0 ps, TNS -1151.4 ps
    route-3  global route: ss setup WNS -71.6 ps, TNS -1817.2 ps, hold WNS 9.7 ps
    route-3  global route: ff hold WNS -5.0 ps, TNS -5.0 ps

    route-4  cts: u_bank10.u_table.u_macro clock arrives at 378 ps at SS, target 371 ps
    route-4  cts: ss setup WNS -3.0 ps, TNS -3.0 ps, hold WNS 19.0 ps, TNS 0.0 ps
    route-4  cts: ff setup WNS 196.5 ps, TNS 0.0 ps, hold WNS 9.1 ps, TNS 0.0 ps
    route-4  global route: ss setup WNS -10.7 ps, TNS -34.6 ps, hold WNS 0.2 ps, TNS 0.0 ps
    route-4  global route: ff setup WNS 206.2 ps, TNS 0.0 ps, hold WNS -9.4 ps, TNS -30.6 ps

In route-3 the lane's first difference stayed the worst path, and a hold margin of 25 ps after the tree found 9,943 endpoints short and put 4,869 buffers on them, most of them on scan inputs, and still ended 33 ps short on a scan input between two gated branches 93 ps apart. route-3 was stopped in detailed routing once route-4 had passed global route.

route-4 used margins of 15 ps after the tree and 18 ps at global route. The tree step still added 6,280 hold buffers. Global route ended with no overflow (23.4% of the routing resource in use) and 691,465 um of wire. Its worst setup path is in the lane's tap sum (``u_lane.band[7]`` to ``u_lane.sum_b[64]``), and its worst hold path at FF is a scan input from the update into the lane, both left to the repair stage on the routed database. The bank tables came within 7 to 53 ps of their targets, late rather than early, since the delay buffers were counted at an estimated 18 ps each.

=========  ============  ============  ==============  ===============  ========
Run        Stage         WNS SS (ps)   Hold SS/FF      Cell area        Overflow
                                       (ps)            (um2)
=========  ============  ============  ==============  ===============  ========
route-3    tree          -80.6         -36.0 / -33.0   not read         
route-3    global route  -71.6         +9.7 / -5.0     not read         0
route-4    tree          -3.0          +19.0 / +9.1    not read
route-4    global route  -10.7         +0.2 / -9.4     11,357           0
=========  ============  ============  ==============  ===============  ========
