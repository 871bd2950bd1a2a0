Leveret-CABAC clock tree
========================

clk_core (8.695 ns) clocks about 12,450 register pins, 35 clock gates (sg13g2_slgcp_1) and the memories. clk_stc (37.037 ns) clocks 27 registers. Both enter on the west edge, so the far lane's registers lie more than 2 mm of wire from the pin. We build both trees the same way in the clock tree stage, from the placed database, and take every place from the placed sinks and the pins, so the method does not depend on the outline.

Structure
---------

We split the sinks by data flow. Each lane is a branch, found by the lane index in the instance name, and each unit of the top level (intake, init-value table, packetizer, timebase) is a branch of its own. A unit with fewer than 64 sinks joins the branch whose centre is nearest. Each branch has a tap at the centroid of its sinks, moved out of any memory and its halo.

- A sg13g2_buf_16 at the pin drives one chain of sg13g2_buf_16 for each branch, at most 350 um apart, along x and then along y to the tap. Every chain has the stage count of the longest, so that the taps see about the same delay.
- Below each tap the tree builder (clock_tree_synthesis) clusters the sinks by 8 at most within 50 um, which keeps within the Liberty fanout limit of 8, and builds the branch from sg13g2_buf_8 and sg13g2_buf_16 with repeaters at most 200 um apart.
- The tree builder traces the clock through the chains and through the clock gates. It puts the memories and the gates on a tree of their own in each branch and adds delay buffers to the earlier trees, so that gated and free registers and the branches arrive together.
- A clock net whose wire is still longer than 400 um gets buffers from repair_clock_nets, with sg13g2_buf_1 to sg13g2_buf_4 barred for that step. The trunk's stages stand closer than that, so the step leaves the trunk alone.
- A net that still drives more than 8 inputs is split by position, then the cells are legalized.

The weak buffers are barred because repair_clock_nets picks them. With them and a 150 um limit it put 1,233 buffers on 596 clock nets and raised the mean insertion delay from 3.9 ns to 6.6 ns. The earlier tree's 982 ps edges were at such buffers (``wire*``).

Each clock gate is moved to the centroid of the registers that it clocks before the tree is built. Left beside its enable logic, up to 700 um from its registers, the weak sg13g2_slgcp_1 drove the root of its gated tree with up to 470 ps of slew at the typical corner. The longer enable wire is left to timing repair. The enables are timed as clock-gating checks, and the stage reports the worst of them.

Targets
-------

Insertion delay costs margin through the 5% early and late derates, which apply to every clock path below the point where launch and capture part. At 7 ns of insertion that costs up to 0.7 ns on a path between branches, and at 3 ns it costs 0.3 ns. Skew inside a branch is spent on hold repair and setup in the same way. The port budgets count from the mean clock arrival at the registers, so a register on a port path must stay close to that mean.

=========================================  ==================  ===================
Quantity                                   Corner              Limit
=========================================  ==================  ===================
insertion delay, latest register or        slow                3.0 ns
memory clock pin
spread of register arrivals inside a       slow                300 ps
branch (each lane, the top level)
port register arrival against the mean     every corner        3% of the period or
register arrival                                               0.5 ns, the larger
slew at every pin of the clock network,    typical             150 ps
register and memory clock pins included
=========================================  ==================  ===================

The clock report checks each limit in every mode, in a session for each corner with that corner's Liberty alone, and fails on any miss. It also keeps the slew limits that the constraints set. The limits and the tree's settings are in the clock tree section of the flow settings.

Useful skew in the ECO stage
----------------------------

After routing, the ECO stage may put a delay cell (sg13g2_buf_2 or one of the sg13g2_dlygate4sd cells) between a leaf net and the clock pin of a register whose data still arrives late after setup repair. It does so only where the paths that the register launches have at least 0.15 ns of slack, and it keeps the cell that leaves the better of the capture and launch slacks. Such a register arrives later than its branch by the cell's delay, which the clock report counts in the branch's spread. The release pass put two of them in lane 1 of the base, on ``forward_q`` of the arithmetic decoder and on ``cur[137]`` of the sequencer.

Clock slew in the ECO stage
---------------------------

The release pass of 11c3958 left 16 pins of the base's tree over 150 ps at the typical corner in the flow's clock report, up to 225 ps at lane 0's record memory clock pin, and sign-off counted one register clock pin at 178.51 ps (``rdata[22]`` of lane 0's record read register). The causes were of three kinds: clock gates (sg13g2_slgcp_1, the only size) driving the wire to their gated tree's first buffer; sg13g2_buf_8 repeaters (``wire*``, ``max_length*``) driving 400 um of wire to a cluster of leaf buffers; and a sg13g2_buf_16 delay buffer with two memory clock pins 300 um away in different directions. The resistance of such wires, not their load, sets the slew.

Before its first round the ECO stage therefore opens a session with the typical libraries alone, the filled database and its nominal extraction, and walks every net of the tree. Where a net slews over 125 ps (the 150 ps limit less 25 ps for the difference between the estimate and the routed wire) at any of its loads:

- a smaller clock buffer becomes sg13g2_buf_16;
- a clock gate gets a sg13g2_buf_16 beside it that drives all its loads;
- otherwise a sg13g2_buf_16 takes the loads furthest from the driver (the further half, or the one load; all of them where even the nearest lies over 100 um away), at their centre, or halfway to it where that lies over 100 um away, moved along the line to the nearest place in a row and clear of every memory's halo, looked for first on the loads' side of that point for a repeater, so that loads across a memory do not stay at the end of the long wire.

The session times each change again with the changed nets estimated from placement and repeats up to three times. It writes its edits as commands (``reports/10_eco_clock.tcl``) with its log (``reports/10_eco_clock.txt``), and the first round makes them before its repairs, so that they are legalized, routed and extracted with the rest. Where that round ends worse than the filled database and is undone, a closing round of hold and electrical repair makes them instead. On the release pass's filled database of the base it made 20 edits (8 gates, 3 sizings, 9 buffers) and estimated 123 ps for the worst pin; on the final drop's, 26 edits and 124 ps. A buffer adds its delay to the loads that it takes, which the setup and hold repairs of the same round see.

On the second release pass of the base the routed result passed sign-off's clock check, whose worst register clock pin had been at 178.51 ps. The flow's clock report still found 7 pins of the tree over 150 ps, at worst 183 ps at the input of a repeater whose new buffer went beside its driver, because the line towards its loads crosses the context table's halo. The buffers' delay also widened the lanes' spreads (Release 1.0, second pass).
