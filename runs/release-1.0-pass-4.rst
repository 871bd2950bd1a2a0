Release 1.0, fourth pass: both layouts from 849f79b, the revision's sign-off
===========================================================================

The fourth pass ran in a fresh clone of 849f79b with the locked limits beside it. The stages up to the fill stage came from the third pass's build folders (runs/release-1.0-pass-3.rst), copied into the clone: every file that they hash is the same at 849f79b, so their stamps held. The ECO stage's script had changed (the switches ``ECO_DETOURS`` and ``ECO_CLOCK_FAR``, runs/eco-detours.rst), so ``make final`` ran the ECO stage of both revisions again, side by side, the base at 8 threads without the switches and the revision at 6 threads with both (``WPP_MAKE``). The pass then ran ``make signoff``'s later steps by hand, in this order: the revision's sign-off (``make signoff-tool`` with the revision's settings, ``SIGNOFF_ARGS=--record``, -j 4, nothing beside it), both revisions' own checks, ``compare-pins`` and the revision's hand-off views.

The base's sign-off was not run again. Its ECO stage gave the database of the second and third passes byte for byte (MD5 ``51ecada5...``), the database that the third pass signed off at 2d0a707 (SIGNOFF OPEN, 27 passed; runs/release-base-signoff.txt), and the files that its sign-off reads besides the database (RTL, bench, constraints, sign-off configuration) are the same at 849f79b, except the pending list's row for the revision's setup and the figures in ``runs/signoff.csv``. The hour that its run would have taken went to a trial of the antenna fault below.

ECO stage
---------

- Base: 5,771 s; rounds -0.413, -0.151 and -0.131 ns, hold +0.050 ns, as in the second and third passes; the same database.
- Revision: 6,958 s. The clock slew session made 26 edits (worst clock slew 124 ps at the typical corner, estimated), among them the record-memory capture flops' repeater, now on their side of the memory at (428.6, 1399.5). Round 1's first pass rerouted 1,115 nets, 202 of them on detours; its second pass set 116 cells back to their masters and removed 18 repair buffers on 181 nets, then added 172 cells and resized 138, and rerouted 707 nets, 14 of them on detours. Its antenna rounds found 14 nets, then one, and the second repair's reroute left another (below). It ended at -0.703 ns (TNS -37.057 ns), hold -0.027 ns at the flow's extraction, the figures of the trial round at ten threads (runs/eco-detours.rst). Round 2 (one delay cell on a register clock; 185 detours in its first pass, 3 of 155 rerouted nets in its second) ended at -0.797 ns and was undone, so the stage kept round 1.

Sign-off of the revision
------------------------

SIGNOFF FAIL leveret-wpp, 26 passed (runs/release-wpp-signoff-pass-4.txt, 6,870 s):

- clocks passes (16 of 16): the two register clock pins of lane 0's record memory that failed the third pass (155.71 ps) and the trial (199.45 ps) are within 150 ps at the typical corner.
- slack stays open on its pending row: setup -0.528 ns at the slow corner in mode func (63 of 27,284 endpoints, 7.932 ns in all), from lane 2's sequencer ``cur[331]`` to ``cur[23]``, against -0.675 ns in the third pass and -0.626 ns in the trial. On that path a sg13g2_nor2_1 drives 109 fF with 1.40 ns of slew behind three sg13g2_buf_1 driving 57 to 109 fF, and the capture clock arrives 0.34 ns before the launch clock. Hold +0.00023 ns, the other 38 slack items pass.
- antenna fails on one net: ``net76035`` on Metal3 at ``place76034/A``, ratio 485.32 against 200 (cause below).
- goals (2014) and mutants (25 of 30) stay open on their pending rows.
- lock, design, size, bench (16 of 16), structure, placement, grid, equiv, crossings, frozen (3 of 3), coverage, electrical (19 of 19), parasitics, corners, exceptions, constrained, sdc, power, macros, DRC (3 of 3), gatesim, IR drop, routing (6 of 6), RTL and LVS (13 of 13) pass.
- Power 122.9 mW, cell area 2,528,900 um2, wire length 10.687 m.

Cause of the antenna net
------------------------

The ECO stage repairs antennas in at most ``ANTENNA_ROUNDS`` rounds (2 at 849f79b) after each ECO round's reroute, each round a check, a repair and a detailed route. In round 1 the first check found 14 nets and the second one net (``net80873``); the second repair inserted 2 diodes, and its reroute broke the rule on ``net76035``, which the check after the fillers found. The round's outcome counts setup and hold only, so the round was kept with it, and the stage's final antenna report (``10_eco_antennas.rpt``) was that of round 2, which was undone: it read 0.

The fix (1abcd11, after 849f79b): the bound goes to 4 rounds, each round writes its own final report (``10_eco_antennas_N.rpt``) and says how many nets are left, and the driver copies the report of the round that it keeps. A round that is clean at its check stops there, so a higher bound changes nothing where two rounds sufficed: in each of the base's three rounds in this pass the second check found none. No ECO stage has run with the new bound yet.

A trial ran the two rounds that the new bound adds on the kept database of the revision (the ECO stage's ``10_eco.odb`` of this pass, fillers removed, 6 threads, in a scratch folder; the script repeats the stage's antenna loop from its third round, then places the fillers and checks). The third round's check found ``net76035``, the repair inserted 2 diodes, the detailed route ended with 0 violations, the fourth round's check found none, and the check after the fillers found none. The trial's database was not signed off, and a pass with the new bound has not been run: the ECO stage's script changed, so ``make`` runs both revisions' ECO stages again.

Own checks and hand-off
-----------------------

On both final databases floorplan and scan chains (base 51.3%, band 52.3%, arm 49.3%; revision 55.6%, band 56.4%, arm 54.0%, growth from placement 1.080), scan shift, four-state reset, TopMetal2 and wire connectivity pass, and the clock report fails:

- base, as in the second and third passes (the same database): insertion 4.11 ns at slow, spreads 786 / 939 / 839 / 1,038 ps in lanes 0 / 1 / 2 and the top level, 7 tree pins over 150 ps at typical;
- revision: insertion 4.08 ns at slow, spreads 883 / 683 / 580 / 921 ps, port registers within 314 ps of the mean, register and memory clock pins within 147 ps at typical, and 4 tree pins over 150 ps at typical (the inputs of three of the ECO stage's clock buffers, up to 202 ps, and one leaf buffer at 155 ps); 18 fails over both modes and three corners.

``compare-pins`` finds the pin sets equal (169 pins, 167 of them signal pins, on four edges). The revision's hand-off views were collected from the clone (``make handoff-variant`` with the revision's settings; abstract check passed: 167 signal pins, 89 of them inputs, VDD and VSS on TopMetal1, 2,776.32 x 2,782.08 um, notch, TopVia2 and TopMetal2 clear; pins west 22, south 67, notch west 39, notch south 39).

The own checks ran after the revision's sign-off from a shell script that stopped after them (its brace group's ``exit`` ended the script, where ``make signoff``'s recipe goes on); ``compare-pins`` and the hand-off were then run by hand in the same clone with the same commands.

Times: the base's ECO stage 5,771 s and the revision's 6,958 s, side by side; the revision's sign-off 6,870 s (-j 4); the own checks of both about 55 minutes.
