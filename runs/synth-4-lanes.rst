First synthesis at four lanes
=============================

The first synthesis of the full RTL ran at ``NUM_LANES`` = 4 to count cells before the lane count was set. Yosys mapped the flat design to the slow library with the project's ABC script.

=========================  ========
Figure                     Value
=========================  ========
logic cells                73,663
buffers and ties (ABC)     83,024
flops                      12,773
macros                     13
=========================  ========

The logic cells are about 2.4 times the planned 31,000. Three lanes come nearest the plan of the allowed 3 to 5, so ``NUM_LANES`` was set to 3. The per-unit counts showed the syntax sequencer as the largest unit, at about 25,000 cells a lane before its line store was restructured, and the report packetizer at 5,625 cells with 1,554 flops.

The run's logs were not kept: the build folder of that machine was lost, so only the figures above, copied from the reports at the time, remain.
