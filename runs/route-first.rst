First clock tree and global route
=================================

The first three-lane netlist (the one behind place-3-lanes.rst, RTL 9311bf2 with the edits of that time) was taken from its repaired database through the clock tree and global routing, to try the back end of the flow on a design that still missed setup by 7.9 ns. Detailed routing was started and had not finished when these figures were taken.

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
context-table loop, lane 0/1/2 -1.510 / -0.486 /  -1.775 / -1.126 /
(ns)                           -1.646             -2.148
utilization over the L         57.8%              57.8%
=============================  =================  ==================

Global routing ended with 1,145 overflowing edges, 942 of them on Metal4 (usage by layer: Metal2 71%, Metal3 65%, Metal4 50%, Metal5 36%), and 212 antenna violations before repair. The tree and hold repair raised utilization from 54.0% to 57.8%. The first pass of detailed routing stood at 35,743 violations at 60%.

What follows: the netlist was far from timing closure, so this run only shows that the back-end scripts run at full size. The skew calls for balancing the lane branches against each other and the gated branches against the free ones before the next tree is built, and the Metal4 overflow for a look at the congestion map around the context tables, where the decoder's wires cross the memories' pin edges.
