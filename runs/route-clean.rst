Clean-checkout pass of 01e3952, to the route stage
===================================================

``make signoff`` from a fresh clone of commit 01e3952, at 12 threads, with ``ROUTE_ITERATIONS=4`` and ``ANTENNA_ROUNDS=0`` to bound detailed routing, started at 16:13 and was stopped in the route stage at 17:51, at the end of the session; no later stage, and no sign-off, ran. An earlier clone of 99d149e, with the layer adjustments of 0.65 and 0.5 on Metal2 and Metal3, was stopped after its global route overflowed 17,217 times (place-timing.rst).

Stage times and figures
-----------------------

================  ========  ==============================================================================
Stage             Time      Figures (slow corner setup, fast corner hold, from the stage's report)
================  ========  ==============================================================================
synthesis         463 s     142,763 logic cells, 12,484 flops, 10 macros
placement         559 s     timing-driven; netlist cells 50.6% of the L
repair            258 s     setup +0.028 ns, TNS 0; hold -0.474 ns; 55.8% of the L
clock tree        962 s     setup -0.033 ns, TNS -0.059 ns; hold +0.029 ns; 59.1% of the L; no clock net
                            over 8 inputs
global route      38 min    60 overflow iterations: 6,632 overflows; setup -5.070 ns, TNS -1,589 ns, hold
                            -0.832 ns on global-route parasitics before the repairs of the route stage
================  ========  ==============================================================================

The synthesis, placement, repair and clock-tree figures equal those of the stopped clone of 99d149e: the layer adjustments act only from the route stage on.

The tree's trunk report (``7_cts_trunk.txt``):

::

  pin (45.4, 612.2), hub (1060.3, 1508.2), 5 stages a branch
  branch     sinks    tap_x    tap_y   length
  top_arm      526   1094.4   1695.9    221.7
  top_band     289    998.1    499.8   1070.7
  lane2       2766   1488.4    734.0   1202.3
  lane1       2767    599.5    910.4   1058.7
  lane0       2767    734.7   2237.8   1055.2

``report_clock_skew`` after the tree still reads 2.61 ns of setup skew for clk_core, from a statistics register at 7.43 ns to a clock gate's clock pin at 4.83 ns: the gates' enable checks see the gate's clock pin ahead of the registers by the depth of the gated tree.

Global route after the tree
---------------------------

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          597715        419068           70.11%             1 /  4 / 2872
  Metal3          832667        538816           64.71%            10 /  1 / 1480
  Metal4          817938        304991           37.29%             0 / 12 / 1968
  Metal5         1047832        237929           22.71%            12 /  1 / 312
  Total          3296152       1500804           45.53%            23 / 18 / 6632

Of the 6,632 overflows, 5,892 lie in cells with no capacity: nets left straight across a blockage. 2,354 lie in the notch, which holds no cells, wires or grid; the nets named there most are lane 0's line-store read data (437 mentions), the intake's nets (208) and lane 0's init-table read data (120); 4,148 lie over the arm's bottom row of memories and the band's top edge (1,400 to 2,000 um from the south edge, west of the notch). The layers are no longer the limit (Metal4 at 37%); the router's handling of those blockages is. Setup on global-route parasitics, -5.070 ns, follows from the same detours.

Repair on global-route parasitics
---------------------------------

The electrical repair that follows the global route (``repair_design`` on global-route parasitics) printed its header and its first line by 17:33 and nothing more in the roughly 20 minutes before the run was stopped:

::

  Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
  ---------------------------------------------------------------------
          0 |     +0.0% |       0 |       0 |             0 |    176061

Its time on this database is not known; with 6,632 overflows left, the nets it would repair are the detours round the blockages above.
