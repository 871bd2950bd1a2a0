Leveret-CABAC floorplan
=======================

The block is an L. A band along the south edge holds lanes 1 to ``NUM_LANES`` - 1 side by side, one column per lane, with the report packetizer and the program-clock timebase in the channel along the south edge. An arm in the north-west holds lane 0, the stream intake and the init-value table. The north-east part of the bounding box, the notch, holds no cell, wire or grid. The flow finds the memories by master and sorts them into lanes by the index in their instance names, so the outline follows the lane count. At ``NUM_LANES`` = 3 the band has two columns and the block has 10 memories.

Stacking
--------

Every lane stacks its three memories the same way, from south to north. Every memory is placed in R0 (pins on its south edge) or MX (pins on its north edge), so no memory is turned or mirrored left to right.

======================  ======  ==================================================================
Row                     Orient  Faces
======================  ======  ==================================================================
record memory (band)    MX      the record channel above it, where the statistics writer sits near
                                the sequencer
record memory (arm)     R0      the channel below it, towards the band, with the statistics writer
context table           MX      the decoder channel above it, where the arithmetic decoder and
                                the sequencer close the regular-bin loop
FIFO                    R0      the decoder channel below it, where bit_fetch reads port B
init-value table (arm)  R0      the arm's decoder channel below it, from the east end of the arm's
                                top row, beside lane 0's FIFO
======================  ======  ==================================================================

In the band the record memory faces north because the statistics writer exchanges far more wires with the sequencer (line-store words both ways, CTU events, per-cycle counts) than with the packetizer (the ring, about 76 wires) and the timebase (57). With the record memory facing the south channel, all of the former had to cross the record row through the opening between the two record memories, and global routing of the repaired placement overflowed 4,146 times there. In the arm the record memory keeps facing south, towards the band, where lane 0's ring and time come from. Turned north there as well, the arm's overflow rose instead.

The first band column keeps its memories against its west side and the other columns against their east side. The openings between the columns then line up under the notch corner, where the intake's FIFO writes come down through the distribution channel. The arm's bottom row keeps at least 500 um open at the notch corner for the wires from the intake and the init-value table to the band (Design review, first round, row 4).

The init-value table first stood at the east end of the arm's context row, above the corner opening, with its pins facing down into it. Between its west halo and the arm's record memory's east halo that left about 90 um through which every wire from lane 0's decoder channel had to reach the band. Global routing overflowed there (Metal2 and Metal4 upright) and sent the rest straight over the record memory: a trial route of the repaired placement overflowed 1,730 times, and the route stage after the tree 3,131 times. In the arm's top row, beside lane 0's FIFO, the table leaves the whole 555 um of the corner opening and the 920 um beside the context table free for those wires, and the same trial route overflowed 11 times. The table's read data then travel about 1 mm further to the band's lanes; the read starts from the table's own request registers.

Every memory has a 20 um halo on all sides, and the halo on its pin edge is widened to 40 um with a hard placement blockage. Rows are cut at the side halo.

Pins
----

==========================================  ==============================  ========
Pins                                        Edge                            Layer
==========================================  ==============================  ========
clk_core, clk_stc, resets, scan ports       west, level with the band's     Metal3
                                            decoder channels
m_axis                                      south, centred                  Metal4
s_axis and s_axis_lane_room                 both inner edges of the notch,  Metal3,
                                            from 20 um off the corner       Metal4
VDD, VSS                                    TopMetal1 straps                TopMetal1
==========================================  ==============================  ========

Sizing
------

We size the outline so that the standard cells of the base netlist fill 50% of the L's core less the memories. The final drop may then grow by 8% and still place at about 54% in the same outline. The channel heights come from ``flow/outline.py``, which reads the synthesized netlist.

Cell area
~~~~~~~~~

The floorplan removes every buffer of the netlist, gives every load of a tie cell a tie cell of its own, and scan replacement turns each flop (48.99 um2) into a scan flop (63.50 um2). With these changes the synthesized netlist of the RTL freeze at ``NUM_LANES`` = 3 gives 1,898,069 um2 of standard cells, 2,252 tie cells (16,344 um2) included. The placed database has 1,898,282 um2. After the two RTL changes that followed the freeze (specification, Sign-off and RTL freeze) the netlist's cells take 1,927,602 um2 once placed, 50.6% of the L's free core. Timing-driven placement keeps the buffers of the electrical repair that it runs between its iterations (23,189 of them, 187,591 um2, 55.5% with them); the floorplan check counts the netlist's cells, for which the outline is sized, and reports those buffers beside them.

Memories
~~~~~~~~

=====================  =====================  ==========  =========  ===========
Memory                 Size (um)              Area (um2)  Instances  Total (um2)
=====================  =====================  ==========  =========  ===========
FIFO                   685.49 x 219.77        150,650     3          451,950
context table          419.95 x 136.97        57,521      3          172,562
record memory          784.48 x 191.34        150,102     3          450,307
init-value table       416.64 x 118.78        49,488      1          49,488
all                                                       10         1,124,308
=====================  =====================  ==========  =========  ===========

Core area
~~~~~~~~~

At 50% the cells need 3,796,139 um2 of free core, so the L's core is 4,920,446 um2 with the memories. We split the free area between the arm and the band by the share of flops: the arm takes lane 0, the intake and the init-value table, 36.3% of the flops (4,536 of 12,486). In the band the south channel and the record channel take their units' share of the band's flops, and the decoder channel takes the rest.

Widths
~~~~~~

- Margins between die and core are 10.08 um (21 sites) in x and 11.34 um (three rows) in y.
- A band column is 1050.24 um wide. A record memory with its side halos needs 824.48 um, and the rest leaves a 451 um opening between the two record memories and 649 um between the two FIFOs, right under the notch corner. A lane's region is then about as tall as it is wide.
- The arm is 1400.16 um wide: the record memory with its halos (824.48 um), the corner opening of 555 um, and the margins.

Heights
~~~~~~~

The memory stack is 548.08 um high. In the arm 20.16 um separate the record memory from the context table, so the arm carries 568.24 um of memories before its channels.

- The band's core is (2,417,031 + 2 x 358,273) um2 / 2100.48 um = 1491.8 um high. Less the stack and the 48 um distribution channel, 895.7 um remain, which are split by the flop share into a south channel of 98.0 um (packetizer, timebase and reset synchronizers, 10.9% of the band's flops), a record channel of 98.7 um (the statistics writers, 11.0%) and a decoder channel of 699.0 um.
- The arm's core is (1,379,108 + 358,273 + 49,488) um2 / 1380.00 um = 1294.8 um high. Less the stack, the 45 um channel at its foot and the 25 um channel at its top, the decoder channel is 656.6 um.

Result
~~~~~~

Rounding every row edge up to the row grid adds about 5 um to the band and 2 um to the arm.

==================================  ==========================
Figure                              Value
==================================  ==========================
die                                 2120.64 x 2816.10 um
notch                               from (1400.16, 1519.56),
                                    720.48 x 1296.54 um
bounding box                        5.972 mm2
L die area                          5.038 mm2
band core                           2100.48 x 1496.88 um
arm core                            1380.00 x 1296.54 um
L core                              4,933,392 um2
free core (less memories)           3,809,084 um2
placed cells                        1,898,282 um2
utilization                         49.8%
utilization with 8% more logic      53.8%
==================================  ==========================

Power grid
----------

Metal1 rails follow the rows, and TopMetal1 straps 4 um wide cross them every 75.6 um, VDD and VSS in turn. The straps are the block's supply pins. The memories' supply pins run upright on Metal4 over their whole height, so Metal5 straps 2 um wide at a 20 um pitch cross every memory and join its pins to the TopMetal1 straps. Metal5 over a memory therefore carries only east-west signal wires, and no signal can cross a memory from south to north. No grid shape lies in the notch.

The chip's TopMetal2 straps run east-west over the block, and we take each rail to have one every 150 um, VDD and VSS 75 um apart. Static IR drop is judged with a feed point at every crossing of such a strap with a TopMetal1 pin of its own rail, 424 points on VDD and 432 on VSS. ``flow/power_sources.tcl`` writes them from the power-grid database into the sign-off configuration.

Checks
------

``scripts/check_floorplan.tcl`` judges the placed database. It fails when any of the following holds.

- The die is not an L with its north-east part removed.
- There are not three memories for each lane and one more, the lane count being the width of ``s_axis_lane_room``, or a lane lacks one of its three memories.
- A memory is not in R0 or MX, not fixed, outside the L's core, overlapping another, or outside its region (lane 0 in the arm, the other lanes in the band).
- A context table's pins do not face the mean height of its decoder's flops.
- Utilization differs from 50% by more than 2 points over the L, or by more than 4 points in the band or the arm.
- Less than 500 um is open at the notch corner in the arm's bottom row, or less than 48 um separates the band's memories from the notch.
- A cell lies in a memory's halo, in the notch or outside the L's core.
- A wire or grid shape lies in the notch, a signal shape lies above Metal5, or any shape lies on TopMetal2.
- A pin is off its edge or layer, or a supply has no pin on TopMetal1.
- A flop is not a scan flop, a chain does not run from its scan_in to its scan_out in one clock, there are not eight chains with exactly one in clk_stc, or a scan flop is on no chain.

Placement
---------

At the freeze netlist the regions came out as planned after global placement at a target density of 0.68.

======  ==========  ==========  ===========
Region  Cells um2   Free um2    Utilization
======  ==========  ==========  ===========
band    1,212,818   2,427,620   50.0%
arm     685,464     1,381,464   49.6%
L       1,898,282   3,809,084   49.8%
======  ==========  ==========  ===========

Global routing of the repaired placement overflows 1,934 times (1,201 on Metal4), against 4,146 with the band's record memories facing south. The floorplan check counts raw tracks on Metal2 and Metal4 in each opening, 1,880 between the two record memories against 317 placed crossings, and passes; the layer adjustments and the opening's own cells leave the router far less, so the check overstates the room.
