Release 1.0, fifth pass: both ECO stages under four antenna rounds, both sign-off runs with the cycle reference
===============================================================================================================

The fifth pass ran in a fresh clone of 4a8d5d3 with the locked limits beside it; the build folders of the fourth pass's clone were moved into it, and every stage up to the fill stage kept its stamp (the files that those stages hash are the same). The ECO stage's script had changed (four antenna rounds after each ECO round, 1abcd11), so ``make final`` ran both revisions' ECO stages again, side by side, the base at 8 threads and the revision at 6 threads with ``ECO_DETOURS=1 ECO_CLOCK_FAR=1``. Before any sign-off run the clone moved to 0221132, which changes only the bench (the cycle reference, tb/README.rst), its generator and reference files, and the pending list; no stage hashes those files.

The steps after the layouts ran by hand, in this order:

1. The base's sign-off at -j 6, beside the revision's ECO stage, as ``make signoff`` at 0221132 orders it. It was stopped by the kernel's out-of-memory killer 23 minutes in (memory in use sampled at 47,683 MB of 47 GB just before; two minutes earlier the sign-off's main process held 17.7 GB, three KLayout DRC jobs 13.5 GB and the ECO stage 7.2 GB). One of its KLayout jobs was left running and was ended by its process id.
2. The base's own checks, beside the revision's ECO stage, and a CI run on a clean clone of 0221132 (four threads, ``CI_JOBS=3``).
3. The base's sign-off again at -j 3 (``make signoff-tool``, ``SIGNOFF_ARGS=--record``), beside the last 11 minutes of the revision's ECO stage (peak 36,088 MB in use) and then beside the revision's own checks and ``compare-pins``.
4. The base's hand-off views, then the revision's sign-off at -j 4 with nothing beside it (it held up to about 42 GB: its main process 22 GB and four KLayout DRC jobs 20 GB), stopped before its end (below); the revision's hand-off views were not collected again.

``make signoff`` now runs this order (8272e0e): the base's own checks beside the revision's layout, the revision's sign-off alone once both layouts are done, then the base's at ``BASE_SIGNOFF_JOBS`` (4) beside the revision's own checks, the pin comparison and its hand-off.

ECO stage
---------

- Base: about 5,690 s at 8 threads (14:16 to 15:50); rounds -0.413, -0.151 and -0.131 ns, hold +0.050 ns, the rounds' first antenna checks found 17, 3 and 3 nets and their second checks none, so the added antenna rounds did not run. The database is byte for byte the one of the second, third and fourth passes (MD5 ``51ecada5...``).
- Revision: about 11,300 s at 6 threads (14:16 to 17:25), beside the base's ECO stage, then the base's first sign-off attempt, its own checks and the CI run, and the first 11 minutes of its second attempt; the fourth pass's took 6,958 s. The clock slew session made 26 edits as in the fourth pass.

  - Round 1: the same repairs as in the fourth pass (first pass 1,115 nets rerouted, 202 on detours; second pass 707 nets, 14 on detours), -0.703 ns, TNS -37.057 ns, hold -0.027 ns. Its antenna rounds found 14 nets, then ``net80873``, then ``net76035`` (the net that the fourth pass took to sign-off), then ``net76016``, each broken by the reroute of the repair before it; the fourth repair's reroute left none, and the check after the fillers found none.
  - Round 2 (one delay cell on the clock of lane 1's ``cur[69]``; 185 detours in its first pass, 3 of 155 rerouted nets in its second) ended at -0.679 ns, TNS -33.864 ns, hold -0.015 ns, and was kept. In the fourth pass the same round, from a database without the last two antenna repairs, ended at -0.797 ns and was undone. Its antenna rounds found 2 nets, then one, then none.
  - Round 3 ended at -0.803 ns and was undone, so the stage kept round 2 (MD5 ``aaaf58ac...``); its antenna report, the one that the stage keeps, lists no net.

Sign-off of the base
--------------------

SIGNOFF OPEN leveret-base, 28 passed, open: goals (runs/release-base-signoff-pass-5.txt; 6,585 s at -j 3):

- mutants passes (2 of 2 items): 26 of 30 caught in the default draw, among them the line-store write-back mutant (caught by the workload run), 6 others proved equivalent and 1 set aside by rule; 19 of 20 caught in the control draw. The four survivors are those proven equivalent in the testbench note (Equivalent mutants).
- goals stays open on its pending row: throughput 2016 (lane 1), 2048 with PCM reads charged in full.
- bench (15 of 15; the workload run compares 69 summaries with the cycle reference), gatesim (22 of 22, on the final netlist with the same cycle reference), coverage, slack (39 of 39: setup +0.002 ns, hold +0.068 ns), clocks (16 of 16), electrical, antenna, routing, DRC, LVS, IR drop and the other checks pass, with the figures of the third pass: the database and every file that those checks read besides the bench, its reference files and the pending list is the same. ``--record`` wrote the same 15 figures to ``runs/signoff.csv``; power 118.0 mW, cell area 2,332,800 um2.

Sign-off of the revision
------------------------

The revision's sign-off (``make signoff-tool`` with the revision's settings, ``SIGNOFF_ARGS=--record``, -j 4) started at 19:06, after the base's, and did not end: it needs about 115 minutes, and it was stopped by its process group at 19:56, for the session's end, so it gives no verdict and wrote no figures to ``runs/signoff.csv``. The checks that had ended by then (runs/release-wpp-signoff-pass-5.txt):

- antenna passes (1 of 1): no net over the ratio, where the fourth pass failed on ``net76035``.
- slack stays open on its pending row, at a new best: setup -0.505 ns at the slow corner in mode func (59 of 27,284 endpoints, 6.694 ns in all), on the same path as in the fourth pass, lane 2's sequencer ``cur[331]`` to ``cur[23]``; the other 38 items pass. The flow read -0.679 ns after the kept round, 0.174 ns worse than sign-off.
- Lock, design, size, structure, bench (16 of 16, the workload run comparing 90 summaries with the cycle reference and skip_rows 6), crossings, frozen (3 of 3, outline and pins against the base), equiv, placement, grid, coverage, parasitics, electrical (19 of 19), corners and LVS (13 of 13) pass.
- Not reached: clocks, constrained, exceptions, SDC, power, macros, DRC, gatesim, IR drop, routing, RTL, mutants, goals and the record.

For 25 minutes of the run a stand-alone mutant run on the revision's RTL (``--only mutants``, -j 2, in a scratch worktree at c37f5a3) ran beside it, with a guard that stopped it when the available memory fell under 5 GB; the guard stopped it at 19:37 (4,812 MB available, the sign-off's main process at 22 GB and four KLayout DRC jobs at 20 GB), before it had a count. The revision's mutant count with the cycle reference is therefore not measured.

The revision's sign-off, run again
----------------------------------

The revision's sign-off ran again on the same database, alone, in a fresh clone of 5d3984f (the commit after this pass's records) with the fifth pass's build folders moved in: ``make final`` with the revision's settings did nothing (every stamp held; ``10_eco.odb`` MD5 ``aaaf58ac...``), ``make wpp-rtl`` applied the patch, and ``make signoff-tool`` with ``SIGNOFF_ARGS=--record`` ran at -j 4 from 20:16 to 21:47. Beside it ran, in scratch folders, a clock report at placement estimates and three short timing sessions (two threads each) in its first 20 minutes, and from 21:34 the ECO trial with the sign-off Liberty files at 6 threads, started once 22 GB had stayed available for two minutes; none was stopped by its memory guard. SIGNOFF OPEN leveret-wpp, 28 passed, open: slack and goals (runs/release-wpp-signoff-pass-5-alone.txt):

- slack stays open on its pending row: setup -0.505 ns (59 of 27,284 endpoints, 6.694 ns in all, lane 2's ``cur[331]`` to ``cur[23]``), hold +0.0083 ns at the fast corner (+0.1357 ns at slow, +0.0597 ns at typical).
- mutants passes (2 of 2 items): 26 of 30 caught in the default draw and 19 of 20 in the control draw, with 6 and 1 proved equivalent and 1 set aside by rule. The four survivors of the default draw are the four of the testbench note (Equivalent mutants): ``qp_limit_low`` never reset, ``below_by_sub``'s scan select for entry 27, ``above_now[7]`` bit 1 and the ``EMpmIdx`` constant of ``fast_read``, each in lane 1's sequencer; the control draw's survivor is ``base`` never reset in the same sequencer. The revision's mutant row is therefore not needed on the pending list.
- goals stays open on its pending row: throughput 2014 (lane 1), 2040 with PCM reads charged in full; the all-skip row-start run 2401.
- Antenna, clocks (16 of 16), electrical (19 of 19), routing (6 of 6), DRC (3 of 3), LVS (13 of 13), IR drop, gatesim (24 of 24), frozen (outline and pins against the base), bench (16 of 16), coverage, RTL, equiv and the other checks pass; power 122.9 mW, cell area 2,529,680 um2. ``--record`` wrote 16 figures to ``runs/signoff.csv``.

The revision's hand-off views were then collected from this clone (``make handoff-variant`` with its settings, PASS).

The flow's timing of the same database with the standard-cell Liberty files that sign-off reads, in place of the kit's, gives sign-off's setup, TNS and hold figures exactly (runs/correlation.rst, The library revision, measured on the final drop).

Bench, mutants and CI
---------------------

The bench's throughput runs now compare every summary's counts and stamps with a cycle reference written from the RTL (tb/README.rst, Cycle reference). The mutant that the default draw left uncaught besides the four proven equivalent, the line store's request after a write-back with the value for the second word inverted, repeats a write and holds the line-store port a cycle more; the workload run now fails on it (``test=workload,seed=1`` in the mutant list). A run of ``signoff run ... --only mutants`` on the base at ac54cbe (the same bench, the pending row still listed) caught 26 of 30 and asked for the row to go; CI at 0221132 passed the mutant check (2 of 2 items) and every other check in 1,339 s (CI PASS). On the revision's RTL, a design and bench run at ac54cbe in a scratch worktree (``signoff run ... -D variant=wpp --only design,bench``) passed 16 of 16 bench items, the workload run comparing 90 summaries and skip_rows 6; the hand-made mutant moved 40 and 2 of them.

Own checks and hand-off
-----------------------

On both final databases floorplan and scan chains (base 51.3%, band 52.3%, arm 49.3%; revision 55.6%, band 56.4%, arm 54.0%, growth from placement 1.080), scan shift, four-state reset, TopMetal2 and wire connectivity pass, and the clock report fails:

- base, the same database as before: insertion 4.11 ns at slow, spreads 786 / 939 / 839 / 1,038 ps in lanes 0 / 1 / 2 and the top level, 7 tree pins over 150 ps at typical;
- revision: insertion 4.08 ns at slow, spreads 887 / 694 / 580 / 919 ps, port registers within 312 ps of the mean, and 4 tree pins over 150 ps at typical (the inputs of three of the ECO stage's clock buffers, up to 207 ps, and one leaf buffer at 155 ps); 19 fails over both modes and three corners.

``compare-pins`` finds the pin sets equal (169 pins, 167 of them signal pins, on four edges). The base's hand-off views were collected from the clone after its sign-off (``make handoff-variant``; abstract check passed: 167 signal pins, 89 of them inputs, VDD and VSS on TopMetal1, 2,776.32 x 2,782.08 um, notch, TopVia2 and TopMetal2 clear; pins west 22, south 67, notch west 39, notch south 39). The revision's were not collected then, since its sign-off did not end; they were collected after its sign-off was run again (The revision's sign-off, run again).

Picture: runs/release-wpp.png is now the revision's final database of this pass (``flow/picture.py`` on its DEF, 560 px); the base's picture (runs/release-base.png) shows the same database as before.
