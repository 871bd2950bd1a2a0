Clean-checkout pass of 688aa46 to 2f8c3c7, through sign-off
===========================================================

``make signoff`` from a fresh clone of commit 688aa46 (the init-value table in the arm's top row, 10 overflow iterations), with ``SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` and ``ROUTE_ITERATIONS`` to bound detailed routing. Synthesis to the clock tree ran at 10 threads. The clone was brought forward twice before the stages that changed ran: to f0403d6 (setup repair in the route stage) during the clock tree, and to 2f8c3c7 (antenna rounds only after a route without violations) during the route stage; the files of the earlier stages are the same in all three commits, so their stamps held. The first route stage, allowed 20 detailed-route iterations, was stopped in its fourth; the stage was run again from the same tree with ``ROUTE_ITERATIONS=3`` at 12 threads and gave the same figures through its third iteration.

Changes before the pass
-----------------------

On the tree's database of the clean pass of 01e3952 (route-clean.rst), global route with 10 overflow iterations took 3.5 minutes and left 3,131 overflows, against 37 minutes and 6,632 for 60. Electrical repair on the 10-iteration route's parasitics (``repair_design -verbose``) took 4 minutes and brought setup from -4.486 ns to -2.232 ns, leaving 2 capacitance and no slew violations. Without ``-verbose`` it prints only its first line and its summary, which is all the stopped run of 01e3952 had shown in 20 minutes.

Of the 3,131 overflows, 578 lay in cells with capacity, 445 of them in the 200 um east of the arm's record memory, between it and the init-value table; 2,518 lay in cells without capacity, on 218 nets laid over memories, and 35 in the notch. The table, beside the arm's context table, left about 90 um between its halo and the record memory's for every wire from lane 0's decoder channel to the band. Commit 688aa46 moves it to the arm's top row, east of lane 0's FIFO (floorplan note, Stacking). A trial of that floorplan at six threads:

==============================================  ===========================================
Step                                            Result
==============================================  ===========================================
placement, repair                               400 s, 207 s; setup -0.042 ns, hold -0.504 ns,
                                                55.5% of the L; floorplan check passes
trial global route (10 iterations)              11 overflows (was 1,730), 162 s
setup on it, ideal clocks                       -5.507 ns: an inv_1 and an o21ai_1 driving
                                                0.31 pF with a 4.7 ns slew in lane 1's sequencer
electrical repair on it                         342 buffers, 178 resized: -1.652 ns, TNS -461.8 ns
setup repair on it, all failing endpoints       -0.590 ns after about 5 minutes, then total slack
                                                only: TNS -1.1 ns after 12 minutes; -0.681 ns and
                                                TNS -1.6 ns once legalized and routed again
==============================================  ===========================================

The route stage of f0403d6 runs the setup repair on the worst tenth of the failing endpoints only, to bound its time.

Stage times and figures
-----------------------

================  ========  ==============================================================================
Stage             Time      Figures (slow corner setup, fast corner hold, from the stage's report)
================  ========  ==============================================================================
synthesis         346 s     142,763 logic cells, 12,484 flops, 10 macros
placement         372 s     timing-driven; WNS -1.187 ns, TNS -101.2 ns before repair
repair            199 s     setup -0.042 ns, TNS -0.042 ns; hold -0.504 ns; 55.5% of the L
clock tree        846 s     setup -0.400 ns, TNS -6.805 ns; hold +0.008 ns; 58.8% of the L
global route      2 min     10 overflow iterations: 452 overflows; setup -3.620 ns, TNS -765.0 ns, hold
                            -1.070 ns on global-route parasitics before the stage's repairs
repair at global  about     electrical repair: 372 slew and 65 capacitance violations, 321 buffers, 173
route             30 min    resized; setup repair: -1.745 ns to -1.503 ns (TNS -670.5 to -235.2 ns), 369
                            buffers, 977 resized; hold repair: -1.143 ns to +0.050 ns, 6 buffers. Then
                            setup -1.508 ns, TNS -248.2 ns, hold +0.002 ns, 59.5% of the L
antennas          -         358 violations on the global route; 180 jumpers and 345 diodes in two rounds
                            left none on it
detailed route    about     ``-droute_end_iter 3`` ran iterations 0 to 3: 3,800 violations left
                  57 min
route stage       5,385 s   at 12 threads, from global route to the routed database
fill              165 s     no antenna round (the route left violations); 53 nets (59 pins) over the
                            antenna ratio; extracted: setup -1.911 ns, TNS -198.7 ns, hold -0.036 ns,
                            TNS -0.106 ns
ECO               24 s      none given; the database passes unchanged
views and GDS     95 s,     netlist, DEF, SDC, abstract, SPEF; GDS; one timing model a corner, each in a
                  30 s,     session of its own
                  3 x 65 s
================  ========  ==============================================================================

The repair and placement figures equal those of the trial of the same floorplan at six threads.

Global route after the tree
---------------------------

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          597715        393237           65.79%             0 /  1 / 211
  Metal3          832661        484075           58.14%             5 /  1 / 33
  Metal4          817938        302466           36.98%             0 /  2 / 197
  Metal5         1047738        196000           18.71%             2 /  0 / 11
  Total          3296052       1375778           41.74%             7 /  4 / 452

399 of the 452 overflows lie in cells without capacity, on 33 nets laid straight over lane 1's record memory in the band's south-west (100 to 300 um from the south edge, 0 to 400 um from the west edge); the rest lie in the south channel beside the opening between the two record memories. On the same database, 30 overflow iterations left 94 overflows in 9.5 minutes. With the layer adjustments of 0.65 and 0.5 on Metal2 and Metal3 (10 iterations) the same route overflowed 4,988 times (Metal2 2,486, Metal4 2,217).

Detailed route
--------------

The stopped first route stage ran three iterations, about 20 minutes each at ten threads (3.5 h of processor time each, 12.7 GB at its peak); the second, at 12 threads, gave the same counts and then its fourth and last iteration in 6 minutes:

=========  ==========  =============================================================================
Iteration  Violations  Mostly
=========  ==========  =============================================================================
0          102,150     Metal2 shorts 41,929, Metal2 spacing 23,510
1          57,002      -
2          55,129      Metal2 shorts 30,975, Metal2 spacing 19,177
3          3,800       Metal2 shorts 1,421, Metal2 spacing 1,113, Metal4 shorts 772, Metal4 spacing 202
=========  ==========  =============================================================================

The drop in the fourth iteration says that the 20 iterations of the stopped stage would have gone on falling; it was stopped for time, on the counts of the first three. Through the third iteration, nine in ten of the violations were on Metal2. Global routing, with Metal2 derated by 0.4, saw it 66% used; the detailed router, which must also reach the cells' Metal1 pins through Metal2, cannot lay that much there. With Metal2 derated by 0.65 the global route overflows instead (above). The cells are packed densely in places: counted in 50 um squares on the tree's database, 419 squares hold cells over 70% of their area and 119 over 80%. Both point at the cell area for the outline, 59.5% of the L after the repairs at global route against the 50% the outline was sized for. (The fill stage's utilization lines count the filler cells, 87.5%.)

Sign-off
--------

``signoff run`` with every check, both modes and every corner, on the final database and GDS: SIGNOFF OPEN, 18 checks passed (design, bench, structure, placement, equivalence, crossings, grid, coverage, parasitics, corners, constraints, exceptions, SDC, gate simulation, power 101.4 mW, IR drop, macros, RTL match), and open: mutants (25 of 30), size, routing, antenna, drc, lvs, slack, clocks, electrical and goals. The lock check was not applicable in the clone, which has no lock beside it. Each open item has its figure in ``signoff/pending``. The figures went to ``runs/signoff.csv``; the verdict lines are in ``route-release-signoff.txt``.

=============  =================================================================================================
Check          Figure
=============  =================================================================================================
slack          setup -2.473 ns at the slow corner (991 of 25,587 endpoints, 403.6 ns in all), typical passes;
               hold -0.057 / -0.004 / -0.001 ns slow / typical / fast, one scan endpoint each
electrical     slow corner: 6 pins over slew, 74 over capacitance; 41 and 18 over capacitance at typical and fast
clocks         4 register clock pins over 150 ps of slew at typical (404 ps); 3 of 178 port registers over 0.5 ns
               of skew (0.735 ns)
routing        3,700 violations in the check's own count, most of them Metal2 and Metal4 shorts and spacing
drc            792 markers of the kit's deck, M2.b 630
lvs            223 shorts, one of them joining VDD and VSS
antenna        53 nets over the ratio (worst 452.98)
=============  =================================================================================================

The first ``signoff run`` of this pass, at eight jobs, was killed by the kernel for lack of memory about 20 minutes in, while a CI run shared the machine (the sign-off's own process held 18 GB, the DRC decks about 13 GB); ``make signoff`` was run again with nothing beside it, at six jobs, and rebuilt nothing. The project's own checks passed on the final database in both runs of ``make signoff``: floorplan and scan, scan shift simulation, four-state reset, clock report and TopMetal2.

What follows
------------

- Detailed routing: the bound of four iterations set the routing, DRC and LVS misses; the fourth iteration alone took the violations from 55,129 to 3,800 in 6 minutes, so the next pass runs the router to its end.
- Metal2: at 59.5% after the repairs at global route the cells leave Metal2 short, whichever derating global routing uses; lower local density or a larger outline is the lever.
- Setup: -2.473 ns at sign-off against -1.508 ns at global route; the worst paths run in the sequencers through wires of about 0.3 pF.
