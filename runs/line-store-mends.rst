Line-store mends: tile columns of different widths and 64x64 CTU starts
=======================================================================

Two faults of the line store remained after the regress mends (runs/regress-mends.rst), both in the RTL of 5b75cb6 and in both revisions. The bench's ``regress`` run gives each a test that fails on that RTL: section 10 (new) and a third and fourth picture in section 5. Both changes are listed with their reasons in the specification (Sign-off and RTL freeze).

Wavefront rows in narrow tile columns
-------------------------------------

Section 10 decodes on every lane a 576x192 picture with tile columns of 5 and 4 CTBs and tile rows of 2 and 1, and a 576x320 picture with columns of 4 and 5 and rows of 2 and 3, both with 64x64 CTBs, 8x8 minimum CBs and coded split flags. The revision sends them with entropy_coding_sync_enabled_flag set, each CTB row of a tile in its own substream. The base decodes the same grids without it.

On the RTL of 5b75cb6 the revision's run printed, for the first failure on each lane:

::

  BENCH FAIL at 92160.2 ns: regress section 10, rows in tile columns of different widths: section 10 lane 1 word 17: got c000000000001110, expected 1000000201f901f7 under mask f0000007ffffffff
  BENCH FAIL at 253010.1 ns: regress section 10, rows in tile columns of different widths: section 10 lane 0 word 58: got c000000000001e10, expected 10000002017b0182 under mask f0000007ffffffff
  BENCH FAIL at 357196.9 ns: regress section 10, rows in tile columns of different widths: section 10 lane 2 word 58: got c000000000001e10, expected 1000000200950087 under mask f0000007ffffffff

Lane 1 stopped its 576x192 picture after 17 CTUs with syntax code 1 at CTU 17, and lanes 0 and 2 their 576x320 pictures after 25 CTUs with code 1 at CTU 30. The base passed.

The row slots hold a row's first CTUs' bottom entries for the next row. A slot was written only when its CTU ended with an advance. A wavefront row ends with a flush, so in the first row of a tile narrower than the slots the last CTU's slot kept what the wider tile before it had left there, and the next row's last CTU read it. The flush that continues the segment in another substream now writes the slot as an advance does, and the sequencer marks a row start at that flush too, so that a tile one CTB wide moves the slots' origin. With every slot of the tile written by each of its rows, and every slot cleared by a flush that ends the segment, no slot outlives the tile row that wrote it. A version that also cleared the other slots at a row start in another column passed every regress section in both revisions. By the reasoning above that clearing never changes a fetch, so it was left out.

CTU starts of 64x64 CTBs
------------------------

Section 5 now has two all-skip pictures with 64x64 CTBs, one CU a CTB and MaxNumMergeCand 1, so that each CTU has one regular and one terminate bin and its start has three cycles to hide behind. Decode cycles of the same pictures on one lane, every byte in the FIFO first (a probe case with the pictures of section 5 and the widths that the fault was seen at):

====================================  ========  ===========  ===========
Picture                               5b75cb6   3818fe5      loop's cost
====================================  ========  ===========  ===========
576x768, 64x64 CTBs                   434       324          324
1920x1088, 64x64 CTBs                 1571      1530         1530
1280x704, 64x64 CTBs                  680       660          660
384x192, 32x32 CTBs                   216       216          216
1920x1088, 32x32 CTBs                 6120      6120         6120
1920x1088, 16x16 CTBs, two regular    40800     40800        40800
====================================  ========  ===========  ===========

In the regress run itself the 576x768 picture read 438 decode cycles on the old RTL (114 over the loop's cost against an allowance of 2).

A trace of the line store's port showed two causes. At 24 bits a CTU the entries of columns 4 and 5 lie beyond the four row slots, in words 1 and 2, and the merges of a row start (the words of the row above's last CTUs written back, then words 0 and 1 read and merged) held the port, so the reads for columns 4 and 5 came 4 and 5 cycles late. With six slots the two columns hit, but the merges still filled the two-entry queue for four cycles at column 4 (379 cycles). A four-entry queue took that out (324). The 1920x1088 picture then still read 1544: its first row of 30 CTUs prefetched entries that no CTU of a tile's first row takes, and those reads kept the merges waiting until the queue filled. The sequencer now tells the line store when the prefetched CTU lies in its tile's first row, and that prefetch reads nothing (1530). Four slots with the four-entry queue and the first-row change read 424 on the 576x768 picture, so the six slots stay.

The workload's figures did not move (2016 in the base, 2014 in the revision), nor did the revision's all-skip row-start case (2094). The workload's and skip_rows' cycle references came out the same when written again, and the regress runs' references were written again with section 5's pictures and section 10.

Netlists
--------

==================  ===============  ===============  ======
Revision            RTL of 5b75cb6   RTL of 3818fe5   change
==================  ===============  ===============  ======
base, logic cells   163,297          167,512          +2.6%
base, flops         13,665           14,102           +3.2%
revision, cells     168,199          173,175          +3.0%
revision, flops     14,166           14,601           +3.1%
==================  ===============  ===============  ======

Each lane's line store has two more row slots of 24 bits and two more queue entries of 47 bits, about 145 flops a lane.

Mutants
-------

The CI run of 3818fe5 (clean clone, ``make ci``) failed the base's mutant check with 25 of 30 in the whole draw. Beside the four survivors that the testbench note proves equivalent, mutant 24 survived again: ``mode == MSubWait`` never true in the line store's ``row_keep``, so that no row slot is kept across a tile start. Before the first-row change it cost cycles in section 6, because the first row of every tile prefetched and the kept slots served those prefetches. With no read in a tile's first row, the kept slots serve only the prefetch of a tile's first CTU, which a hit answers at once and a read answers while the CTU decodes. The mutant made by hand in a copy of the RTL gave the same summaries as the design in all twelve base runs, but random tiled pictures showed it in cycles: tile rows more than one CTB high in one tile column, where the next tile's first CTU waits for its read behind the merges of the tile before. Section 6 now has a second tile pair, 384x256 with 64x64 CTBs in one substream and in two tile rows two CTBs high. The design takes 77 decode cycles against 72 in one substream, and the mutant 82, 9 cycles for one tile start against the allowance of 8, so the section's own check fails on it as well as the cycle reference.

The same run's control draw passed (its survivors were 96, 99 and 105 as before, and 109, the condition of the line store's row start inverted). Mutant 109 was not run by hand. By reading the code it moves the row slots' origin one column on, which costs the row's first CTU its hit and changes no entry.

The revision's check at 4b58b57 (clean clone, ``-j 1``) passed with 26 of 30 in the whole draw and 17 of 20 in control. Its survivors are the base's four proven equivalent and, in control, the line store's two timing conditions and ``base`` never reset, as in the base. The design's own bench alone caught 80.0% of the whole draw and 85.0% in control, and the check notes that the own bench alone binds at a release, so the revision's regress run, now an extra bench, would have to join its own bench for that.

Layout pass
-----------

Both revisions of 3818fe5 were built from a clean clone, the base with ``make final THREADS=8`` and the revision with ``make wpp-final WPP_THREADS=6``, side by side, with the CI runs of 3818fe5 and 4b58b57 beside them during placement and routing. The flow is that of the earlier pass. Detailed routing was running when this record was written, so the pass has no routed, filled or final database yet, and neither revision was signed off.

=====================================  ===============================  ===============================
Stage (flow's reports, slow corner)    Base                             Revision
=====================================  ===============================  ===============================
synthesis                              844 s; 167,512 logic cells       855 s; 173,175 logic cells
placement                              1,202 s; 54.8% of the L;         1,103 s; 56.3%; setup -2.173 ns
                                       setup -1.563 ns before repair    before repair
repair                                 664 s; setup -0.224 ns (TNS      538 s; setup +0.020 ns; 56.6%
                                       -0.402 ns); 55.1%
clock tree, with hold repair           913 s; setup -0.336 ns (TNS      1,015 s; setup -0.275 ns (TNS
                                       -0.872 ns), hold +0.045 ns       -1.808 ns), hold +0.037 ns;
                                       (1,951 hold buffers); 59.2%      (1,629 hold buffers); 60.5%
global route                           no overflow (Metal2 65.3%,       no overflow (Metal2 66.3%,
                                       Metal3 59.3% of capacity)        Metal3 60.3%)
route stage's repair on global         setup -0.361 ns (TNS -55.1 ns),  setup -0.354 ns (TNS -17.9 ns),
route parasitics                       hold -0.072 ns; 59.6%            hold +0.033 ns; 60.9%
detailed route, iteration 0            111,250 violations (1 h 22 min)  118,349 violations
detailed route, iteration 1            60,561 violations (1 h 06 min)   105,755 at 50% of the iteration
=====================================  ===============================  ===============================

Against the pass of the RTL before these mends, the base stands 1.6 points higher after the tree (57.6%), and its route stage's repair ends 0.15 ns worse (-0.212 ns then). The detailed router's first iteration left twice the violations of the first full pass of the project (55,212 at 57.8% of the L, runs/route-first.rst), with both revisions near 60% of the L after the tree. The base's second iteration still left 60,561, where the first full pass was at 1,979 by its fourth. Whether the router converges at that density is not known, and the next pass should be judged at its third iteration, with the placement's density and the route stage's layer adjustments as the first things to read if it does not. The pictures show the databases after the tree, in the colours of the README's pictures (``flow/picture.py``).

.. image:: line-store-cts-base.png

.. image:: line-store-cts-wpp.png
