ECO closing rounds, and the base's ECO settings, after the sign-off of 826604f
==============================================================================

Sign-off of 826604f
-------------------

``make signoff`` of 826604f (RTL of 5097dcb, flow of ce6e942) ran from a clean checkout on other machines, through both revisions' layouts and sign-off. Its databases, logs and reports are not in this repository; the lines below are the items of its sign-off output that failed outside the pending list, as given with that run::

    leveret-wpp:electrical:capacitance/func/slow_1p08V_125C: 1 pins over; worst gen_lane[2].u_lane.u_rec_ram.u_macro/A_DOUT[41] 123.1 fF (at most 64)
    leveret-wpp:electrical:capacitance/func/typ_1p20V_25C: 1 pins over; worst gen_lane[2].u_lane.u_rec_ram.u_macro/A_DOUT[41] 110.3 fF (at most 64)
    leveret-wpp:electrical:capacitance/func/fast_1p32V_m40C: 1 pins over; worst gen_lane[2].u_lane.u_rec_ram.u_macro/A_DOUT[41] 97.66 fF (at most 64)
    leveret-wpp:electrical: 3 more items fail
    leveret-wpp:record:cell_area_um2: 2.761e+06, recorded as 2.5297e+06 (within 5.06e+04)
    leveret-wpp:record:excepted_endpoints: 28976, recorded as 26072 (within 0.02)
    leveret-wpp:record:power_mw: 133.04, recorded as 122.91 (within 2.46)
    leveret-wpp:slack:hold/func/fast_1p32V_m40C: -0.034184 ns (at least 0), gen_lane[2].u_lane.u_sequencer.held_ctu_tree[9]$_DFF_PN0_/Q to gen_lane[2].u_lane.u_sequencer.cur[315]$_DFFE_PN0P_/SCD; 1 of 30369 endpoints miss, by 0.03418 ns in all
    leveret-wpp:slack:hold/shift/fast_1p32V_m40C: -0.034187 ns (at least 0), the same path; 1 of 30369 endpoints miss, by 0.03419 ns in all
    leveret-base:slack:setup/func/slow_1p08V_125C: -0.83937 ns (at least 0), gen_lane[0].u_lane.u_sequencer.cur[326]$_DFFE_PN0P_/Q to gen_lane[0].u_lane.u_decoder.read_addr_q[4]$_DFFE_PN0P_/D; 344 of 29390 endpoints miss, by 66.69 ns in all
    leveret-base:record:cell_area_um2: 2.6895e+06, recorded as 2.3328e+06 (within 4.67e+04)
    leveret-base:record:excepted_endpoints: 27980, recorded as 24346 (within 0.02)
    leveret-base:record:power_mw: 131.48, recorded as 117.99 (within 2.36)
    leveret-base:clocks:slew/func/typ_1p20V_25C: 177.54 ps (at most 150), gen_lane[0].u_lane.u_rec_ram.rdata[32]$_DFF_P_/CLK; 1 of 14295 pins over
    leveret-base:clocks:slew/shift/typ_1p20V_25C: 177.54 ps (at most 150), the same pin; 1 of 14295 pins over

Reading of the ECO stage against these items
--------------------------------------------

Without that run's ECO log, which of the paths below made each item is not known; each is a way that the stage of ce6e942 could hand such a database to sign-off, read from ``flow/eco.tcl``:

- The keep rule of a round weighs the slow corner's setup WNS and whether hold went from met to missed, and nothing else. A round whose reroute leaves a pin over an electrical limit, or a hold miss where its input already missed, is kept when its setup is no worse.
- The rounds stop once setup gains under 5 ps, at the last round, or at no miss at all; a hold or electrical miss that the last kept round's reroute made is repaired by no later round.
- The second pass of a round (``ECO_DETOURS=1``, the revision's build) takes back the repair buffers on the nets listed from the first pass's detours, electrical repair buffers among them.
- The clock slew session's edits go into the first round only. A first round that ends worse than the filled database is undone and the stage ends, so the edits are lost with it, as in the revision's second release pass, whose final database had no clock slew repair for that reason (runs/release-1.0-pass-2.rst); and the base's build placed the session's repeaters without the far-side search (``ECO_CLOCK_FAR``), which the revision took after lane 0's record capture flops across a memory slewed 199.45 ps at sign-off (runs/eco-detours.rst, runs/release-1.0-pass-4.rst). The base's failing pin is again a register of lane 0's record read data.
- The base's rounds ran without the detour pass, which on the revision's Release 1.0 filled database ended its rounds at -0.801 ns where the first pass alone was undone at -1.089 ns (runs/eco-detours.rst).

The record items follow from the RTL: runs/signoff.csv holds Release 1.0's figures (RTL of 99d149e), and the mends since then grew the base's netlist from 142,763 logic cells and 12,484 flops to 167,362 and 14,295, and the revision's from 157,656 and 13,340 to 173,593 and 14,798 (specification, Sign-off and RTL freeze). They stay pending until a full sign-off of the current RTL's layout runs with ``--record``.

Changes
-------

- Closing rounds (``flow/eco.tcl``, CLOSING ROUNDS). Where the database that the rounds keep still misses hold or an electrical limit in the flow's timing, or an undone first round took the clock slew edits with it, up to two closing rounds follow. A closing round is a round without setup repair and without delay cells on register clocks: electrical repair, hold repair at the flow's hold margin, and the clock slew edits where they were lost, then the same legalization, reroute, detour pass, antenna rounds, fill and extraction. It is kept where it gains (a better hold WNS where hold missed, fewer pins over an electrical limit, or the clock slew edits) and loses nothing (no more electrical misses, no hold miss where there was none and no worse one, a met setup still met, at most 5 ps of setup given up); otherwise the database before it is put back. Each round's outcome now carries its count of pins over an electrical limit.
- Both revisions' builds take ``ECO_DETOURS=1`` and ``ECO_CLOCK_FAR=1`` (Makefile defaults); 0 leaves either off, as the base's Release 1.0 database was built.
- The base's setup and the six record items are pending rows with the figures above.

Test of the driver
------------------

``tests/eco/driver_test.tcl`` (``make eco-driver-test``, part of ``make ci``) runs the stage's driver under tclsh with a stand-in for the round and clock sessions, which writes each round's outcome and marks the database files with the round that wrote them. Its eleven cases check which rounds run with which settings and which database and ``10_eco_after.txt`` the stage keeps: a closing round kept; undone for 20 ps of setup, for a new electrical miss, for a worse hold miss, for no gain, and for turning a met setup into a miss; two closing rounds in turn; a closing round undone after rounds that stopped on a gain under 5 ps, going back to the last round and not to the one before it; the clock slew edits carried by a closing round after an undone first round; no closing round where only setup misses; and a round's second pass after an avoid list. All eleven pass on the head's script.

The test was seen to fail on five changed copies of the script, one case each: with the 5 ps setup bound of the closing round removed (closing_setup_loss), without ``ECO_CLOCK_EDITS`` set for the closing round (clock_edits_carried), without the copy of the kept database before a closing round (closing_after_small_gain), with the gain condition removed (closing_no_gain) and with the hold-loss condition removed (closing_hold_worse).

Layout run of the base at cb9341c
---------------------------------

A clean clone of cb9341c ran ``make final THREADS=13`` for the base from 21:52, beside the CI run of cb9341c (``THREADS=2 CI_JOBS=2``, CI PASS in 3,506 s: driver test 11 of 11, bench 16 of 16, coverage, mutants 26 of 30 and 17 of 20 in control). Its stages up to the route stage's repair read what the pass of 5097dcb read at eight threads (runs/read-back-hold-pass.rst): 54.4% of the L placed (placement 1,535 s), +0.025 ns after placement's repair at 54.6% (531 s), setup +0.043 ns and hold +0.035 ns after the tree at 58.7% (780 s), and -0.205 ns (TNS -3.916 ns), hold -0.042 ns, at 59.1% after the route stage's repair. The detailed router left the same counts as that pass after its first three iterations (113,176 in 48 min 09 s, 62,837 in 44 min 41 s, 59,418 in 39 min 53 s) and no violation after its tenth iteration, 2 h 42 min 40 s in all at 13 threads; the route stage took 12,973 s.

- Fill stage (1,794 s): no net over the antenna rule after its repair; on the filled database the flow reads setup -1.069 ns (TNS -172.990 ns) at the slow corner and hold -0.058 ns (TNS -0.058 ns) at the fast corner, with the kit's standard-cell Liberty files (``reports/9_finish.txt``). In Release 1.0 the flow read the base 0.133 ns worse than sign-off (runs/correlation.rst); the -0.839 ns that sign-off of 826604f found is about what this filled database would give unrepaired, which fits a base whose ECO rounds were all undone, but that run's log is not at hand to show it.
- ECO stage, clock slew session with ``ECO_CLOCK_FAR=1``: 19 nets of the tree over 125 ps in its first pass, 22 edits in three passes, the worst pin estimated at 125 ps at the typical corner with the changed nets estimated from placement (``reports/10_eco_clock.txt``); lane 0's leaf buffer ``clkbuf_leaf_2_clk_core_lane0_7`` (211 ps) was sized up and then split twice.
- Picture of the filled database: eco-fill-base.png (``flow/picture.py``, 560 px).
- ECO round 1 (started 03:02): the filled database's misses as the round reads them are setup -1.069 ns, hold -0.058 ns and 24 pins over an electrical limit in the flow, all fanout (``reports/10_eco_before_1.txt``), where sign-off of 826604f's base found no electrical miss; closing rounds will therefore run on the base wherever such pins remain, and are kept only where they cut the count without a loss. The first pass (154 cells added, 217 resized, 958 nets rerouted) sent 193 nets on detours, and the second pass, with 281 nets and cells kept from the repairs (111 cells set back, 19 buffers removed; 135 added, 106 resized, two delay cells on register clocks), sent 13 of 568. It was in its detailed route at 03:28, the last reading recorded here; this run gives no ECO outcome, closing round, GDS or sign-off.

Not run
-------

- The closing round's branch of a round's own session (``ECO_CLOSING=1``: no setup repair and no delay cells; ``ECO_CLOCK_EDITS=1``) has not run on a database, and the head's ECO stage has no result on a full layout of either revision (the base's run above reached it). Whether the closing rounds clear the revision's hold and capacitance items, and whether the detour pass and the far-side repeaters clear the base's setup and clock slew items, is therefore not measured.
- A full pass of both revisions with sign-off needs more than a working session on this project's machine: the pass of 5097dcb reached detailed routing after about 1 h 45 min, and the router's first iterations took about an hour each at eight threads (runs/read-back-hold-pass.rst).
