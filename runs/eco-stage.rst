ECO stage: timing and electrical repair on the routed database
===============================================================

The ECO stage takes the filled database of the fill stage and repairs the setup, hold and electrical misses that remain after detailed routing, on the extracted parasitics. It runs in every ``make`` and so in ``make signoff``. When nothing misses, it writes the database through unchanged and says so in its log. ``ECO=FILE`` still names an optional Tcl change, which goes in before the repairs.

How the stage works
-------------------

- The SPEF that the fill stage extracted from the same database (the flow's OpenRCX rules file), scaled for the slow and fast corners as sign-off scales it, is read for each corner, and the misses go to ``10_eco_before.txt``. The trial below read the nominal SPEF at both corners, before the scaling came in.
- Fillers are removed and global routing is put in incremental mode.
- Electrical repair, then setup repair (the worst tenth of the failing endpoints, as in the route stage) and hold repair, with the margins of the flow settings.
- Every cell that the repairs did not add or resize is locked for the legalizer, so that only new and resized cells move, and is set back to placed afterwards. The stage lists the repair cells that the legalizer moved furthest; in the final drop's first rounds the furthest was a capture flop of lane 0's record memory that the repairs had sized up, carried 176.5 um (Release 1.0, third pass).
- Every signal net on a new, resized or moved cell, or whose pins changed, loses its wires. Incremental global routing then routes those nets, and the detailed router joins them with the router options of the route stage.
- The rerouted nets are listed with their guides against their pins' half perimeter (``reports/10_eco_detours_N.txt``). In the final drop's first round, 209 of 1,117 got guides over twice their half perimeter plus 100 um, one of them 1,087 um for 62 um on the round's worst path, and that round came back worse three times (Release 1.0, third pass). With ``ECO_DETOURS=1`` such a round runs again from its input without the repairs on the detoured nets; the final drop's build takes it and the base's does not. Its trial rounds on the final drop ended at -0.801 ns from -0.884 ns (``eco-detours.rst``).
- Fillers go back, the database is written, and it is extracted again for ``10_eco_after.txt``.

If the detailed router stops with DRT-1231 (a pin without an access point) on a net that kept its wires, that net loses its wires too and the router runs again, at most three times.

Three things in the tools shaped the script:

- Extraction rewrites every wire of the session and drops the detailed router's patches. On the filled database, 7,129,389 wire entries became 1,436,626 after ``extract_parasitics``, and no RECT entry was left. The database that is routed again is therefore never extracted in the same session, and the stage reads the fill stage's SPEF instead. The database is written before the final extraction, as in the fill stage.
- Global routes built from the routed database end short of some pins (RSZ-0074 in electrical repair, on a net left open by the router), so the resizer estimates the nets that it changes from Steiner trees. Setup repair runs with ``-skip_buffer_removal``, because removing a buffer joins the global routes of its two nets and stopped on GRT-0703 for the same reason.
- ``sta::max_fanout_violation_count`` crashes in this OpenROAD build, so the stage counts the lines of ``report_check_types -violators`` for slew, capacitance and fanout.

Trial on the release pass
-------------------------

We ran the stage on the filled database of the clean-checkout pass of 2f8c3c7, which has 3,800 router violations left. It was run with ``make eco`` at three threads and ``ROUTE_ITERATIONS=1``, which bounds the detailed route of the trial (``-droute_end_iter 1`` ran iterations 0 and 1). The committed stage routes to the flow's iteration count unless ``ROUTE_ITERATIONS`` is set, and the Makefile hashes that value into the stage's stamp. The detailed router also works on the violations that the route stage left, and that makes the trial slow.

The stage took 2,743 s (log ``10_eco.log``). Reading the database and the SPEF took about 4 minutes, the three repairs about 8, the detailed router's pin access 12.5, and its two iterations 11 and 8 minutes.

============================  ===================================================================
Step                          Result
============================  ===================================================================
electrical repair             358 slew, 32 capacitance and 19 fanout violations found (with the
                              50% slew margin); 100 buffers, 214 cells resized
setup repair                  731 failing endpoints, 73 worked on; 38 buffers, 270 cells resized,
                              92 pin swaps; WNS -1.051 ns to -1.120 ns, 56 endpoints left failing
                              in the resizer's estimate
hold repair                   153 endpoints, -0.489 ns; 137 buffers, +0.050 ns
legalization                  290 cells added and 480 resized in all; 770 cells moved, at most
                              147 um
reroute                       2,024 nets lost their wires. Comparing the wires of every net, 1,643
                              of the old nets and the 290 new ones changed, and no other net
router                        iteration 0: 24,144 violations; iteration 1: 6,529 (Metal2 shorts
                              2,917, Metal2 spacing 1,701); no DRT-1231
antennas                      79 nets, 88 pins over the ratio (53 and 59 before)
============================  ===================================================================

The table below gives the misses before and after. Each corner was timed in a session of its own with its own libraries, the filled database with the fill stage's SPEF before and the ECO database with ``10_eco.spef`` after. Pins over the limit are counted from ``report_check_types -violators``.

==============  ======================  ====================  ======  ============  =======
Corner          Setup WNS / TNS (ns)    Hold WNS / TNS (ns)   Slew    Capacitance   Fanout
==============  ======================  ====================  ======  ============  =======
slow, before    -1.911 / -194.240       -0.057 / -0.114       2       42            19
slow, after     -3.138 / -835.628       -0.015 / -0.015       28      28            0
typ, before     +1.475 / 0              -0.131 / -1.334       1       43            19
typ, after      +1.283 / 0              -0.112 / -1.108       13      28            0
fast, before    +2.293 / 0              -0.076 / -0.787       0       44            19
fast, after     +2.441 / 0              -0.065 / -0.507       1       31            0
==============  ======================  ====================  ======  ============  =======

The stage's own reports, with slow and fast loaded together, read setup -1.911 ns (TNS -198.7 ns) and hold -0.044 ns before, and setup -3.138 ns (TNS -836.1 ns) and hold +0.036 ns after. With both corners in one session the hold slack after reads +0.049 ns at the slow corner and +0.036 ns at the fast corner, against -0.015 ns and -0.065 ns in sessions of their own. The stage does not load the typical corner, so hold repair did not see the typical misses. The two ways of timing differ, and the stage's hold figures cannot yet be taken as the sign-off figures.

Where the trial leaves the stage
--------------------------------

The repairs work as intended in the stage's own session. Hold and fanout are met at the corners that the stage loads, capacitance misses fall, and only the nets that the repairs changed are routed again. The result is still worse than the input:

- Setup fell from -1.911 ns to -3.138 ns on the extracted route, while setup repair had seen -1.120 ns on Steiner estimates for the nets that it changed. The paths behind the difference were not examined in this trial. The likely cause is the rerouted nets, which run through Metal2 that the route stage had already filled and still have shorts after two router iterations.
- The router was stopped after two iterations and left 6,529 violations, against 3,800 in the input. The detailed router also works on every violation that the route stage left, so with the full iteration count its time on this database is unknown.
- Slew misses rose at the slow corner, from 2 to 28.

Not checked: the full detailed route, the DRT-1231 retry (no such stop occurred), the pass-through branch (the input always had misses) and ``ECO=FILE``. With these figures the stage should not yet stand in the default flow on a database that still has router violations. The route stage needs a clean route first, and the stage needs a check on the setup of the nets that it reroutes.
