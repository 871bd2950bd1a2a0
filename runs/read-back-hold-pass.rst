Read-back hold, and the layout pass of its RTL
=============================================

The fault
---------

The interface note (Ordering) has a read-back reply leave after the packet being sent, ahead of waiting lane reports. The mend of cc841aa gave replies their own queue in the packetizer and let the output stage start a waiting reply at the next packet boundary, but a reply was waiting only once the intake's packet engine had parsed its read-back (``reply_pending``). When a lane packet lay between two read-backs taken during an output stall, the engine parsed that packet, and only then the second read-back, after the first reply's last word; at the boundary after the first reply the second was not yet pending, and the lane reports waiting in the slots left first.

Regress section 11 (testbench note, Regress run) is that input: the stall of section 4 (``m_axis_tready`` low from cycle 500 to 1299), three read-backs from cycle 600 on, an 8-byte payload packet of lane 0 between the first and the second and one of lane 1 between the second and the third. Bench and cases of 5097dcb, ``+test=regress +seed=14 +section=11``:

==========================  ==========================================================================================
RTL                         Result
==========================  ==========================================================================================
6e9ffde (before the mend)   BENCH FAIL, both revisions: lane reports of lanes 0 and 1 offered at cycles 1317 and 1320,
                            ahead of the reply to the read-back taken at cycle 604
5097dcb                     BENCH PASS, both revisions
==========================  ==========================================================================================

The mend (5097dcb)
------------------

``stream_intake`` counts read-back headers from their capture off ``s_axis`` until its engine parses them, and raises ``reply_owed`` while one is counted. A captured beat is a header when the beat captured before it had ``tlast``; the engine discards up to the first ``tlast`` after reset, so the two agree from then on. ``report_packetizer`` holds its output at a packet boundary while ``reply_owed`` is high and no reply is due.

The hold waits only on the intake. It is off while the reset notice is being queued (32 beats, more than the packetizer's eight slots), and the intake drops ``reply_owed`` while its engine waits for FIFO room for a lane packet that the demultiplexer started without room: that lane frees its room only as its reports leave, so an output held for a read-back behind such a packet would never move again. The interface note states this exception.

Regress section 12 is that case, without a stall: lane 0 decodes a 1024x512 all-skip picture while three 512-byte packets of its next picture wait in its FIFO, the bench sends that picture's 16-byte last packet after the first read-back without waiting for room, and a second read-back follows it. Bench and cases of bb78155, ``+test=regress +seed=14 +section=12``:

=====================================================  ==============================================================
RTL                                                    Result of ``+section=12`` (base)
=====================================================  ==============================================================
6e9ffde (no hold)                                      BENCH PASS
5097dcb                                                BENCH PASS
5097dcb with ``reply_owed`` high during the room wait  BENCH FAIL: watchdog, no transfer on s_axis or m_axis for
                                                       100000 cycles (at 883,027 ns)
=====================================================  ==============================================================

All these runs are Verilator builds as in ``tests/cycles/write_reference.sh``. With the bench and cases of 5097dcb, the full bench (the 12 runs of each revision's design file and the revision's two extra runs) passed on the RTL of 5097dcb, 26 of 26 runs; with those of bb78155 the regress run passed whole in both revisions. The cycle references were written again after each commit's case change: sections 0 to 10 of the regress run and every throughput run kept their cycles; sections 11 and 12 add six and four summaries in each revision.

Synthesis of 5097dcb
--------------------

=========  ====================================  ====================================
Netlist    Base                                  Revision
=========  ====================================  ====================================
7b98d41    167,910 logic cells, 14,289 flops     172,288 logic cells, 14,790 flops
5097dcb    167,362 logic cells, 14,295 flops     173,593 logic cells, 14,798 flops
=========  ====================================  ====================================

The pass of 5097dcb
-------------------

Both revisions of 5097dcb, with the flow of ce6e942 (the head's flow, unchanged since), were started from a clean clone of 5097dcb with ``make signoff THREADS=8 WPP_THREADS=6`` at 16:21, beside a CI run on a clean clone at ``THREADS=2 CI_JOBS=2``.

=====================================  ===========================================  ===========================================
Stage (pass of 5097dcb)                Base                                         Revision
=====================================  ===========================================  ===========================================
synthesis (783 s / 827 s)              167,362 logic cells, 14,295 flops            173,593 logic cells, 14,798 flops
placement (1,411 s / 1,491 s)          54.4% of the L (band 53.4%, arm 56.4%);      55.9% (band 54.8%, arm 58.0%);
                                       setup -2.614 ns before repair                -2.944 ns before repair
repair (473 s / 493 s)                 +0.025 ns, 54.6%                             +0.029 ns, 56.1%
clock tree (913 s / 946 s)             setup +0.043 ns, hold +0.035 ns, 2,018 hold  setup -0.097 ns (TNS -0.220 ns), hold
                                       buffers, 58.7%                               +0.046 ns, 1,899 hold buffers, 60.2%
global route after the tree            no overflow (37.58% of capacity used;        no overflow (38.90%; Metal2 64.03%,
                                       Metal2 63.87%, Metal3 56.63%); setup         Metal3 57.26%); setup -1.427 ns
                                       -1.022 ns                                    
route stage's repairs                  setup -0.205 ns (TNS -3.916 ns), hold        setup -0.361 ns (TNS -24.074 ns), hold
                                       -0.042 ns (TNS -0.046 ns), 59.1%             -0.035 ns (TNS -0.070 ns), 60.5%
=====================================  ===========================================  ===========================================

The floorplan check of both placed databases (``scripts/check_floorplan.tcl`` on ``5_place.odb``) passed with three open items each, the utilization figures above against the bounds of ce6e942. Neither global route laid a guide in the notch. Pictures of both databases after the clock tree: hold-cts-base.png and hold-cts-wpp.png (``flow/picture.py``, 560 px). Detailed routing started at about 18:05 (base, eight threads) and 18:10 (revision, six threads). The base's first iteration left 113,176 violations in 1 h 14 min (the pass of ce6e942: 109,697) and its second 62,837 in 1 h 05 min (the pass of fa07e2e at 13 threads: 107,288 and 56,046). The base's third iteration left 59,418 in 1 h 03 min. The revision's first iteration left 117,752 violations in 1 h 45 min and its second 65,822 in 1 h 31 min. At 21:47, the last reading recorded here, the base was in its fourth iteration and the revision in its third; the detailed route writes its database only at its end, so this pass has given no routed database, and it runs only as long as the working session that started it.

Checks of the RTL
-----------------

CI on a clean clone of bb78155 (``THREADS=2 CI_JOBS=2``, beside the pass, 3,606 s) passed: lock, design, bench (16 of 16; the runs took 64 s in all), coverage (3 of 3) and mutants (26 of 30, survivors 21, 26, 32 and 33, those proven equivalent in the testbench note; 17 of 20 in control, survivors 102, 104 and 108), the flow through global placement with the floorplan check (three open items) and ``signoff run --early``. The survivors are those of the CI runs of ab4b17d and 223061c; no mutant of either revision's draw lies in the logic that 5097dcb added (the draws' four intake and packetizer mutants, at lines 100 and 543 of the intake and 91 and 197 of the packetizer, are caught), so the mutant check says nothing of that logic; sections 11 and 12 and the hand-made mutant above are its tests.

``make wpp-ci WPP_CI_CHECKS=lock,design,bench,coverage,mutants CI_JOBS=1`` on the same clone passed every check: bench 16 of 16 (1,833 s), coverage 3 of 3 (lines 97.2% and branches 94.3% by the design's own bench), mutants 26 of 30 with the same four survivors and 18 of 20 in control (survivors 103 and 105, the line store's request arm and the sequencer's ``base``), in 7,522 s. The design's own bench alone catches 80.0% of the whole draw and 85.0% of the control draw; the check notes that the own bench alone binds at a release.
