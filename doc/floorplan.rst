Leveret-CABAC floorplan
=======================

The block is an L whose notch is exactly the north-east quarter of its bounding box: the notch's west edge lies at half the die's width and its south edge at half its height, on the site and row grid. A band along the south edge holds lanes 1 to ``NUM_LANES`` - 1 side by side, one column per lane, with the init-value table in the band's top row under the notch corner, and the report packetizer and the program-clock timebase in the channel along the south edge. The arm in the north-west holds lane 0 and the stream intake, whose cells may spread across the corner into the band. The notch holds no cell, wire or grid. The flow finds the memories by master and sorts them into lanes by the index in their instance names, so the outline follows the lane count. At ``NUM_LANES`` = 3 the band has two columns and the block has 10 memories.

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
init-value table        R0      the band's decoder channels below it, from the band's FIFO row
                                between the two FIFOs, under the notch corner
======================  ======  ==================================================================

In the band the record memory faces north because the statistics writer exchanges far more wires with the sequencer (line-store words both ways, CTU events, per-cycle counts) than with the packetizer (the ring, about 76 wires) and the timebase (57). With the record memory facing the south channel, all of the former had to cross the record row through the opening between the two record memories, and global routing of the repaired placement overflowed 4,146 times there. In the arm the record memory keeps facing south, towards the band, where lane 0's ring and time come from. Turned north there as well, the arm's overflow rose instead.

The first band column keeps its memories against its west side and the other columns against their east side. The openings between the columns then line up under the notch corner, where the intake's FIFO writes come down through the distribution channel. The arm's bottom row keeps at least 500 um open at the notch corner for the wires from the intake and the init-value table to the band (Design review, first round, row 4).

With the quarter notch the arm is a third of the L's core, while lane 0, the intake and the init-value table hold about 36% of the cells and memories (Design review, third round, row 20). The table therefore stands in the band's FIFO row, centred under the notch corner with its pins facing south. From there its read data reach the two band lanes' decoder channels and, through the corner opening, lane 0. Earlier outlines had it in the arm, first at the east end of the context row, where it narrowed the corner opening to about 90 um and global routing overflowed there, and then in the arm's top row beside lane 0's FIFO.

Every memory's read registers, every register that alone drives a memory input, and every gate that alone drives a bit-mask pin (the record memories' 64 mask gates) are set down in front of the memory's pins before global placement, in five staggered rows outside the pin halo. The memories' read data pins allow 64 fF, which a register 200 um away already exceeds, and in the first full pass 31 to 38 of each record memory's 64 read registers stood further than that from their pins.

Every memory has a 20 um halo on all sides, and the halo on its pin edge is widened to 40 um with a hard placement blockage. Rows are cut at the side halo.

A memory whose back edge stands less than 100 um from the core's edge leaves a pocket behind it: a strip whose wires can leave only round the memory's ends, since no signal crosses a memory from south to north. Each pocket gets a hard placement blockage over the memory's width and its side halos. At ``NUM_LANES`` = 3 these are the strips south of the band's two record memories (67 um of rows below their halos), north of lane 2's FIFO under the notch's south edge, and north of lane 0's FIFO under the arm's top edge. Left open, the south pockets filled with line-store and statistics-writer cells whose nets crossed the record memories, and global routing overflowed there (runs/mended-rtl-pass.rst).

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

We size the outline so that the standard cells of the final database fill 50% of the L's core less the memories. Every standard cell but fillers counts, that is logic, flops, placement and repair buffers, the clock tree, hold, tie and antenna cells, which is the sign-off's ``cell_area_um2``. ``flow/outline.py`` reads the synthesized netlist and derives the outline and the band's channel heights from it.

Growth factors
~~~~~~~~~~~~~~

The floorplan removes every buffer of the netlist, gives every load of a tie cell a tie cell of its own, and scan replacement turns each flop (48.99 um2) into a scan flop (63.50 um2). The netlist's cells then take 1,927,244 um2 at the RTL of the clean-checkout pass of 2f8c3c7. Two factors from that pass carry this to the final database.

==========================================  ==========  ======
Step                                        Cells um2   Factor
==========================================  ==========  ======
netlist as placed (outline.py's estimate)   1,927,244
placed, with placement's buffers            2,101,500   1.090
final database (sign-off ``cell_area_um2``) 2,268,829   1.080
==========================================  ==========  ======

The outline is sized for 2,268,752 um2, and the placed database is held at 50% / 1.080 = 46.3% by the floorplan check.

Core area
~~~~~~~~~

At 50% the cells need 4,537,504 um2 of free core, so the L's core is 5,661,812 um2 with the 1,124,308 um2 of memories. With the notch a quarter of a die of 2a by 2b, the band's core is (2a - 2mx) by (b - 2my) and the arm's core (a - 2mx) by b, where the margins mx and my are 10.08 um (21 sites) and 11.34 um (three rows). ``outline.py`` solves for a square die and rounds the notch corner up to the site and row grid.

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

Heights and widths
~~~~~~~~~~~~~~~~~~

- A band column is 1378.08 um wide. A record memory with its side halos needs 824.48 um, which leaves about 1,107 um between the two record memories and 1,325 um between the two FIFOs, split by the init-value table into two openings of about 424 um.
- The band's core is 1368.36 um high. Less the 548.08 um memory stack and the 48 um distribution channel, 772.3 um remain. They are split by the flop share into a south channel of 83.6 um (packetizer, timebase and reset synchronizers, 10.8% of the band's flops), a record channel of 84.2 um (the statistics writers, 10.9%) and a decoder channel of about 600 um.
- The arm's core is 1378.08 um wide and 1391.04 um high. The record memory and the context table stand back to back 20.16 um apart, and the FIFO tops the arm 25 um under its edge, which leaves a decoder channel of about 750 um.

Result
~~~~~~

==================================  ==========================
Figure                              Value
==================================  ==========================
die                                 2776.32 x 2782.08 um
notch                               from (1388.16, 1391.04)
bounding box                        7.724 mm2
band core                           2756.16 x 1368.36 um
arm core                            1378.08 x 1391.04 um
L core                              5,674,362 um2
free core (less memories)           4,550,054 um2
final cells at 50%                  2,275,027 um2
placed cells at 46.3%               2,106,507 um2
==================================  ==========================

The flop shares put lane 0 and the intake at 35.6% of the cells, which gives the arm 52.3% and the band 48.6% on the final database, both within the region check's 4 points.

Power grid
----------

Metal1 rails follow the rows, and TopMetal1 straps 4 um wide cross them every 75.6 um, VDD and VSS in turn. The straps are the block's supply pins. The memories' supply pins run upright on Metal4 over their whole height, so Metal5 straps 2 um wide at a 20 um pitch cross every memory and join its pins to the TopMetal1 straps. Metal5 over a memory therefore carries only east-west signal wires, and no signal can cross a memory from south to north. No grid shape lies in the notch.

The chip's TopMetal2 straps run east-west over the block, and we take each rail to have one every 150 um, VDD and VSS 75 um apart. Static IR drop is judged with a feed point at every crossing of such a strap with a TopMetal1 pin of its own rail, 522 points on VDD and 495 on VSS in the quarter-notch outline. ``flow/power_sources.tcl`` writes them from the power-grid database into the sign-off configuration.

Checks
------

``scripts/check_floorplan.tcl`` judges the placed database in CI and the final database in ``make signoff``. It fails when any of the following holds.

- The die is not an L, or its notch is not exactly the north-east quarter with its corner on the site and row grid.
- There are not three memories for each lane and one more, the lane count being the width of ``s_axis_lane_room``, or a lane lacks one of its three memories.
- A memory is not in R0 or MX, not fixed, outside the L's core, overlapping another, or outside its region (lane 0 in the arm, the other lanes in the band).
- A context table's pins do not face the mean height of its decoder's flops.
- Utilization differs from its target by more than 2 points over the L, or by more than 4 points in the band or the arm, and the item is not open (below). The target is 50% on the final database and 50% / 1.080 on the placed one.
- Less than 500 um is open at the notch corner in the arm's bottom row, or less than 48 um separates the band's memories from the notch.
- A cell lies in a memory's halo, in the notch or outside the L's core.
- A wire or grid shape lies in the notch, a signal shape lies above Metal5, or any shape lies on TopMetal2.
- A pin is off its edge or layer, or a supply has no pin on TopMetal1.
- A flop is not a scan flop, a chain does not run from its scan_in to its scan_out in one clock, there are not eight chains with exactly one in clk_stc, or a scan flop is on no chain.

On the placed database of the clean-checkout pass of 2f8c3c7, in the outline before the quarter notch, the check fails four items: the notch corner (at 66.03% of the die's width and 53.96% of its height), and utilization over the L (55.2%) and in both regions (55.0% and 55.5%) against 46.3%.

Open utilization
~~~~~~~~~~~~~~~~

The outline was sized for the netlist of 99d149e. The mends listed in the specification (Sign-off and RTL freeze) grew the base netlist by 17.6% in logic cells and the revision's by 9.3% (RTL of 7b98d41), after the outline and pins had been fixed for the chip and with the die within 1% of its area limit of 7.8 mm2. Neither target can be met in this outline without cutting function, so the placed items over their targets are open. The check reports an open item as ``open`` up to its bound and fails it above the bound, or when it is back within its target. The bounds are the figures of the placed databases of ce6e942 (the pocket blockages; clean clone, base at eight threads, revision at six, and the same figures at one and two threads) plus 0.5 points for the placer's spread between thread counts. The pockets' cells moved into the arm, whose figure rose.

========  ==========  =====================  ==============  =====
Revision  Region      Placed, ce6e942        Target          Bound
========  ==========  =====================  ==============  =====
base      L           54.5%                  46.3 +- 2.0     55.0
base      band        53.4%                  46.3 +- 4.0     53.9
base      arm         56.6%                  46.3 +- 4.0     57.1
revision  L           55.8%                  50.0 +- 2.0     56.3
revision  band        54.6%                  50.0 +- 4.0     55.1
revision  arm         58.3%                  50.0 +- 4.0     58.8
========  ==========  =====================  ==============  =====

The final databases have no bound, so their utilization items fail until a final database of this RTL is judged. With the growth factor of 1.080 the base's final database would stand at about 59% and the revision's at about 60%; the placed databases of the RTL of 5097dcb stand at 54.4% (band 53.4%, arm 56.4%) and 55.9% (band 54.8%, arm 58.0%), within the bounds, and after the clock tree at 58.7% and 60.2%.

Placement
---------

Global placement runs at a target density of 0.62 (0.56 spread the lanes wider and cost more buffers). At 0.68 the cells of the first full pass packed to 70% or more in 419 squares of 50 um while the L as a whole stood at 55%, and Metal2 could not be routed. In the quarter-notch outline, with the RTL of the clean-checkout pass of 2f8c3c7, the regions came out as planned.

======  ==========  ==========  ===========
Region  Cells um2   Free um2    Utilization
======  ==========  ==========  ===========
band    1,431,721   3,005,384   47.6%
arm     699,898     1,544,670   45.3%
L       2,131,619   4,550,054   46.8%
======  ==========  ==========  ===========

A trial global route of the repaired placement (ideal clocks, 10 overflow iterations) has no overflow, with Metal2 at 55% and Metal3 at 48% of their adjusted capacity. The floorplan check counts raw tracks on Metal2 and Metal4 in each opening against the nets that cross it; the layer adjustments and the opening's own cells leave the router less, so the count overstates the room.
