Placement meets setup
=====================

Placed and repaired at the slow corner, the freeze netlist of commit e0e90fd missed setup by 1.531 ns on the record-channel floorplan (place-freeze.rst). Five runs decided what commit 99d149e changes: timing-driven global placement, and two RTL changes after the freeze, each proven equal in function to the code it replaces. All five ran from the same outline and floorplan, at four threads (the first row at three), with the flow of commit 937c15c and the settings named in each row; the last row is the RTL and the flow of 99d149e, whose other changes are comments and the floorplan check.

.. image:: place-timing.png

The last row's placed and repaired design: lanes 0, 1 and 2 blue, green and yellow, the shared units red, memories dark grey, and cells whose names carry no unit (logic named by synthesis after flattening, and repair buffers) grey. Drawn by ``flow/picture.py`` from the repaired database's DEF.

=================================  ==========  ===========  ===========  =================  ==============
RTL and placement                  WNS (ns)    TNS (ns)     hold (ns)    loop, lanes 0/1/2  utilization
                                                                          (ns)               after repair
=================================  ==========  ===========  ===========  =================  ==============
e0e90fd, wirelength-driven         -1.531      -1,101.9     -0.561       +1.56/+2.25/+3.07  56.6%
decoder change only, wirelength    -1.298      -1,423.4     -0.570       +2.19/+0.95/+2.30  56.8%
e0e90fd, timing-driven             -1.065      -2.0         -0.561       +1.78/+2.33/+3.22  55.3%
both changes, timing-driven with   -1.070      -635.3       -0.582       +2.08/+2.54/+2.59  57.3%
its repair virtual
both changes, timing-driven        +0.028      0.000        -0.474       +1.43/+2.21/+2.58  55.8%
(99d149e)
=================================  ==========  ===========  ===========  =================  ==============

A sixth run placed timing-driven and then took the buffers that placement keeps out again, so that the placed database held the netlist alone; repair then started from -10.531 ns with 3,382 failing endpoints, as without timing-driven placement, and the run was stopped.

Timing-driven placement
-----------------------

With the stock wirelength-driven placement, the first setup repair pass of the freeze netlist started from 3,657 failing endpoints and the second from 2,903. Timing-driven, the placer repairs slew and fanout between its iterations and keeps those buffers (``keep resizer changes at: 1``), so that it places the cells round the trees that repair would build anyway:

::

  [INFO GPL-0107] Timing-driven: repair_design delta area: 270346.906 um^2 (+12.32%)
  [INFO GPL-0107] Timing-driven: repair_design delta area: -82671.031 um^2 (-3.36%)
  [INFO GPL-1013] Total timing-driven delta area: 187675.88 (+8.56%)

Repair then starts from 1,820 endpoints (freeze netlist) and ends at -1.065 ns with TNS -2.0 ns: only two endpoints stay below -0.1 ns, both in lane 1's sequencer, from ``tile_w`` through ``last_column`` to ``follow_sao_left`` and ``follow_sao_up`` (-1.065 and -0.973 ns). Made virtual, the same placement's repair ended at -1.070 ns and TNS -635 ns with the RTL changes below.

The placed database now holds those 23,189 buffers (187,591 um2). The outline is sized for the netlist's cells (floorplan note, Sizing), and the floorplan removes every buffer of the netlist, so the floorplan check counts the netlist's cells and reports the buffers beside them:

::

  ok   utilization 50.6% of the L's core less memories (1927602 of 3809084 um2), target 50.0 +- 2.0
  note 23189 buffers of placement's repair, 187591 um2, not counted: 55.5% with them
  ok   utilization 50.5% in the band (1225582 of 2427620 um2), target 50.0 +- 4.0
  ok   utilization 50.8% in the arm (702020 of 1381464 um2), target 50.0 +- 4.0

Changes after the freeze
------------------------

Both are listed with their reasons in the specification (Sign-off and RTL freeze).

- Arithmetic decoder. Each context-table word holds two contexts, and the half select, the sequencer's ``cur.ctx[0]``, stood in front of the 64-way lookups of the registered decisions and of rLPS. In the freeze netlist's placed report, 39 of the 40 worst paths started at that register in one of the three lanes, and the 40th at the decoder's forward flag, which stands at the same place in the lookups; on the worst, its fanout tree and the half mux took from 0.473 ns to about 2.4 ns before the first lookup gate. Both halves are now looked up side by side and the select picks the results. Yosys's equivalence check of the whole module against the previous one proved all 854 equivalence cells; the same check with the upper half's state read one bit low left five unproven.
- Syntax sequencer. The next CTU's address was chosen among three candidates by the column and row tests and then compared with the slice's first address. Each candidate is now compared on its own and the tests pick among the results. A SAT miter of the old and new block proved them equal; with one of the new compares changed from ``>`` to ``>=`` it found a counterexample.

The bench passes (15 of 15, figure 2048), coverage passes, and the mutant draw catches 25 of 30 and 18 of 20, with the same five survivors as on the freeze RTL. The netlist has 142,763 logic cells and 12,484 flops, against 140,187 and 12,486.

Congestion
----------

Timing-driven placement packs the cells tighter: it raised its target density from 0.68 to 0.762 and then 0.737 to make room for its buffers (``GPL-0110``). ``make congestion`` (global route of the repaired placement, 10 overflow iterations) now overflows far more than the wirelength-driven placement of the freeze netlist (1,934, place-freeze.rst), though its setup with ideal clocks after global route is -2.490 ns against -9.350 ns:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          335979        256144           76.24%             1 /  5 / 2465
  Metal3          607892        422973           69.58%             8 /  1 / 466
  Metal4          817938        426047           52.09%             1 /  9 / 5574
  Metal5         1047832        336519           32.12%            10 /  1 / 364
  Total          2809641       1441683           51.31%            20 / 16 / 8869
  [INFO GRT-0018] Total wirelength: 13975005 um
  worst slack max -2.490

The overflow grew in two places. Over the band's record memories, between 100 and 300 um from the south edge, there are 3,090 overflows, 2,795 of them in cells with no capacity, against 20 on the wirelength-driven placement: global routing has left nets between the south channel and the record channel straight across the memories, which later overflow iterations may route round (the route stage runs 60, this trial 10). Between 1,200 and 2,000 um, in the band's decoder channel and the arm's bottom rows by the notch, there are 5,680 against 1,628. Two further placements with the same RTL and flow kept setup but did not lower the overflow:

=====================================  ==========  ===========  ================  ============
Placement                              WNS (ns)    TNS (ns)     overflow (trial)  of it below
                                                                                  y = 400 um
=====================================  ==========  ===========  ================  ============
timing-driven (99d149e)                +0.028      0.000        8,869             3,101
timing- and routability-driven         +0.023      0.000        9,749             3,918
timing-driven at density 0.62          -0.087      -0.093       9,562             3,603
=====================================  ==========  ===========  ================  ============

At density 0.62 the placer still raised its target to 0.752 and then 0.728 for its buffers.

The route stage of a clean-checkout pass of 99d149e then overflowed 17,217 times after the tree, with 60 overflow iterations (Metal2 7,549, Metal3 3,741, Metal4 5,154, Metal5 773), with Metal2 and Metal3 at 81% and 78% of the tracks that the layer adjustments of 0.65 and 0.5 left them; that pass was stopped there. With adjustments of 0.4 and 0.3 (commit 01e3952) the trial route of the same repaired placement overflows 1,730 times:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          597715        390226           65.29%             1 /  5 / 330
  Metal3          832667        485138           58.26%             7 /  1 / 251
  Metal4          817938        297823           36.41%             1 /  8 / 981
  Metal5         1047832        203011           19.37%             9 /  1 / 168
  Total          3296152       1376198           41.75%            18 / 15 / 1730
  worst slack max -4.143

Setup with ideal clocks after that trial route reads -4.143 ns against -2.490 ns, as more of the wiring lies on Metal2 and Metal3, whose resistance is higher.

Worst paths
-----------

``make paths`` on the last row's repaired database:

::

  slack from 0.029 to 0.094 ns; 0 endpoints negative among the 553 reported

  gen_lane[0].u_lane.u_sequencer.u_ctx_init  ->  gen_lane[0].u_lane.u_ctx_ram
    endpoints 4, worst slack 0.029 ns, depth 41 to 45 cells (repair buffers and inverters 9 to 9)
    from: buffer_head, half
    to:   B_DIN (RM_IHPSG13_2P_256x16_c2_bm_bist)

  gen_lane[1].u_lane.u_sequencer  ->  gen_lane[1].u_lane.u_decoder
    endpoints 1, worst slack 0.041 ns, depth 39 to 39 cells (repair buffers and inverters 15 to 15)
    from: cur
    to:   forward_q

Repair ends with the setup margin of 0.05 ns nearly used up on many endpoints, which is where it stops working; hold is repaired after the clock tree.
