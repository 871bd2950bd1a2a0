Trial placement at four lanes
=============================

The four-lane netlist was placed on a first L outline to try the floorplan scripts before the lane count was set.

=======================================  =====================
Figure                                   Value
=======================================  =====================
die                                      2810.88 x 1958.04 um
notch from                               (1400.16, 1103.76)
standard-cell utilization over the L     51.5%
scan chains                              7 x about 1,821 flops (clk_core), 1 x 27 (clk_stc)
setup WNS after global placement         -731 ns (before repair)
setup WNS / TNS after repair             -5.416 ns / -21,746 ns
hold WNS after repair                    -0.577 ns
context-table loop slack                 +0.09 to +1.54 ns
=======================================  =====================

The floorplan check passed: no TopMetal2, pins on their planned sides, macros in R0 or MX only. The loop held at the slow corner, but paths elsewhere missed by up to 5.4 ns, so the RTL needed work on its long paths before any further stage. The lane count was then set to 3 and the floorplan redrawn for it.

The run's logs were not kept: the build folder of that machine was lost, so only the figures above, copied from the reports at the time, remain.
