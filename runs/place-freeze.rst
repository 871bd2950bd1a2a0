Placement at the RTL freeze
===========================

The placed and repaired design of commit 601aeaf missed setup by 3.513 ns, and nearly all of its 500 worst endpoints were the syntax sequencers' step paths, whose cells alone arrived at 7.5 to 8.6 ns (place-final.rst). Commit e0e90fd shortens that logic: context formulas folded into single adds and tables, a one-hot continuation select, the neighbour arrays, the sub-block map and the line-store bit offsets written a cycle late with an overlay, and registered QP limits and tile-edge flags. The bin traces of every testbench run are unchanged, and the bench passes with figure 2048. This is the freeze netlist. It was synthesized and placed on the outline that ``flow/outline.py`` derived from it, with the flow of e0e90fd at four threads.

.. image:: place-freeze.png

Lanes 0, 1 and 2 are blue, green and yellow, the shared units red, memories dark grey, and cells whose names carry no unit grey.

==========================================  ===================  ===================
Figure                                      601aeaf              e0e90fd (freeze)
==========================================  ===================  ===================
logic cells, flops                          131,977, 12,237      140,187, 12,486
die                                         2120.64 x 2736.72    2120.64 x 2816.10
bounding box                                5.804 mm2            5.972 mm2
utilization at placement (L, band, arm)     49.9, 50.3, 49.0%    49.8, 50.3, 49.0%
buffers from electrical repair              18,953               20,015
setup WNS / TNS after repair (ns)           -3.513 / -6,165      -1.495 / -537
violating endpoints at the end of repair    3,482                1,440
hold WNS after repair (ns)                  -0.603               -0.567
context-table loop, lanes 0/1/2 (ns)        +2.23 / +0.67 /      +1.70 / +2.58 /
                                            +1.68                +3.58
utilization after repair (L)                56.1%                56.9%
repair time                                 40 min, 8 threads    49 min, 4 threads
==========================================  ===================  ===================

The floorplan check passed: utilization 49.8% over the L, eight chains (seven of 1779 or 1780 flops in clk_core, 27 in clk_stc), nothing in the notch or the halos, no TopMetal2.

The worst paths are still the sequencers' (``make paths``):

::

  gen_lane[2].u_lane.u_sequencer  ->  gen_lane[2].u_lane.u_sequencer
    endpoints 39, worst slack -1.495 ns, depth 42 to 49 cells (repair buffers and inverters 19 to 25)
    with wires of no load: arrival 6.070 ns against 9.258 ns, so wires and their load take 3.187 ns (34%)
    from: cur
    to:   above_depth, above_skip, bin_total, bit_total

Their cells now arrive at about 6.1 ns with wires of no load, against 7.9 ns before, and wires and fanout buffering still add about 3.2 ns. Setup misses the -0.43 ns target by 1.07 ns.

Congestion at placement
-----------------------

``make congestion`` routes the repaired placement globally with ideal clocks (10 overflow iterations):

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          335708        252806           75.31%             0 /  3 / 301
  Metal3          607996        417439           68.66%             7 /  1 / 182
  Metal4          817504        434980           53.21%             1 /  5 / 3473
  Metal5         1047576        353163           33.71%             7 /  1 / 190
  Total          2808784       1458388           51.92%            15 / 10 / 4146

Almost all of the overflow is upright, over the band's record memories and in the opening between them (y from 200 to 400 um), with a smaller share over the arm's record memory. The record memories face the south channel, so the statistics writers sit there, below the memories, while the sequencers that feed them sit in the decoder channels above: the line-store words (64 bits each way), the CTU events and the per-cycle counts must all cross the record-memory row, and only the 451 um opening between the two record memories lets them through. The floorplan check counts 665 placed crossings there against 1,880 raw tracks on Metal2 and Metal4, but after the layer adjustments and the opening's own cells the global router finds far less. The setup figure after global route with ideal clocks is -3.944 ns.

Record channel
--------------

Commit f5cf4cc turns the band's record memories to face north into a record channel of their own (98.7 um), where the statistics writers sit near the sequencers, and shrinks the south channel to the packetizer, the timebase and the reset synchronizers (98.0 um). Only the ring (about 76 wires a lane) and the time (57) still cross the record row. The outline is unchanged. We first turned the arm's record memory as well, and compared global routes of the unrepaired placements (the global route of ``flow/congestion.tcl``, pointed at the placed database, 10 overflow iterations):

=========================================  ========  ===============
Floorplan                                  Overflow  Metal4 overflow
=========================================  ========  ===============
record memories facing south (e0e90fd)     818       683
all record memories facing north           2,012     896
band's facing north, arm's facing south    222       74
=========================================  ========  ===============

With the arm's record memory turned, lane 0's ring and time had to climb over it and over lane 1's FIFO to reach the south channel, and the overflow moved there. The third arrangement was taken through repair at three threads:

==========================================  ===================  ===================
Figure after repair                         e0e90fd floorplan    f5cf4cc floorplan
==========================================  ===================  ===================
setup WNS / TNS (ns)                        -1.495 / -537        -1.531 / -1,102
hold WNS (ns)                               -0.567               -0.561
context-table loop, lanes 0/1/2 (ns)        +1.70 / +2.58 /      +1.56 / +2.25 /
                                            +3.58                +3.07
utilization after repair (L)                56.9%                56.6%
global-route overflow (Metal4)              4,146 (3,473)        1,934 (1,201)
setup WNS after global route, ideal clocks  -3.944               -9.350
==========================================  ===================  ===================

The overflow halved, and the placed crossings through the opening between the two record memories fell from 665 to 317. Setup after repair is about the same, but TNS doubled and the setup figure after global route is 5.4 ns worse; the worst path after that global route runs through lane 2's bit fetch, where size-1 gates drive nets of about 0.2 pF with slews up to 2.7 ns, so detoured nets with weak drivers rather than logic depth set it; no electrical repair runs after global route in this trial. During repair the timebase's cycle count (``prior_cycle``, which every lane's statistics writer reads) was for a while the worst endpoint, since the statistics writers now sit farther from the south channel.

What follows: electrical repair after global route, and the floorplan check counting usable tracks after the layer adjustments rather than raw ones.
