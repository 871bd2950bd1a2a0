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

Sign-off
--------

``signoff run`` with every check, both modes and every corner, at eight cores, took about 75 minutes, most of them in the kit's DRC deck (4,674 s), and wrote the figures to ``runs/signoff.csv``. Its verdict lines are in ``route-final-signoff.txt``.

::

  SIGNOFF FAIL leveret (not signed off): 20 passed; failed: routing, antenna, drc, lvs, slack, clocks,
  electrical; open: size, goals; not applicable: frozen, rebuilt, levels, faults, record

=============  =======  =================================================================================
Check          Verdict  Figure
=============  =======  =================================================================================
bench          PASS     15 of 15, figure 2048
gatesim        PASS     22 of 22 (synthesized and final netlists, random and all-ones starts)
equiv          PASS     final netlist proved equal to the synthesized one
rtl            PASS     final netlist matches the RTL (scan_en held at 0)
crossings      PASS     5 of 5
mutants        PASS     26 of 30 and 18 of 20 (601aeaf with the code-8 detail test)
power          PASS     100.4 mW on the workload
ir             PASS     0.164% on VDD (1.97 mV), 0.114% on VSS, at the 424 and 432 feed points
slack          FAIL     setup -9.649 ns slow, -2.275 ns typical; hold -0.790 ns slow, -0.445 ns typical
electrical     FAIL     436 pins over slew, 125 over capacitance at the slow corner
clocks         FAIL     clock slew 210 ps against 150 ps on 9 pins at the typical corner
routing        FAIL     1,750 Metal4 and 286 Metal5 spacing markers, 67 Via4 cut spacing, 424 shorts
antenna        FAIL     26 nets
drc            FAIL     991 markers (M4.b 589, M4.e 189, M5.b 144, V4.b 58, M2.b 8, M5.e 2, M2.d 1)
lvs            FAIL     12 of 13; 14 shorts, one of them between VDD and VSS at a cell
size           OPEN     131,999 cells against 93,000
goals          OPEN     throughput 2048 against 2000
=============  =======  =================================================================================

Everything that the unfinished route touches fails, as expected of a route stopped at four iterations; what does not depend on it passes, among it the gate-level simulations, the equivalence and RTL proofs, the crossings and the IR drop.

Own checks on the final database: the scan shift simulation delivered its pattern through all eight chains (2,001 shifts, the longest chain 1,745 flops); the TopMetal2 check found no shape; the clock report gives clk_core a skew of 1,506 ps at the slow corner (1,106 typical, 854 fast) over 12,210 sinks, with the worst clock slew of 1,214 ps at the output of one of the intake's clock gates, and the SDC sets no clock slew limit for it to judge.

What follows: this pass was made on 601aeaf and on the old floorplan. The next one runs on the freeze netlist with the record channel, with electrical repair after global route and a full detailed route.
