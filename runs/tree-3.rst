Tree-3: the clock stage of release 1.2
======================================

Release 1.2 adds a clock gate in front of each SRAM's clock pin (RTL change in ``dpd_sram``), merges the clock gate clones of one to four registers, sizes the tree's cells to their loads and orders the scan chains by clone. This record gives the trials at the clock stage that chose the settings, all at commit 52a7ca0's synthesis and placement (flow folder r12) and judged on the clock stage's database before repair (``cts_tree.odb``) with the placement estimate. Release 1.1's tree (route-7) is measured the same way for reference.

The figures are core-register clock arrivals at SS (late rising, placement estimate, so about 38 ps above the extracted figure for release 1.1), the Clock group of OpenROAD's ``report_power`` at SS with its default activities, and the hold buffers that the clock stage's repair inserted. The power column compares trials only: it is not a sign-off figure, and its clock nets toggle at the full rate.

======  ===============================================================  ========  ========  ========  =============
Trial   Change                                                           Mean      Spread    Clock     Hold buffers
                                                                         (ps)      (ps)      (mW)      after repair
======  ===============================================================  ========  ========  ========  =============
route-7 release 1.1                                                      306.1     66.4      7.11      3,016
t1      SRAM gates; small clones merged; every level sized once,         316.0     79.6      4.75      3,433
        top down, before the SRAM gates were fed
t3      t1 with each SRAM gate halfway to its source                     314.8     78.2      4.75      see below
t4      t3 without sizing the trunk                                      315.6     81.5      5.32      see below
t5      two sizing passes with tighter trunk and tap limits              325.1     not read  not read  3,745
t6      sized from the gates up, estimate renewed at every size step     318.5     81.4      4.69      3,659
        (slew limits 45 / 40 / 35 / 35 ps: gate, free, tap, trunk)
t7      t6 at 35 / 30 / 25 / 35 ps                                       313.3     67.1      4.94      3,330
t8      t6 at 30 / 25 / 20 / 35 ps                                       310.8     64.4      5.15      3,464
t9      t8 with every SRAM gate beside its macro                         311.8     66.1      5.16      3,140
t13     t9, early port registers delayed, SRAM gates within 45 um of     311.1     62.0      5.17      3,272
        their source, gates over 50 ps stepped past ICGx4
t14     t13 with the scan chains ordered by clone (committed)            311.1     62.0      5.17      1,724
======  ===============================================================  ========  ========  ========  =============

Sizing
------

The first trials sized each cell by swapping it to a smaller size and reading the slew at its loads. A swapped cell's nets lose their parasitic estimate in OpenROAD, so those reads saw no wire and the first test on release 1.1's database promised a 38 ps faster tree that did not survive a fresh estimate. From t6 on, every cell of a level starts at the smallest size and steps up while the slew at its loads is over the level's limit, with the estimate renewed at each step. The levels are sized from the clock gates up, so each level's loads are final when it is sized.

Slew limits trade power for insertion delay. At 45 ps on the gates and 35 ps on the taps (t6) the tree drew 4.69 mW but reached the registers 12 ps later than release 1.1's. At 30 and 20 ps (t8) it costs 0.46 mW more and is within 5 ps of release 1.1's mean, with less spread. Sizing the trunk's second and third levels saves 0.57 mW at no cost in insertion delay (t3 against t4), because the BUFx24 trunk loaded its own upper levels. The trunk's first level and root still drive 64 to 91 um of estimated M5 to the next level (80 ps of slew at SS), as in release 1.1, and were not changed.

SRAM gates
----------

A gate placed halfway to its source net (t3, t6) kept the trunk's slew lower but drove the rest of the way to the 25 fF clock pin, which then read 55 to 72 ps at SS. Beside the macro (t9) the pin reads 35 ps. Then the two gates of cap2 and cap3, fed 53 to 55 um from their tap, read 64 ps at their own CLK pins, over release 1.1's worst clock pin at SS (56.8 ps extracted, runs/power-1.rst). Their source must now lie within 45 um. With the larger ICG sizes allowed only where ICGx4 stays over 50 ps, the worst clock pin reads 51.9 ps with the estimate (t13).

cap2 and cap3 still arrive 65 ps after their targets, because no net within reach is early enough, and their inputs keep their hold buffers (R13 of the design review).

Port registers
--------------

Sized down to BUFx2, a free register's buffer clocks its registers earlier than a clone does, and t9 put six free port registers and one clone of six port registers 24 to 37 ps before the mean. The clock stage now delays each port register that is over 20 ps early through a buffer of its own from its clock net, one buffer a round in two rounds. Two buffers at once, by the delay estimate of the SRAM step, overshot by up to 27 ps (t10). With one a round, the core port registers span 292.4 to 327.2 ps around a mean of 311.1 ps, against 277.6 to 315.5 ps around 306.1 ps in release 1.1, and the fabric ones 152.9 to 172.1 ps.

Scan order
----------

flow/scan_order.tcl re-stitches each chain after the tree. It keeps each chain's flops, its first and last units and its synchronizer stages, groups the rest by leaf clock net and moves groups so that a hop between them goes from a later clock arrival to an earlier one, where the hop's length allows. Scan hop hold buffers fell from 1,797 to 277 and all hold buffers to 1,724 (t13 against t14, ``make hold-buffers`` on the clock stage's database), while the scan hops shortened from 32,330 to 28,674 um.

What was not run
----------------

t2 was lost when its run script was edited while it ran, and t11 and t12 were stopped once their settings had been replaced. In t3 and t4 the clock stage's hold repair ended after 92 and 109 buffers with the 15 ps margin unmet (RSZ-0064), and the cause was not looked into. No trial was routed. Routed with the committed settings (route-8, signoff-7), the core clock's mean insertion delay at SS came to 271.4 ps and its skew to 59.3 ps, against 267.8 and 61.6 ps in release 1.1, and the clock tree drew 5.78 mW at TT against 7.85 mW. Setup on bank00's inputs, +10.4 ps or more at global route, came to -62.0 ps on the routed wires, which the repair stage now makes up by delaying the SRAM's clock (runs/signoff-7.rst).
