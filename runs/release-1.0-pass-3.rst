Release 1.0, third pass: one make signoff of both revisions from 2d0a707
=========================================================================

The third pass ran ``make signoff SIGNOFF_ARGS=--record`` once, in a fresh clone of 2d0a707 with the locked limits beside it, so that sign-off's lock check applied. The stages up to the fill stage came from the second pass's build folders (runs/release-1.0-pass-2.rst), copied into the clone: every file that they hash is the same at 2d0a707, so their stamps held and ``make`` started at the ECO stage, at 8 threads for the base and 6 for the revision. From 2d0a707 on, ``make signoff`` starts the base's sign-off as soon as the base's layout is done, while the revision's layout goes on, and runs both revisions' own checks beside the revision's sign-off; no two sign-off runs overlap.

ECO stage
---------

2d0a707's ECO stage places as the second pass's did; it adds a listing of each round's rerouted nets against the half perimeter of their pins (``reports/10_eco_detours_N.txt``) and the worst paths of each round (``reports/10_eco_paths_N.txt``).

- Base: rounds -0.413, -0.151 and -0.131 ns, hold +0.050 ns, as in the second pass. Its final database is byte for byte the one signed off in the second pass (the same MD5 sum).
- Revision: its first round ended at -1.089 ns (hold -0.023 ns), worse than its input, and was undone for the third time. Its final database is the filled one: setup -0.884 ns, hold -0.011 ns at the flow's extraction, and no clock slew repair.

Cause of the revision's worse round
-----------------------------------

The round's worst path, from lane 2's sequencer register ``cur[331]`` to ``cur[316]``, had -0.476 ns in the filled database and -1.089 ns after the round. The round resized ``_188078_`` (sg13g2_nor2_1 to nor2_2), so its input net ``_089105_`` lost its wires and was routed again. Incremental global routing gave that net, whose pins span 62.4 um of half perimeter, 1,087 um of guides; the load on its driver ``_160798_`` (sg13g2_inv_1) rose from 23 to 149 fF and its delay from 0.29 to 0.78 ns, and ``_188078_``'s own output net rose from 44 to 113 fF.

The round sent many nets on such detours. Of the 1,117 nets that it routed again, 209 got guides over twice their half perimeter plus 100 um, 34 over three times plus 200 um, and 12 over four times plus 300 um (in the base's first round: 134, 3 and none of 870). Comparing the SPEF of the round with the filled database's, 56 nets that both have grew by more than 20 fF, the most by 132 fF. A global route of the same round with ``-infinite_cap`` gave the same guides, net for net.

Three ECO stages met this round, each with its own change, and each came back worse:

==========  ================================================================  =========================
Flow        Change                                                            First round
==========  ================================================================  =========================
e18be4c     rounds on the extraction, layers with the route's adjustments     -2.390 ns (stage stopped)
298372d     clock slew session; layers at their whole capacity in the ECO      -1.089 ns, undone
4a27a85     repairs that the legalizer carried over 50 um taken back; clock     -1.110 ns, undone
            slew buffers placed clear of the floorplan's blockages
==========  ================================================================  =========================

At 4a27a85 the legalizer's longest moves were taken back: in the revision a resized capture flop of lane 0's record memory (``rdata[52]``, carried 176.5 um), hold buffers (143 and 129 um) and 13 repairs in all (the second pass's record had put the 176.5 um move among the port buffers of the channel under the notch; the listing names the flop). A trial of the same round with only that change ended at -1.100 ns. The change did not touch the detour, and in the base it removed 15 and 16 wire repeaters of electrical repair in the first two rounds, whose second round then ended at -0.202 ns against -0.151 ns. Clock slew buffers placed clear of the memories' 40 um pin-edge strips were still carried up to 101 um, because the rows there are full. 2d0a707 withdrew both, so that the base's stage gives its signed-off database again, which it did.

A fourth change, kept off by default at 55b078f (``ECO_DETOURS=1``), runs a round again from its input without the repairs that caused the detours: the cells on detoured nets that the repairs resized go back to their masters, and the repair buffers on those nets are removed. Marking those nets and cells do-not-touch for the resizer instead stopped it (RSZ-3006 in electrical repair, ODB-0372 in setup repair). Its trial on the revision's first round set 117 cells back and removed 18 buffers on 184 nets; it then routed 707 nets again, with 18 over twice their half perimeter plus 100 um, and ``_089105_`` kept its wires. The trial was stopped during its detailed route, by a watch on the machine's free memory, so that the base's sign-off running beside it kept its memory. Its timing is therefore not known, and the pass stays off until it is measured.

Times: the base's ECO stage 5,359 s and the revision's 3,646 s, side by side; the base's sign-off (-j 6) 65 minutes, beside the revision's layout targets after its ECO stage. The later stages (GDS, views) were not made again: their inputs hash the same as in the second pass.

Sign-off of the base
--------------------

SIGNOFF OPEN leveret-base: 27 checks pass, and only goals (throughput 2016) and mutants (25 of 30) are open, both on their pending rows (``release-base-signoff.txt``). The lock check now applies and passes (2 of 2). Every figure equals the second pass's: setup +0.002 ns, hold +0.068 ns, power 118.0 mW, 142,785 logic cells, cell area 2,332,801 um2, and ``runs/signoff.csv`` came out unchanged.

Sign-off of the revision
------------------------

The revision's first sign-off run (-j 6) was stopped by the kernel's out-of-memory killer about 18 minutes in, when its main process held 28 GB while both revisions' own checks ran beside it (the base's run was killed in the second pass with 17 GB in its main process, beside an ECO trial). By then it had passed lock, design, size, bench (16 of 16), structure, placement, grid, equiv, crossings, frozen (outline and pins against the base's database, 3 of 3), coverage, gatesim, parasitics, electrical (19 of 19), power and corners, and failed two checks:

- slack: setup -0.675 ns at the slow corner in mode func (162 of 27,284 endpoints, 23.96 ns in all), from lane 1's sequencer ``cur[330]`` to ``cur[89]``, the path that the flow reads at -0.884 ns; hold and the other 37 items pass.
- antenna: one net, ``_008859_`` on Metal3 at ``_284367_/A``, with a ratio of 370.74 against 200. The fill stage's antenna repair left it (runs/release-1.0.rst), and the ECO round that would have repaired it again was undone.

``make signoff`` then ran the own checks, ``compare-pins`` and the hand-off, whose revision half stopped for want of a sign-off run. The revision's sign-off was started again alone, from the same clone, with ``make signoff-tool`` at -j 4 and ``--record``. 2d0a707's ``make signoff`` ran the own checks beside the revision's sign-off; the Makefile now runs them after it, and the revision's run at -j 4 (``WPP_SIGNOFF_JOBS``).

Own checks and hand-off
-----------------------

On both final databases (both the same as in the second pass) floorplan and scan chains (base 51.3%, band 52.3%, arm 49.3%; revision 55.5%, band 56.3%, arm 53.9%), scan shift, four-state reset, TopMetal2 and wire connectivity pass, and the clock report fails with the second pass's figures (runs/release-1.0-pass-2.rst). ``compare-pins`` finds the pin sets equal (169 pins, 167 of them signal pins, on four edges). The base's hand-off views were collected and its abstract check passed (167 signal pins, VDD and VSS on TopMetal1, notch, TopVia2 and TopMetal2 clear).

The first run's verdict lines are in ``release-wpp-signoff.txt``. The run started again alone failed slack on the same setup item, and clocks: two register clock pins of lane 0's record-memory capture flops (``rdata[32]``) slew 155.71 ps at the typical corner against 150 ps in both modes, since the undone round took the clock slew session's edits with it. It passed the first run's other checks, LVS (13 of 13), macros, gatesim, IR drop, DRC (3 of 3, the kit's deck) and routing (6 of 6). It failed antenna on the same net. Its verdict (96 minutes): SIGNOFF FAIL leveret-wpp, 25 passed; failed antenna, slack and clocks; open goals (2014, lane 1) and mutants (25 of 30) on their pending rows. Hold +0.026 ns, power 122.5 mW, 157,656 logic cells, cell area 2,524,980 um2; its lines are in ``release-wpp-signoff-rerun.txt`` and its figures in ``signoff.csv``. The setup row joined the pending list after this run. The revision's hand-off views were collected afterwards from the same clone with ``make handoff-variant`` and the revision's settings, once its sign-off run was on disk: the views stage did not run again, since its input database hashes the same as at its last run (the filled database, which the ECO stage kept), and the SDC per mode, the abstract and the pin order were written again. The abstract check passed (167 signal pins, 89 of them inputs, VDD and VSS on TopMetal1, 2,776.32 x 2,782.08 um, notch, TopVia2 and TopMetal2 clear, 11 layers obstructed); pins west 22, south 67, notch west 39, notch south 39, as the base's.
