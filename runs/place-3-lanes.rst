Placement at three lanes
========================

The first placement at ``NUM_LANES`` = 3 ran on the RTL of commit 9311bf2 with the sequencer and periphery edits that were in the working tree at that time. It placed the design on the outline that the floorplan note derives, and ran repair at the slow corner.

.. image:: place-3-lanes.png

Lanes 0, 1 and 2 are blue, green and yellow, the shared units red, and memories dark grey. Cells whose names carry no unit (logic that synthesis named after flattening, and repair buffers) are grey. The picture is drawn by ``flow/picture.py`` from the repaired database's DEF.

=========================================  ====================  =========================
Figure                                     After placement       After repair
=========================================  ====================  =========================
logic cells (buffers and ties apart)       124,914               -
flops                                      11,502                -
cell area (um2)                            1,720,006             1,867,422
utilization over the L                     49.8%                 54.0%
setup WNS / TNS (ns)                       -645.3 / -7,913,333   -7.911 / -25,956
hold WNS (ns)                              -0.566                -0.566
context-table loop, lanes 0/1/2 (ns)       -12.1 / -7.1 / -11.8  -1.338 / -0.804 / -1.485
=========================================  ====================  =========================

The floorplan check passed on the placed database: no TopMetal2 shape, pins on their sides and layers, seven clk_core chains of 1639 or 1640 flops and one clk_stc chain of 27, and every opening with more tracks than placed crossings (the busiest, 532 crossings for 1880 tracks).

The placement figure is set by the unbuffered reset tree, which repair then buffers. After repair the worst paths run inside each lane, from the sequencer's state register ``cur`` through 45 to 50 logic levels back to ``cur``, ``pending_detail``, ``cand_addr`` and the CTU counters, and from the decoder's ``forward_q`` to the sequencer and the statistics counters. With wires of no load these paths still arrive at 10.2 to 12.2 ns against about 8.1 ns required, so the RTL must be restructured; wires add another 3.9 to 4.6 ns. Repair also strung about 65 ``sg13g2_buf_1`` cells in series on lane 1's worst paths, worth about 7 ns, which the repair script must remove.

The netlist is about four times the planned size, so the size check of the sign-off fails. Global routing was not run, so there is no congestion map yet.
