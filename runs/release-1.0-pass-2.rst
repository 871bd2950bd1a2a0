Release 1.0, second pass: the ECO stage with clock slew repair
==============================================================

The second pass took both revisions through the ECO stage of 298372d, which adds a clock slew session at the typical corner ahead of the first round and routes the rounds' nets at the layers' whole capacity (Leveret-CABAC clock tree, Clock slew in the ECO stage). It ran in a fresh clone of 298372d. The stages up to the fill stage came from the first pass's build folders (runs/release-1.0.rst), copied into the clone: every file that those stages hash is the same at 298372d, which we checked against their stamps, so their stamps held and ``make`` started at the ECO stage.

``make signoff THREADS=8 WPP_THREADS=6 SIGNOFF_ARGS=--record`` built both layouts side by side. Its recipe was then stopped, and its remaining targets were run from a script in the same clone, in the same order: ``signoff-tool`` for the base with its ``own-checks`` beside it, then the same for the revision, ``compare-pins`` and ``handoff-variant``. This let the base's sign-off start while the revision's ECO stage was still running. The first sign-off run of the base was stopped by the kernel's out-of-memory killer (its main process held 17 GB), because a trial ECO round of the revision was running beside it, and it was started again alone. An ECO trial needs about 13 GB and the sign-off run up to 29 GB, so the two must never overlap on this 47 GB machine.

A first attempt at bc6a1e8 stopped in the base's first round, after its reroute, on a per-round listing of detoured nets: ``dbWire::getLength`` reaches Tcl as an unconverted pointer. 298372d removed the listing.

ECO stage
---------

==============  ====================================================  ====================================================
                Base                                                  Wavefront revision
==============  ====================================================  ====================================================
input           setup -0.891 ns (TNS -89.9 ns), hold -0.046 ns        setup -0.884 ns (TNS -85.9 ns), hold -0.011 ns
clock session   20 edits (8 gate buffers, 3 repeaters sized up, 9     26 edits, 124 ps estimated for the worst pin
                buffers), 123 ps estimated for the worst pin
round 1         166 cells added, 183 resized, 870 nets rerouted;      191 cells added, 254 resized, 1,117 nets
                delay cells on lane 1's ``forward_q`` and             rerouted; a cell legalized 176.5 um away;
                ``cur[137]``; setup -0.413 ns (TNS -5.3 ns), hold     setup -1.089 ns (TNS -53.4 ns), hold -0.023 ns,
                +0.013 ns                                             worse than its input, so undone
round 2         31 added, 34 resized, 178 nets; a delay cell on       -
                lane 2's ``cand_ctx[1]``; setup -0.151 ns, hold
                +0.050 ns
round 3         5 added, 10 resized, 58 nets; setup -0.131 ns         -
                (TNS -0.2 ns), hold +0.050 ns
time            5,636 s                                               3,821 s
==============  ====================================================  ====================================================

The base's rounds did better than in the first pass (-0.510, -0.147 and -0.121 ns there) in the first two rounds and ended 10 ps worse. In the revision the undone round leaves the filled database as the stage's output, so its final database has no clock slew repair and misses setup by 0.884 ns at the flow's extraction.

The revision's first round came back worse for the second time, while its TNS fell from -85.9 to -53.4 ns. Its legalizer moved one repair cell 176.5 um, as in the first pass; in both, every cell that the repairs had not touched was locked. A trial of the first round with the cells within 20 um of each repair left free to move (the stage of c83bf90, run alone on the revision's filled database, with the round's process started directly so that its database was kept) moved 1,546 cells and rerouted 3,508 nets. Its furthest moves were cells that no repair had touched, next to the notch corner:

==========  ===============  ==============================  ======================
Moved       Cell             Master                          Place in the filled DB
==========  ===============  ==============================  ======================
112.9 um    ``input89747``   sg13g2_buf_2 (port buffer)      (1483.68, 1349.46)
107.2 um    ``_205706_``     sg13g2_o21ai_1                  (1488.00, 1353.24)
101.5 um    ``input89751``   sg13g2_buf_2 (port buffer)      (1497.12, 1357.02)
==========  ===============  ==============================  ======================

They stand in the 48 um channel under the notch's south edge, below the notch's placement blockage (from y = 1379.70 um), where the intake's port buffers fill the rows. A repair cell there finds no room within reach, and the legalizer carries either it (176.5 um with its neighbours locked) or its neighbours (about 100 um when they are free) along the channel. Freeing the neighbours therefore does not cure the long moves; a repair that cannot be legalized close to where it was placed must instead be taken back, or the channel given room. This trial's reroute and extraction had not ended when the pass was closed, so its timing is not known. The cause of the worse round was not found in this pass: the undone round's database was overwritten by the stage. The stage now writes each round's three worst setup paths with their loads (``reports/10_eco_paths_N.txt``) and the repair cells that the legalizer moved furthest, and it locks the untouched cells again as in 298372d, since freeing them did not help (below).

The undone round also left the stage's outputs with the filled database's file times, older than the stage's stamp, so the next ``make`` would have run the stage again. The stage now sets their time when it restores them.

Sign-off of the base
--------------------

``signoff run`` with six jobs took 70 minutes (drc 4,205 s). Its verdict is SIGNOFF OPEN: 26 checks pass, and only goals (throughput 2016) and mutants (25 of 30) are open, both on their pending rows. The verdict lines are in ``release-base-signoff.txt`` and the figures in ``signoff.csv``. The lock check was not applicable in this clone, which has no locked limits beside it to compare, and its line is left out of the excerpt; CI runs that check.

=============  ==========================================  ==========================================
Check          First pass                                  Second pass
=============  ==========================================  ==========================================
slack          setup +0.013 ns, hold +0.068 ns             setup +0.002 ns, hold +0.068 ns
clocks         178.51 ps slew at typical on 1 pin          pass, 16 of 16 items
electrical     pass                                        pass
routing, drc   pass, 0 markers                             pass, 0 markers
lvs, antenna   pass                                        pass
power, ir      117.6 mW, pass                              118.0 mW, pass
goals          2016 (die area passes)                      2016 (die area passes)
mutants        25 of 30                                    25 of 30
=============  ==========================================  ==========================================

The flow read -0.131 ns after its ECO stage and sign-off +0.002 ns, 0.133 ns apart as in the first pass. The margin is 2 ps.

Own checks
----------

Both revisions' own checks ran on their final databases beside the sign-off run. Floorplan and scan chains (base 51.3%, band 52.3%, arm 49.3%; revision 55.5%, band 56.3%, arm 53.9%), scan shift, four-state reset, TopMetal2 and wire connectivity pass on both. ``compare-pins`` finds the two pin sets equal (169 pins, 167 of them signal pins, on four edges).

The clock report fails on both. In the base it now finds 7 pins over 150 ps at the typical corner, against 16 in the first pass, the worst 183 ps at ``wire86315/A``: the clock session put the buffer for that net beside its driver, because the line to the loads' centre crosses the context table's halo, and the routed wire around the memory slews more than the session's estimate. Sign-off judges register clock pins only, and they pass. The buffers also added their delay to the loads that they took, so the lanes' spreads grew (786, 939 and 839 ps in lanes 0 to 2, from 726, 846 and 460 ps), and the insertion stayed at 4.11 ns at the slow corner. The revision, without its ECO round, keeps the tree of its clock tree stage, with 198 ps at the typical corner at worst.

Not run in this pass: the revision's sign-off (its database misses setup by 0.884 ns at the flow's extraction and has no clock slew repair, so the run would only repeat those misses) and its hand-off views.
