Layout pass of the mended RTL, and the pockets behind the band's record memories
================================================================================

The pass
--------

Both revisions of the head's RTL (7b98d41, with the placement rule of ab4b17d for the record memories' bit-mask gates) were built from a clean clone of fa07e2e with the locked limits beside it, with ``make signoff THREADS=8 WPP_THREADS=6`` (start 21:10). When the base's clock tree stage had ended, its route stage (then 2.5 minutes in) was stopped and the base went on alone with ``make final THREADS=13``: the stamps held every stage up to the clock tree, and the route stage started again at 13 threads. The revision went on at six threads through its route stage's global route and repairs, and was stopped when its detailed route started, for the overflow below. Synthesis, placement, repair and the clock tree gave, in the base, the figures of the earlier, stopped pass of ab4b17d exactly (same flow, same thread count up to the tree).

=====================================  ===========================================  ===========================================
Stage (pass of fa07e2e)                Base                                         Revision
=====================================  ===========================================  ===========================================
synthesis                              167,910 logic cells, 14,289 flops            172,288 logic cells, 14,790 flops
placement (ends 21:47 / 21:48)         54.9% of the L (band 54.7%, arm 55.4%);      56.5% (band 56.2%, arm 57.1%);
                                       setup -2.507 ns before repair                -6.747 ns before repair
repair                                 +0.010 ns, 55.2%                             -0.024 ns (TNS -0.024 ns), 56.8%
clock tree (ends 22:14 / 22:24)        setup +0.021 ns, hold +0.050 ns, 252 hold    setup -0.085 ns (TNS -0.170 ns), hold
                                       buffers, 59.2%                               +0.047 ns, 1,968 hold buffers, 60.9%
global route                           overflow 463 (Metal2 35, Metal3 209,         overflow 2,942 (Metal2 1,483, Metal3 479,
                                       Metal4 21, Metal5 198); setup -1.926 ns      Metal4 659, Metal5 321); setup -1.350 ns
route stage's repairs                  setup -0.247 ns (TNS -15.117 ns), hold       setup -0.290 ns (TNS -25.020 ns), hold
                                       -0.036 ns, 59.5%                             -0.023 ns, 61.3%
detailed route (13 threads)            38 violations after 64 iterations            stopped at its start (23:31)
=====================================  ===========================================  ===========================================

The guide check found no guide in the notch in either revision; the base's global route laid 26 guides on Metal1 to Metal4 inside lane 1's record memory (15 after the repairs), the revision's none.

The base's detailed route left 107,288, 56,046, 53,030, 2,570 and 266 violations after its first five iterations and 38 after the last of its 64 (3 h 16 min at 13 threads, the router's own end), with 46 nets and 52 pins over the antenna ratio in its check. The fill stage skipped its antenna rounds, since the route had left violations, and read setup -1.045 ns (TNS -132.073 ns) and hold -0.011 ns on its extraction. The ECO stage was stopped at its start, to free the cores for the pass of ce6e942 and a CI run of its commit: the database comes from a flow that the head no longer runs.

The pass of ce6e942
-------------------

The head's flow, with the pocket blockages, ran from a clean clone of ce6e942 (the stamps of synthesis copied from the pass of fa07e2e; the RTL and the synthesis settings are the same), the base with ``make final THREADS=8`` and the revision with its settings at six threads, side by side, from 01:13. Its placed figures equal the trial's exactly.

=====================================  ===========================================  ===========================================
Stage (pass of ce6e942)                Base                                         Revision
=====================================  ===========================================  ===========================================
placement                              54.5% (band 53.4%, arm 56.6%); setup         55.8% (band 54.6%, arm 58.3%); setup
                                       -2.016 ns before repair                      -7.541 ns before repair
repair                                 +0.039 ns, 54.7%                             +0.019 ns, 56.1%
clock tree (ends 02:09 / 02:17)        setup +0.049 ns, hold +0.043 ns, 659 hold    setup -0.186 ns (TNS -0.227 ns), hold
                                       buffers, 58.8%                               +0.048 ns, 1,996 hold buffers, 60.2%
global route after the tree            no overflow (37.24% of capacity used)        no overflow (39.25%)
route stage's repairs                  setup -0.242 ns (TNS -29.477 ns), hold       setup -0.221 ns (TNS -18.442 ns), hold
                                       +0.008 ns, 59.0%                             -0.089 ns (TNS -0.119 ns), 60.6%
=====================================  ===========================================  ===========================================

The base's detailed route (eight threads, beside the revision's at six and, for its first hour, the CI run of 223061c) left 109,697 violations after its first iteration, against 107,288 in the pass of fa07e2e; the revision's first iteration was half done. Both were running when the session that ran them ended, so this pass gives no routed database. Picture of the revision after the clock tree: pocket-cts-wpp.png (``flow/picture.py``, 560 px).


Overflow at the band's record memories
---------------------------------------

Both global routes overflowed at the band's record memories, in the strips south of them. A band record memory faces north (its pins on its north edge) and stands 98.28 um above the die's south edge, so between the core's south edge and the memory's south halo lie 67 um of rows, closed at the die's edge on one end (lane 1's memory starts 30 um from the west edge, lane 2's ends 30 um from the east edge) and open at the other only towards the opening between the two memories. No signal crosses a memory from south to north, since the memories' supply pins take Metal4 and Metal5 over them carries east-west wires only (floorplan note, Power grid).

The congestion reports at the end of the route stage's global routes, by place (overflow counts summed over the listed gcells; ``8_congestion.rpt``):

================================================  ==========  ============
Place                                             Base        Revision
================================================  ==========  ============
lane 1's record memory, x < 835 um: under it      280         14
lane 1's record memory: its rows and above        196         1
lane 2's record memory, x > 1941 um: under it     18          560
lane 2's record memory: its rows and above        1           2,440
elsewhere                                         0           0
total (gcells)                                    495 (320)   3,015 (2,691)
on gcells without capacity                        218         2,518
================================================  ==========  ============

In the revision the nets named most often there are lane 2's line-store port nets (``ls_rdata`` 612 times, ``ls_mask`` 259, ``ls_wdata`` 221, ``ls_addr`` 68). Read from the tree's database, lane 2's line-store merge registers stand on both sides of the memory: ``merge_mask[57]``, ``merge_mask[28]``, ``merge_word[12]`` and ``merge_word[30]`` at y = 57 to 72 um, under the memory, between x = 2,285 and 2,613 um, while the gates and registers that they feed (and the memory's 64 read registers and 64 mask gates, set down at its pins) stand at y = 272 to 355 um, north of it. Each such net crosses the memory on gcells that have no capacity for it, or runs 350 to 700 um west under the memory to the opening and back. In the base the same happened under lane 1's memory, with lane 1's line-store nets (``fetch_word``, ``ahead_data``, ``ls_rdata``, ``ls_mask``) and ``u_stats.read_slot`` among the named nets, and on a smaller scale.

The placement stage's rule for the mask gates (ab4b17d) took the overflow of 7b98d41 at the mask pins (the base's 2,330, 1,554 of them on gcells without capacity in front of the record memories' pins) away; what is left is the pockets behind the memories, which the placer fills with lane cells because the south channel's rows there are free.

Pocket blockages
----------------

The floorplan stage now puts a hard placement blockage over every pocket: the strip behind a memory's back edge when it is less than 100 um deep against the core's edge, over the memory's width and its side halos (``pocket_depth`` in ``flow/settings.tcl``; floorplan note, Stacking). At three lanes the floorplan stage finds four:

::

  pocket behind gen_lane[0].u_lane.u_fifo_ram.u_macro:   10.24 2744.81  735.73 2770.74
  pocket behind gen_lane[1].u_lane.u_rec_ram.u_macro:    10.24   11.34  834.72   98.28
  pocket behind gen_lane[2].u_lane.u_fifo_ram.u_macro: 2040.64 1331.09 2766.13 1379.70
  pocket behind gen_lane[2].u_lane.u_rec_ram.u_macro:  1941.76   11.34 2766.24   98.28

Trial at placement
~~~~~~~~~~~~~~~~~~

``make congestion`` (a global route of the repaired placement with ideal clocks, 10 overflow iterations, nothing saved) judged the blockages before a pass: with them in a scratch clone of fa07e2e (the stamps of synthesis copied from the pass; base at one thread, revision at two), and without them on the pass's own repaired databases (one thread each):

==========================================  ==================  ==================  ==================  ==================
Repaired placement                          base, without       base, with          revision, without   revision, with
==========================================  ==================  ==================  ==================  ==================
placed, utilization of the L                54.9%               54.5%               56.5%               55.8%
  band / arm                                54.7% / 55.4%       53.4% / 56.6%       56.2% / 57.1%       54.6% / 58.3%
setup after repair (placement estimates)    +0.010 ns           +0.039 ns           -0.024 ns           +0.019 ns
utilization after repair                    55.2%               54.7%               56.8%               56.1%
overflow                                    425                 0                   2,581               0
  Metal2 / 3 / 4 / 5                        21/217/23/164       -                   1306/502/471/302    -
Metal2 / Metal3 usage                       61.66% / 58.50%     62.06% / 54.63%     63.35% / 60.56%     60.85% / 56.91%
worst setup on global-route parasitics      -1.487 ns           -1.020 ns           -1.795 ns           -1.039 ns
==========================================  ==================  ==================  ==================  ==================

The cells that the pockets held went to the arm and to the band's open rows. The netlist is the same, so the L's lower figures are in the buffers and sizes that timing-driven placement and repair chose; the trial's thread counts differ from the pass's, which alone moves placed figures by up to about half a point (floorplan note, Open utilization). The arm's placed figure (56.6% at one thread) stands over the floorplan check's bound for the base (55.9), so the bounds follow the new pass's placed databases (below).

Checks of the RTL
-----------------

CI on a clean clone of ab4b17d (``THREADS=3 CI_JOBS=2``, 2,633 s) passed: lock, design, bench (16 of 16), coverage (3 of 3) and mutants (26 of 30 in the whole draw, the survivors 21, 26, 32 and 33 those proven equivalent in the testbench note; 17 of 20 in control, survivors 102, 104 and 108), the flow through global placement with the floorplan check (3 open items: 54.9%, band 54.7%, arm 55.4%) and ``signoff run --early``. With the bounds of ce6e942, the floorplan check of the pass of ce6e942's placed base database passes with three open items (54.5%, 53.4%, 56.6% against 55.0, 53.9 and 57.1). CI on a clean clone of 223061c (the same settings, 3,918 s beside the pass of ce6e942) passed with the same counts: bench 16 of 16, coverage 3 of 3, mutants 26 of 30 and 17 of 20 in control with the same survivors, the floorplan check with those three open items, and ``signoff run --early``.
