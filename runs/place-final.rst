Placement at commit 601aeaf
===========================

The RTL of commit 601aeaf (registered decoder decisions, early bypass output, periphery and sequencer path work) was synthesized with the flow of commit 36341c8, which drops ABC's buffers and removes repair's buffer chains, and placed on an outline that ``flow/outline.py`` derived from this netlist.

.. image:: place-final.png

Lanes 0, 1 and 2 are blue, green and yellow, the shared units red, and memories dark grey. Cells whose names carry no unit (logic that synthesis named after flattening) are grey. The upright bars beside the context tables are the decoder registers that the placement script sets down at each table's pin side before global placement.

==========================================  =========================
Figure                                      Value
==========================================  =========================
logic cells, flops                          131,977, 12,237
synthesis time                              471 s
die                                         2120.64 x 2736.72 um
notch from                                  (1400.16, 1474.20)
cell area at placement                      1,828,130 um2
utilization (L, band, arm)                  49.9%, 50.3%, 49.0%
setup WNS / TNS after placement (ns)        -704.4 / -9,096,261
hold WNS after placement (ns)               -0.603
context-table loop, lanes 0/1/2 (ns)        -10.8 / -11.4 / -6.4
==========================================  =========================

The floorplan check passed: eight complete chains (seven of 1744 or 1745 flops in clk_core, 27 flops in clk_stc), no TopMetal2, pins on their sides, every opening with more tracks than placed crossings (the busiest, 615 crossings for 1880 tracks). ``signoff run --early`` on the placed database passed its sdc (21 items), constrained (19) and exceptions (3) checks, with 74,078 timed endpoints.

The placement figure is set by the unbuffered reset tree, as before; repair buffers it.

Repair
------

Repair on this database took 40 minutes at eight threads. Electrical repair inserted 18,953 buffers on 4,736 nets (1,639 slew and 3,835 fanout violations). Setup repair started from 3,887 violating endpoints and ended with 3,482, after 107 buffers in chains of three or more were taken out between its two passes.

==========================================  =========================
Figure after repair                         Value
==========================================  =========================
cell area                                   2,055,372 um2
utilization (L, band, arm)                  56.1%, 56.7%, 54.9%
setup WNS / TNS (ns)                        -3.513 / -6,164.8
hold WNS / TNS (ns)                         -0.603 / -67.0
context-table loop, lanes 0/1/2 (ns)        +2.227 / +0.668 / +1.678
==========================================  =========================

The context-table loop now meets timing in every lane. ``make paths`` on the repaired database (``flow/paths_by_unit.py``) puts nearly all of the 500 worst endpoints in the three syntax sequencers:

::

  gen_lane[1].u_lane.u_sequencer  ->  gen_lane[1].u_lane.u_decoder
    endpoints 1, worst slack -3.513 ns, depth 56 to 56 cells (repair buffers and inverters 18 to 18)
    with wires of no load: arrival 7.904 ns against 11.550 ns, so wires and their load take 3.646 ns (32%)
  gen_lane[2].u_lane.u_sequencer  ->  gen_lane[2].u_lane.u_sequencer
    endpoints 27, worst slack -3.503 ns, depth 50 to 56 cells (repair buffers and inverters 16 to 29)
    with wires of no load: arrival 7.817 ns against 11.410 ns, so wires and their load take 3.593 ns (31%)

The paths start at the sequencer's state register (``cur``) and end at the next state, the candidate context addresses, the above and left depth and skip arrays and the bin total. With wires of no load their logic alone arrives at 7.5 to 8.6 ns, so no placement or repair setting can bring them to the period: the first 1.5 ns of the worst path is the buffer tree of one state bit, and the rest is the continuation logic of the step. The 2 ns of the worst path's lead that the previous repair lost are gone, but setup still misses the -0.43 ns target by 3.1 ns. Utilization after repair is 56.1%, over the 54% allowed for the final drop, because of the 18,953 fanout and slew buffers.

The previous repair, on RTL 9d468c7 with sequencer edits in progress, reached WNS -4.875 ns, TNS -12,042 ns, hold -0.574 ns, context-table loop -1.436 / -0.033 / -1.653 ns, at 55.4% utilization.
