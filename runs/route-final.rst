First full pass at commit 601aeaf
=================================

The repaired database of place-final.rst (RTL 601aeaf, flow of ca2e4b6 and later) was taken through the clock tree, routing, fill, GDS and the whole sign-off by ``make signoff``, to see every check at least once before the RTL freeze. The design was known to miss setup by 3.5 ns, so the run is a trial of the back end, not a closure attempt.

Clock tree
----------

The trunk enters on the west edge at (45.4, 623.5) um and runs to a hub at (1060.3, 1462.9) um, with four stages of sg13g2_buf_16 on each branch. The tree builder then built each branch's tree, and the balancing step padded early gated trees and branches with buffers in two rounds. The branches' mean register latencies came out within 90 ps of each other at the slow corner (3,933 to 4,023 ps). Setup repair after the tree inserted 936 buffers and resized 853 cells, and hold repair inserted 1,618 hold buffers.

=============================  ===========================
Figure after the clock tree    Value
=============================  ===========================
setup WNS / TNS (ns)           -3.898 / -5,100
hold WNS (ns)                  +0.006
context-table loop (ns)        +2.084 / +0.831 / +1.776
utilization over the L         59.5% (band 60.3%, arm 58.3%)
clock nets over fanout 8       0 of 3,347
=============================  ===========================

``report_clock_skew`` gives 1.94 ns of setup skew for clk_core, between a register at 4.29 ns and a clock gate's clock pin at 2.48 ns. A gate's pin sits above the tree that it gates, so it is clocked earlier than the registers by that tree's delay; the skew between registers is smaller.

Global route
------------

=================================  ========  ===============  ========  ==========
Overflow iterations                Overflow  Metal4 overflow  WNS (ns)  Time
=================================  ========  ===============  ========  ==========
60                                 6,308     4,207            -9.928    about 50 min
10                                 6,888     5,244            -         5 min 47 s
=================================  ========  ===============  ========  ==========

On this netlist 60 overflow iterations barely helped, unlike on the earlier one (route-first.rst). The overflow lies over the band's record memories and in the opening between them, and over the arm's record memory, for the reason found in place-freeze.rst. Antenna repair at global route inserted 230 diodes in four rounds.

Detailed route
--------------

The first detailed route, allowed 20 iterations at eight threads, was stopped in its eleventh iteration: the violations had fallen to 8,620 by the tenth, the early iterations took 21, 16, 16 and 8 minutes and the later ones 2 to 5, but the eleventh had run 17 minutes by half-way. The second, from the same global route at twelve threads, was allowed four iterations (79,866, 26,552 and so on), so that the pass reaches the sign-off in one session.

The second detailed route ended after 53 minutes (9 h of processor time, 12.3 GB at its peak) with 9,251 violations: 7,211 shorts, 1,932 metal-spacing and 107 cut-spacing violations, 8,623 of them on Metal4, 469 on Metal5 and 107 on Via4. They lie where global routing overflowed. After routing, 26 nets break the antenna rule; the fill stage made no antenna round in this pass.

Fill, extraction and GDS
------------------------

=============================================  ===========================
Figure after fill, from extracted parasitics   Value
=============================================  ===========================
setup WNS / TNS (ns)                           -8.645 / -10,223
hold WNS / TNS (ns)                            -0.689 / -29.0
context-table loop (ns)                        +2.130 / +0.434 / +1.606
cell area over the free core, fillers in       87.8%
GDS                                            198 MB
TopMetal2 check (own)                          PASS, no shape on layer 134
=============================================  ===========================

.. image:: route-final.png

Setup is 4.7 ns worse than after the clock tree, now that extracted wires replace the placement estimate and many nets detour round the overflow; the worst paths were not read for this record. Hold misses by 0.689 ns after fill, and no hold repair runs after the clock-tree stage.

The sign-off of this database and the project's own checks were still running when this record was written.
