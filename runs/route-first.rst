First clock tree and global route
=================================

The first three-lane netlist (the one behind place-3-lanes.rst, RTL 9311bf2 with the edits of that time) was taken from its repaired database through the clock tree and global routing, to try the back end of the flow on a design that still missed setup by 7.9 ns.

Clock tree
----------

clk_core enters on the west edge at (45.4, 699.1) um. A buffered trunk runs to a hub at (1060.3, 1432.6) um, and from there one branch goes to each lane and to the shared units in the band and in the arm, each ending in a tap whose net gets its own tree.

==========  =====  ============
Branch      Sinks  Trunk (um)
==========  =====  ============
top_band    483    729.2
top_arm     430    217.2
lane0       2174   973.5
lane1       2174   1247.2
lane2       2174   1232.8
==========  =====  ============

``scripts/clock_report.tcl`` on the tree, with parasitics estimated from placement:

=================  ==========  ===========  ===========  ===========
Mode, corner       Sinks       Insertion    Skew         Worst slew
                               mean (ps)    (ps)         at sinks (ps)
=================  ==========  ===========  ===========  ===========
func, slow         11,475      4558         1067         148
func, typ          11,475      3034         765          104
func, fast         11,475      2193         594          95
=================  ==========  ===========  ===========  ===========

The skew is too large: the lane branches alone spread by 680 to 920 ps at the slow corner, and gated and free branches are balanced only coarsely. The clk_stc tree has 27 sinks and 456 ps of skew at the slow corner.

Timing and congestion
---------------------

=============================  =================  ==================
Figure                         After clock tree   After global route
=============================  =================  ==================
setup WNS / TNS (ns)           -8.262 / -26,565   -11.491 / -34,828
hold WNS (ns)                  +0.038             -0.509
loop, lanes 0/1/2 (ns)         -1.510 / -0.486 /  -1.775 / -1.126 /
                               -1.646             -2.148
utilization over the L         57.8%              57.8%
=============================  =================  ==================

Global routing ended with 1,145 overflowing edges, 942 of them on Metal4 (usage by layer: Metal2 71%, Metal3 65%, Metal4 50%, Metal5 36%), and 212 antenna violations before repair. The tree and hold repair raised utilization from 54.0% to 57.8%. The first pass of detailed routing stood at 35,743 violations at 60%.

Detailed routing
----------------

Detailed routing ran 64 iterations in 2 h 10 min at eight threads (14 h 30 min of processor time, 10.7 GB at its peak) and ended with 588 violations, all of them shorts on Metal5:

::

  [INFO DRT-0199]   Number of violations = 55212.    (iteration 0)
  [INFO DRT-0199]   Number of violations = 1979.     (iteration 3)
  [INFO DRT-0199]   Number of violations = 1477.     (iteration 16)
  [INFO DRT-0199]   Number of violations = 588.      (iteration 63)
  violation type: Short
        srcs: net:net5357 net:VDD
        bbox = (437.7800, 349.9400) - (437.9800, 351.9400) on Layer Metal5

578 of the shorts are between a signal net and a supply strap, and 10 between two signal nets. They involve 32 signal nets, one clock net among them, and all lie over the record and context memories of lanes 1 and 2. Each is an upright wire of Metal5 crossing one of the memory grid's 2 um straps. After routing, 27 nets broke the antenna rule. The fill stage's first round of antenna repair and rerouting took 73 minutes and was stopped before its end.

Global-route trials
-------------------

The congestion report puts 517 of the upright overflows over lane 1's record memory, on 20 nets that each run straight across it through 25 global-routing cells. Their pins all lie within the memory's width, south and north of it, such as ``rec_ready``, ``record_pending`` and the stall count between the statistics writer below the memory and the sequencer above it, and the gated clock of the lane's counters. We tried four changes on the same clock-tree database, four threads each, global route only.

=================================================  ========  =================  =========  ==========
Trial                                              Overflow  Metal4 overflow    WNS (ns)   Time
=================================================  ========  =================  =========  ==========
as run, 10 overflow iterations                     1,145     942                -11.491    4 min 48 s
obstructions on Metal2 to Metal4 over memories     1,145     942                -11.491    4 min 25 s
a buffer beside the memory on 606 crossing nets    1,201     815                -11.776    5 min 47 s
the CUGR global router                             23,440    -                  -21.953    20 s
60 overflow iterations                             469       232                -13.475    45 min
=================================================  ========  =================  =========  ==========

Added obstructions changed nothing, so global routing already gives no capacity over the memories and overflows there by choice. Buffering the crossing nets beside the memory moved the overflow to other nets over the same memory. Rerouting only the 32 shorted nets on the routed database (incremental global route, then detailed route) left 1,343 violations after ten iterations, against 588 before, and was stopped. Only more overflow iterations took the nets off the memories: the 469 overflows that remain lie in the opening between the record memories and in the south channel, and two clock nets of lane 1 still cross a memory. The longer detours cost 2 ns of setup at global route. The flow now runs 60 overflow iterations in its first global route and 10 in the incremental routes after antenna repair.

What follows: the netlist was far from timing closure, so this run only shows that the back-end scripts run at full size. The skew calls for balancing the lane branches against each other and the gated branches against the free ones before the next tree is built. The remaining overflow calls for a wider opening under the notch corner, or for fewer wires between the statistics writer and the sequencer across the record memory.
