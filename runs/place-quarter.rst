Quarter-notch outline: placement, tree and global route
=======================================================

These runs take the netlist of RTL 99d149e (142,763 logic cells, the one of the clean-checkout pass of 2f8c3c7) into the outline with the notch as the exact north-east quarter (die 2776.32 x 2782.08 um, 7.724 mm2). They decided the placement density, the placement estimate and the tree's leaf buffers. Each ran from a copy of the synthesized netlist with the flow of the commit named, at three to eight threads. Utilization counts every cell but fillers over the L's core less the memories (4,550,054 um2).

Cause
-----

The first pass sat at 59.5% after the repairs at global route, in an outline sized for the synthesized netlist at 50%, and its detailed route left Metal2 short. Its notch was 16% of the bounding box.

The new outline is sized for the final database. The first placement at the old target density of 0.68 would again pack the lanes to about 68% locally, so the density was lowered. The parasitic fit that matched the flow's extraction to sign-off (runs/correlation.rst) also raised the placement estimate by 1.19 for detours, uniformly, and the tree was built of sg13g2_buf_16 throughout. The runs below show what each of these cost in area.

Runs
----

==========================================  =========  =========  =========  =========  =========  ==========
Run                                         placed     repair     tree       tree       GR after   L after
                                            L          setup      setup      L          repairs    GR repairs
==========================================  =========  =========  =========  =========  =========  ==========
density 0.56, former estimates, old tree    46.6%      -0.037     -          -          -          -
density 0.56, detour-scaled estimate,       48.7%      -0.587     -0.796     53.6%      -0.535     53.9%
tree of buf_16 (release pass, 759e741)
density 0.56, corner-scaled estimate        47.4%      -0.392     -          -          -          -
density 0.62, corner-scaled estimate,       46.8%      +0.043     +0.019     50.8%      -0.259     51.1%
buf_8 leaves (601bbd9)
==========================================  =========  =========  =========  =========  =========  ==========

Setup is the worst slack in ns at the slow corner from the stage's report, on the flow's estimates of that stage. Hold after the tree was +0.048 ns and +0.047 ns in the two runs that reached it.

- Placement's electrical repair inserted 33,334 buffers (286,434 um2) with the detour-scaled estimate, against 25,148 (211,623 um2) with the corner scale alone at the same density, and 25,049 (203,899 um2) at 0.62.
- The tree of sg13g2_buf_16 took 160,901 um2 (3,564 cells). With sg13g2_buf_8 at the leaves it took 121,180 um2 (1,683 buf_16 and 1,901 buf_8).
- At 0.62 the regions placed at 47.6% (band) and 45.3% (arm).

Global route
------------

No run overflowed. At placement (ideal clocks, 10 overflow iterations) Metal2 stood at 57.2% of its adjusted capacity at 0.56 and 55.3% at 0.62. After the tree it stood at 60.8% in the release pass and 56.6% at 0.62, with Metal3 at 53.6% and 49.5%.

The route stage counts the guides that lie in the notch, or inside a memory on Metal1 to Metal4, for its first route and for the route after its repairs. Both routes of both runs that reached the stage had none (the first pass's first route had two, inside lane 1's record memory). The notch is closed by an obstruction on every routing layer and the memories by their own obstructions, and the router detoured round both.

Setup at global route before the stage's repairs read -0.910 ns in the release pass and -0.889 ns at 0.62, against -0.796 ns and +0.019 ns after the tree. At 0.62 the placement estimate is thus about 0.9 ns optimistic against the global route's, and the repairs at global route carry that difference. The estimates at placement and at global route are therefore not yet within 0.1 ns of each other.

Detailed route
--------------

The release pass's router (8 threads) ended with no violation after eight iterations: 90,516, 46,784, 44,999, 1,819, 27, 3, 3 and 0. The first iteration's violations were 96% on Metal2 (37,202 shorts, 21,550 spacing), as in the first pass, and the fourth cleared almost all of them, so they were the router's first guesses rather than a lack of room. The route stage took 5,396 s, global routing and its repairs included.

The run at 0.62 was stopped in its first router iteration, after 70% of it, at 31,949 violations against 32,296 for the release pass at the same point.

Not checked
-----------

The run at 0.62 was not routed to the end, and none of these trials was signed off. The release pass is recorded with its sign-off.
