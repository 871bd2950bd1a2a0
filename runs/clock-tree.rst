Clock tree rebuilt from the lanes and units
===========================================

The clock tree stage was run on the repaired database of the last full pass (``6_repair.odb``, RTL and floorplan unchanged) at four threads, and the clock report was run on its result with parasitics estimated from placement. The stage and the targets are described in the clock tree note.

Cause
-----

The clock report of the last full pass, on its routed database, read 8.6 ns of insertion at the slow corner, 1.6 to 2.0 ns of skew inside each lane and 982 ps of slew on clock edges. The old stage and the trials of this one point to three causes:

- repair_clock_nets, with a 200 um limit and the whole buffer library, put weak buffers (``wire*``, ``max_length*``) on the tree's long wires, and the 982 ps edges were at those. On a tree from the tree builder alone, a 150 um limit added 1,233 buffers on 596 nets and raised the mean insertion from 3.9 to 6.6 ns.
- Balancing by chains of sg13g2_buf_4 in front of the clock gates and at the taps, up to 9 stages at a time, padded every branch up to the latest one.
- Repeaters 100 um apart. Run over the whole block with that distance, the tree builder put about 20 levels of sg13g2_buf_16 at 0.12 ns each between the root and a register, and the port itself drove the 1.5 mm wire to the root (0.85 ns, 1.3 ns of slew).

Fix
---

- A trunk of sg13g2_buf_16 runs from a buffer at each clock pin to one tap for each lane and each unit of the top level, with equal stage counts, at most 350 um apart.
- The tree builder is run from the clock ports, so that it traces through the trunk and the clock gates and balances gated against free trees itself. Repeaters stand 200 um apart, and clusters hold 8 sinks within 50 um.
- Clock gates are moved to their registers before the tree is built.
- repair_clock_nets runs with a 400 um limit and only sg13g2_buf_8 and sg13g2_buf_16 allowed.
- With the trunk at 400 um and a 300 um limit, repair_clock_nets also buffered the longer trunk chains, and lane 0 came out 0.7 ns later than lanes 1 and 2 (1,218 ps of skew inside it). The trunk is therefore kept closer than the limit.
- A trial that moved the gates to the middle of their registers' box, where the tree builder puts the gated root, brought the worst clock edge at the typical corner from 330 to 292 ps, but took 1,480 hold buffers against 414 and left the top level at 825 ps of skew. The centroid was kept.
- The padding rounds are gone. A trial that padded every leaf net up to the latest one with sg13g2_buf_2 added 17,780 buffers. The leaf nets then spread over 370 ps instead of 1,260 ps, but the latest rose from 3.94 to 4.41 ns, since the pads changed the loads of the nets above.

Results
-------

Figures from the clock report in mode func, as shift gives the same tree figures. The old tree is shown on the routed parasitics of the last pass and, for a like comparison, on its own ``7_cts.odb`` with parasitics estimated from placement.

==========================================  ===================  ===================  ===================
Quantity                                    old, routed          old, placed          new, placed
==========================================  ===================  ===================  ===================
clk_core insertion min/mean/max, slow (ns)  6.39/7.01/8.62       6.27/6.65/7.55       3.12/3.40/4.04
skew lane0/lane1/lane2/top, slow (ps)       1990/1881/1595/1550  1208/1018/856/986    918/430/484/709
worst clock edge slew, slow (ps)            982                  215                  494
worst clock pin slew, slow (ps)             553                  184                  136
clk_core insertion min/mean/max, typ (ns)   4.06/4.47/5.48       4.01/4.28/4.89       2.08/2.29/2.81
worst clock edge slew, typ (ps)             672                  146                  330
worst clock pin slew, typ (ps)              405                  121                  115
port registers, worst from mean, slow (ps)  681                  617                  208
clk_stc skew, slow (ps)                     982                  924                  58
clock report fails, func                    85 (3 corners)       7 (2 corners)        63 (3 corners)
==========================================  ===================  ===================  ===================

A clock pin is a register or memory clock pin, and an edge is any pin of the clock network.

The stage:

=========================================  ===================  ===================
Figure                                     old stage            new stage
=========================================  ===================  ===================
run time                                   846 s (10 threads)   342 s (4 threads)
setup WNS / TNS, slow (ns)                 -0.400 / -6.805      -0.111 / -0.127
hold WNS, fast (ns)                        +0.008               +0.042
hold buffers                               1,831                414
clock tree cells                           3,781, 84,391 um2    3,446, 152,740 um2
worst clock gate enable setup slack (ns)   -                    0.317
clock nets over fanout 8                   -                    0 of 3,481
=========================================  ===================  ===================

Still open
----------

The clock report fails the new tree as well. Insertion at the slow corner is 4.04 ns against 3.0 ns. Skew inside lane 0 is 918 ps and inside the top level 709 ps against 300 ps, because repair_clock_nets adds buffers after the tree builder has balanced the tree. Lanes 1 and 2 are at 430 and 484 ps. At the typical corner 58 internal pins are over 150 ps, the worst on the nets that clock gates drive (up to 330 ps), since sg13g2_slgcp_1 is the only size of gate. Every register and memory clock pin is within 150 ps at the typical corner.

The tree is built of sg13g2_buf_16 almost throughout, since the tree builder sizes every level with its characterization buffer, so it takes 1.8 times the area of the old one.

The figures are estimated from placement, and nothing was routed. The old tree read 405 ps at its sinks once routed against 121 ps estimated. Sign-off was not run on the new tree.
