Release 1.0 pass: both revisions from clean clones
===================================================

Both revisions were built from fresh clones side by side, the base with ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` and the wavefront revision with ``make wpp-final WPP_THREADS=6``, the router unbounded in both. The base's clone started at 2d2b64a and the revision's at 040641b. Both were brought forward during the route stage to e18be4c, whose ECO stage (rounds, useful skew) both ran, and the base's to f20bb6a (pending rows) before its sign-off. The files that the stages up to the fill stage read are the same in all these commits, so their stamps held. The base RTL is that of 99d149e, and the revision's is it with ``eco/wpp/0001-wavefront.patch``.

The two revisions' floorplan reports are identical: the same outline, memory places, grid and pins, from the same scripts and settings.

Stages
------

=============  =================================================  =================================================
Stage          Base                                               Wavefront revision
=============  =================================================  =================================================
synthesis      320 s, 142,763 logic cells, 12,484 flops           333 s, 157,634 logic cells, 13,340 flops
place          485 s, 46.8% of the L                              492 s, 51.1%
repair         188 s, 47.0%                                       230 s, setup +0.045 ns, 51.3%
clock tree     260 s, setup +0.019 ns, hold +0.047 ns, 50.8%      302 s, setup -0.152 ns, hold +0.044 ns, 55.1%
route          7,381 s; global route without overflow and no      8,934 s; global route without overflow and no
               guide in the notch or a memory; setup -0.889 ns    guide in the notch; setup -0.881 ns before its
               before its repairs and -0.259 ns after, 51.1%;     repairs and -0.157 ns after, 55.4%; detailed
               detailed route clean after six iterations          route clean after twelve iterations
fill           1,993 s; 39 nets over the antenna ratio repaired,  2,343 s; 44 nets over the antenna ratio, 1 left;
               none left; extracted setup -0.891 ns (TNS          extracted setup -0.884 ns (TNS -85.9 ns)
               -89.9 ns), hold -0.046 ns
ECO            5,508 s, three rounds (below)                      round 1 ended at -2.390 ns (below); round 2
                                                                  stopped
views and GDS  95 s and 30 s; timing views 63 s a corner          not reached
=============  =================================================  =================================================

The base's detailed router left 90,575, 47,040, 45,867, 1,828, 22 and 0 violations after its iterations.

ECO stage in rounds
-------------------

Each round reads its own extraction, repairs, routes the nets it touched, repairs antennas and extracts again, in a process of its own. Where a register still captures late after setup repair and the paths it launches have room, a delay cell goes on its clock pin.

=====  ===========================================================  =================================
Round  Base                                                         After the round (flow, extracted)
=====  ===========================================================  =================================
1      434 endpoints failing at the start; 131 cells added, 180     setup -0.510 ns (TNS -9.8 ns),
       resized; sg13g2_dlygate4sd2_1 on lane 1's ``forward_q``      hold +0.042 ns
       (capture -0.265 ns, launch +0.312 ns on the resizer's
       estimates) and sg13g2_dlygate4sd3_1 on ``cur[137]``;
       798 nets routed again
2      95 endpoints; 11 cells added, 37 resized; 152 nets           setup -0.147 ns, hold +0.050 ns
3      6 cells added, 12 resized; 58 nets                           setup -0.121 ns, hold +0.050 ns
=====  ===========================================================  =================================

The final check found no net over the antenna ratio. The resizer's estimates stayed optimistic against each round's extraction (round 1: -0.265 ns estimated at ``forward_q``, -0.510 ns extracted), which is why the stage works in rounds.

In the wavefront revision the first round's resizer ended at +0.053 ns on its estimates, but the round came back at -2.390 ns (TNS -144.3 ns) from -0.884 ns. The worst path, lane 1's sequencer ``cur[217]`` to ``cur[329]``, runs through a sg13g2_nor4_2 whose output net to a nand4 30 um away carried 161 fF in the slow SPEF against 7 fF before the round: the net was among the 1,074 that lost their wires, and incremental global routing sent it on a detour of about a millimetre. The cells themselves had not moved. The stage of e18be4c kept a first round whatever its outcome, and its second round was stopped to free memory for the base's sign-off, beside which the machine had about 1 GB left. Since 303de1f the filled database counts as round 0, so such a round is undone, but the detour itself is not prevented.

The base's final database holds 178,854 cells in 2,331,404 um2, 51.2% of the L's core less the memories.

Sign-off of the base
--------------------

``signoff run`` with six jobs took about 72 minutes (drc 4,327 s). Its verdict is SIGNOFF OPEN: 26 checks pass and three are open on their pending rows. The verdict lines are in ``release-base-signoff.txt``.

=============  ==========================================  ==========================================
Check          Quarter-notch pass (759e741)                This pass
=============  ==========================================  ==========================================
routing, drc   pass, 0 markers                             pass, 0 markers
lvs            1 short (Magic's Via1 merge)                pass, 13 of 13 items
antenna        18 nets from the ECO reroute                pass
slack          setup -0.410 ns, hold +0.057 ns             setup +0.013 ns, hold +0.068 ns
clocks         171 ps slew at typical on 2 pins            178.51 ps on 1 pin (lane 0's ``rdata[22]``)
electrical     pass                                        pass
power, ir      136.1 mW, pass                              117.6 mW, pass
goals          2016                                        2016 (die area passes)
mutants        25 of 30                                    25 of 30
=============  ==========================================  ==========================================

The flow read -0.121 ns after its ECO stage and sign-off +0.013 ns, 0.13 ns apart, the slow library's revision again. The project's own checks on the final database pass except the clock report: floorplan and scan chains (51.2%, eight chains, after the clock trace through the ECO's delay cells of b6771e5), scan shift, four-state reset, TopMetal2, and wire connectivity (177,386 signal nets, 0 shorts, 0 opens).
