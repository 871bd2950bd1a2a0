Quarter-notch pass from a clean checkout
========================================

``make signoff`` ran from a fresh clone with ``THREADS=8``, ``SIGNOFF_JOBS=6`` and ``SIGNOFF_ARGS=--record``, and without any bound on the router. Synthesis, placement and repair ran at a149739. The clone was brought forward to 00f5601 before the clock tree stage, whose first run with the former tree was stopped for the new tree of a666ac5, to 0ba55b0 (the IR-drop feed points of the new grid) during it, and to 759e741 (pending rows) during the route stage. The files that the earlier stages read are the same in these commits, and their stamps held. The RTL is that of 99d149e. The picture is ``route-quarter.png``.

Stages
------

=============  ======  ================================================================================
Stage          Time    Result
=============  ======  ================================================================================
synthesis      331 s   142,763 logic cells, 12,484 flops
place          624 s   48.7% of the L, setup -3.089 ns on placement estimates
repair         497 s   setup -0.587 ns (TNS -1.9 ns), 48.9%
clock tree     1183 s  setup -0.796 ns (TNS -7.5 ns), hold +0.048 ns, 53.6%
route          5396 s  global route without overflow; after its repairs setup -0.535 ns, hold -0.004 ns,
                       53.9%; detailed route clean after eight iterations
fill           1689 s  52 nets over the antenna ratio repaired in two rounds (99 diodes), none left;
                       extracted setup -0.982 ns (TNS -11.1 ns), hold -0.042 ns
ECO            1149 s  setup -0.614 ns (TNS -0.699 ns), hold +0.067 ns slow and +0.034 ns fast, no slew,
                       capacitance or fanout miss; 18 nets over the antenna ratio after its reroute
views and GDS  134 s
=============  ======  ================================================================================

The router's violations by iteration were 90,516, 46,784, 44,999, 1,819, 27, 3, 3 and 0. In the first iteration 96% were on Metal2 (37,202 shorts and 21,550 spacing), as in the first pass, and the fourth cleared almost all of them. The first pass's router had been stopped after its fourth iteration with 3,800 left, in an outline where the cells filled 59.5% of the L.

Global routing after the tree used 60.8% of Metal2's adjusted capacity and 53.6% of Metal3's, without overflow, and no guide of either global route lay in the notch or inside a memory on Metal1 to Metal4.

The final database holds 187,125 cells in 2,457,838 um2, 54.0% of the L's core less the memories, against the 50% the outline was sized for. Placement's electrical repair put 33,334 buffers (286,434 um2) into the placed database, because the placement estimate had been scaled up by 1.19 for detours, and the tree was built of sg13g2_buf_16 throughout (160,901 um2). Both were changed after this pass (runs/place-quarter.rst).

ECO stage
---------

The stage read the fill stage's extraction, scaled per corner, and found setup -0.982 ns at the slow corner, hold -0.042 ns at the fast corner, and 143 slew and 29 fanout misses. Electrical repair resized 94 cells and inserted 70 buffers, setup repair 8 and 8 (it saw -0.561 ns on its estimates and ended at -0.537 ns), and hold repair inserted 11 buffers. 500 nets lost their wires and were routed again, clean after four iterations (555, 509, 15, 0). The reroute left 18 nets over the antenna ratio, which the stage did not repair; it does since a2b36e9.

The worst path after extraction runs from lane 1's sequencer (``cur[330]``) to its decoder's ``forward_q``, 33 cells deep. A nor2_1 drives 136 fF with a 1.725 ns slew and an inv_1 211 fF, on wires that the global-route estimate had put at about half that load.

Sign-off
--------

``signoff run`` with six jobs took about 67 minutes (drc 4,003 s). Its verdict is SIGNOFF FAIL, but the three failed checks are routing, drc and electrical, each of which passed and failed only on its pending row, which named the first pass's misses and no longer applied. Those rows are removed since 20cb14b. The full verdict lines are in ``route-quarter-signoff.txt``.

=============  ==========================================  ==========================================
Check          First pass (2f8c3c7)                        This pass
=============  ==========================================  ==========================================
routing        about 3,700 violations                      pass
drc            792 markers (M2.b 630)                      pass, 0 markers
lvs            223 shorts, one VDD-VSS                     1 short, _114026_ with _114028_
antenna        53 nets, worst 452.98                       18 nets, worst 376.97, all from the ECO
                                                           stage's reroute
slack          setup -2.473 ns (991 endpoints),            setup -0.410 ns (1 endpoint), hold
               hold -0.057 ns                              +0.057 ns
clocks         404 ps slew at typical, port skew 0.735 ns  171 ps slew at typical on 2 pins, port
                                                           skew passes
electrical     6 slew and 74 capacitance misses            pass
power, ir      101.4 mW, pass                              136.1 mW, pass (522 and 495 feed points)
goals          2048                                        2016 (die area 7,723,944 um2 passes)
mutants        25 of 30                                    25 of 30
=============  ==========================================  ==========================================

The worst setup path at sign-off is the same structure as in the flow: lane 1's ``cur[284]`` to ``forward_q``. The LVS short joins the outputs of ``_190294_`` (nor2_1) and ``_190296_`` (a21oi_1), both on ``_190297_`` (nor3_1, pins B and C, 0.2 um apart on Metal1) in lane 0's arm; the router reported no violation there, and its cause was not found. Power rose with the tree of sg13g2_buf_16 and the placement buffers.

Own checks
----------

``make signoff`` ran the project's checks after the sign-off. The scan shift simulation, the four-state reset check and the TopMetal2 check passed. The clock report failed its targets in both modes: at the slow corner insertion reached 4.24 ns (mean 3.40 ns) against 3.0 ns, and the spread was 819, 510 and 510 ps inside lanes 0, 1 and 2 and 1,265 ps at the top level against 300 ps; at the typical corner register clock pins reached 174 ps of slew and the tree's own pins 386 ps (the intake's configuration gate) against 150 ps. Port registers stayed within 402 ps of the mean. The floorplan check failed: on the final database it found utilization at 54.0% (band 54.2%) against 50 +/- 2, and it found no complete scan chain, because its chain walk did not pass the port and hold buffers of the final database. With the walk fixed (20cb14b) and run by hand on the same database it finds all eight chains, and fails utilization alone.
