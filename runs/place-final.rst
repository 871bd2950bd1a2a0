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

The placement figure is set by the unbuffered reset tree, as before; repair buffers it. Repair on this database had reached its setup passes at WNS -5.732 ns (3,743 violating endpoints) when these figures were recorded, and had not finished. The nearest finished repair, on RTL 9d468c7 with sequencer edits in progress and the flow changes of that time, reached WNS -4.875 ns, TNS -12,042 ns, hold -0.574 ns, context-table loop -1.436 / -0.033 / -1.653 ns, at 55.4% utilization.
