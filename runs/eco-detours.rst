ECO rounds and detoured nets on the wavefront revision
======================================================

The wavefront revision's ECO rounds came back worse than the filled database in the third release pass (round 1 at
-1.089 ns against -0.884 ns), because the nets that the repairs touch are routed again on detours: 209 of 1,117
rerouted nets got guides over twice their half perimeter plus 100 um, among them a 62.4 um net of lane 2's sequencer
(``_089105_``) with 1,087 um of guides and 149 fF on its driver. Three ways round it were tried on that round, each
from the pass's filled database (``9_fill.odb``, MD5 89593cbb..., the same in the pass's clone and in the scratch
folders), with the stage's clock slew edits, and timed by the stage's own reports (slow corner setup, fast corner
hold, the flow's extraction). The figures here are from those trial runs, not from a release pass.

Guides from each detoured net's pin box
---------------------------------------

Each of the 209 detoured nets got its pins' bounding box, widened by one global-routing cell (7.2 um) on each side, as
guides on Metal2 to Metal5, and a 3 x 3 cell guide round each Metal1 pin; six threads. The detailed router started
from 11,161 violations (7,739 with the incremental guides) and stalled: 3,536 after the first iteration, then 1,965
to 1,486, and 1,938 and 1,692 after 26 and 27 iterations, where the incremental guides reach 0 after 7. The run was
stopped there. A box on every layer leaves the track assignment free to lay each guide's whole length, so this form
of guide is not a route; the code stayed in the scratch folder.

A global route of the whole design after the repairs
----------------------------------------------------

After the incremental route, the whole design was routed globally again with the route stage's layer adjustments
(0.4, 0.3, 0.15, 0.15 on Metal2 to Metal5). It listed more detours, 338 of 1,117, and ``_089105_`` got 972 um of
guides, up to Metal5 and 160 um west and back. Its congestion report names 8 overflowed cells, each beside rerouted
nets, with a capacity of 0 to 2 tracks (capacity 1 where ``_089105_`` and ``_115242_`` meet, at 2,073.6 / 691.2 um).
The detailed route reached 0 violations after 7 iterations; the round ended at -1.627 ns setup and -0.040 ns hold,
worse than the incremental guides. A global route of the unchanged filled database, in a session of its own, gave
``_089105_`` exactly the fill stage's guides (65 um straight on Metal2), and so did one after resizing only
``_188078_`` (nor2_1 to nor2_2), the load whose change had put the net on the list. The detours therefore come
from the room left beside the rerouted nets once the repairs' changes are in, not from incremental routing as such;
the likely reading is that the router counts the wires that stay as used capacity, where the repairs worked in the
densest parts of the sequencers.

Rounds without the repairs on detoured nets (ECO_DETOURS=1)
-----------------------------------------------------------

The stage's own second pass (``ECO_DETOURS=1``, committed at 55b078f, unchanged since) was run to its end, round by
round as the stage's driver runs it, the first round at four threads and the second at twelve:

==========================  =====================  =====================
                            Round 1                Round 2
==========================  =====================  =====================
first pass: cells added,    191 / 254 / 1,117,     59 / 127 / 545,
resized, nets rerouted,     209 detours            183 detours
detours
kept off the repairs        301 nets and cells     287 nets and cells
second pass: set back,      117 cells, 18 buffers  108 cells, 19 buffers
buffers removed             on 184 nets            on 179 nets
second pass: added,         173 / 137 / 707,       40 / 19 / 156,
resized, rerouted, detours  18 detours             3 detours
detailed route              6,438 to 0 in 5        2,929 to 0 in 4
                            iterations             iterations
antennas after the route    14 nets, repaired,     4 nets, repaired,
                            0 after                0 after
setup WNS / TNS (ns)        -0.801 / -36.866       -0.801 / -35.049
hold WNS (ns)               -0.026                 +0.002
fanout pins over the limit  9                      8
==========================  =====================  =====================

Before the rounds: -0.884 ns (TNS -85.901 ns), hold -0.011 ns, 35 fanout pins over the limit. By the driver's rule
round 2 is kept (not worse), and the stage stops after it, since setup moved by less than 5 ps. The worst path after
round 1 is lane 2's sequencer ``cur[331]`` to ``cur[23]``: a nor2_1 (``_228344_``) drives 117 fF with a 1.50 ns slew
and 1.29 ns of delay, and the capture register's clock arrives 0.40 ns before the launch register's (insertion 3.379 ns at
launch, 2.977 ns at capture); the useful-skew step found no register with room.

The second pass takes about an hour more per round. It gains 83 ps of setup and more than half the total negative
slack; what remains is the sequencers' step logic and the spread of the clock tree inside a lane, which the ECO
stage does not change.

Sign-off of the trial rounds
----------------------------

The second round's database was signed off as a trial (not a release run): in a clone of 10b657e with the pass's
stages copied, the views and GDS written from it by ``flow/views.tcl`` and ``flow/stream.py`` as the Makefile writes
them, and ``make signoff-tool`` with the revision's settings at -j 4 (about 110 minutes, alone on the machine). The
verdict lines are in ``trial-wpp-detours-signoff.txt``, and ``trial-wpp-detours.png`` draws its cells by ``flow/picture.py`` from
its DEF (lanes 0, 1 and 2 blue, green and yellow, shared units red, memories dark grey, unnamed cells grey):

``SIGNOFF FAIL leveret-wpp (not signed off): 27 passed; failed: clocks; open: mutants, slack, goals``

=============================  ============================  ============================
                               Third pass (filled database)  Trial rounds (ECO_DETOURS=1)
=============================  ============================  ============================
setup, slow corner             -0.675 ns, 162 endpoints,     -0.626 ns, 59 endpoints,
                               TNS -23.96 ns                 TNS -7.943 ns
worst path                     lane 1 ``cur[330]`` to        lane 2 ``cur[331]`` to
                               ``cur[89]``                   ``cur[23]``
hold                           +0.026 ns                     +0.008 ns (fast corner)
antenna                        fails, 1 net                  passes
clocks                         fails, 2 pins at 155.71 ps    fails, 2 pins at 199.45 ps
logic cells, cell area         157,656, 2,524,980 um2        157,634, 2,529,638 um2
power                          122.5 mW                      123.0 mW
DRC, LVS, routing, IR          pass                          pass
=============================  ============================  ============================

The flow read -0.801 ns on the same database, 0.175 ns worse than sign-off, as in the third pass (-0.884 against
-0.675 ns).

The two clock pins over the limit are lane 0's record-memory capture flops ``rdata[32]`` and ``rdata[33]`` at
447 / 1,372 um. Their clock net is driven by a repeater of the tree (``wire90563``) at 470 / 1,644 um, on the other
side of the record memory, and in the filled database the same net also fed two leaf buffers beside the flops
(155.71 ps at sign-off). The clock slew session sized the repeater to sg13g2_buf_16 and gave the two leaf buffers a
sg13g2_buf_16 of their own, but the place halfway to them lies in the memory's halo, and the nearest free place was
next to the driver (474.7 / 1,644.3 um), so the flops still hang at the end of about 300 um of wire, now with the
repeater 19 um further away after legalization. The session's estimate from placement was 124 ps; sign-off reads
199.45 ps. A buffer on the loads' side of the memory, which the session does not yet choose when the line to them
crosses a halo, is the change that this asks for.

Clock repeaters on the loads' side (ECO_CLOCK_FAR=1)
----------------------------------------------------

With ``ECO_CLOCK_FAR=1`` the clock slew session looks for a repeater's place on the loads' side first, up to the
loads' centre, before it turns towards the driver, and a buffer takes all of a net's loads where even the nearest
lies over 100 um from the driver. The base's build leaves it off, so that its stage runs the
code paths that made its signed-off database; with it off, the session wrote the release pass's edits for the
revision's filled database again, line for line (the base's session was not run again). With it on, the
session made 26 edits as before; the repeater ``wire90563`` now hands its four loads (the two capture flops and two
leaf buffers) to a sg13g2_buf_16 at 428.6 / 1,399.5 um, below the record memory beside them.

The revision's first round with ``ECO_DETOURS=1`` and these edits (ten threads; 202 detours in the first pass, 297
nets and cells kept off, 14 detours in the second) ended at -0.703 ns setup (TNS -37.057 ns) and -0.027 ns hold at
the flow's extraction. Its clock pins were timed at the typical corner as the clock slew session times them, with
the typical libraries alone and the round's extraction; on the trial database above the same script read 200.3 and
200.1 ps for the two flops, against 199.45 ps at sign-off. After the round the two flops read 30.0 ps, no register
or memory clock pin is over 150 ps, and the worst is lane 0's record memory clock pin at 146.8 ps. Round 2 and a
sign-off of this database were not run.

The fourth release pass (runs/release-1.0-pass-4.rst, 849f79b, six threads) ran the revision's stage with both
switches: its first round ended at the same figures (-0.703 ns, TNS -37.057 ns, hold -0.027 ns), its second at
-0.797 ns and was undone. Sign-off of the kept round passes clocks (16 of 16) and reads -0.528 ns of setup; it fails
antenna on one net that the round's last antenna repair left (the record of that pass).
