Runs
====

Each row is one run of the flow or of the sign-off. Figures are at the slow corner for setup and the fast corner for hold, from the flow's own reports unless the row says signoff. Area is standard-cell area. A dash means the stage was not reached or the figure not measured. Records of runs that decided something are beside this table.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 10 12 10 10 8 12 18

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth, 4 lanes
     - 4-lane snapshot
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 73,663 logic cells
     - synth-4-lanes.rst
   * - place, 4 lanes
     - 4-lane snapshot
     - repair
     - -5.416
     - -21,746
     - -0.577
     - -
     - -
     - -
     - place-4-lanes.rst
   * - flow3, 3 lanes
     - 9311bf2 and edits
     - placement
     - -645.3
     - -7,913,333
     - -0.566
     - -
     - -
     - 1,720,006
     - place-3-lanes.rst
   * - flow3, 3 lanes
     - 9311bf2 and edits
     - repair
     - -7.911
     - -25,956
     - -0.566
     - -
     - -
     - 1,867,422
     - place-3-lanes.rst
   * - flow3 netlist, back end
     - 9311bf2 and edits
     - clock tree
     - -8.262
     - -26,565
     - +0.038
     - -
     - -
     - -
     - route-first.rst
   * - flow3 netlist, back end
     - 9311bf2 and edits
     - global route
     - -11.491
     - -34,828
     - -0.509
     - 1,145
     - -
     - -
     - route-first.rst
   * - flow4
     - 9d468c7 and edits
     - placement
     - -649.4
     - -8,165,495
     - -0.574
     - -
     - -
     - 1,707,436
     - place-final.rst
   * - flow4
     - 9d468c7 and edits
     - repair
     - -4.875
     - -12,042
     - -0.574
     - -
     - -
     - 1,914,544
     - place-final.rst
   * - final
     - 601aeaf
     - placement
     - -704.4
     - -9,096,261
     - -0.603
     - -
     - -
     - 1,828,130
     - place-final.rst
   * - final
     - 601aeaf
     - repair
     - -3.513
     - -6,165
     - -0.603
     - -
     - -
     - 2,055,372
     - place-final.rst
   * - final
     - 601aeaf
     - clock tree
     - -3.898
     - -5,100
     - +0.006
     - -
     - -
     - -
     - route-final.rst
   * - final
     - 601aeaf
     - global route
     - -
     - -
     - -
     - 6,888
     - -
     - -
     - route-final.rst
   * - freeze
     - e0e90fd
     - placement
     - -710.2
     - -9,419,137
     - -0.567
     - -
     - -
     - 1,898,282
     - place-freeze.rst
   * - freeze
     - e0e90fd
     - repair
     - -1.495
     - -537
     - -0.567
     - 4,146 (trial route)
     - -
     - 2,166,593
     - place-freeze.rst
   * - final
     - 601aeaf
     - detailed route (4 iterations)
     - -
     - -
     - -
     - 6,888
     - 9,251
     - -
     - route-final.rst
   * - final
     - 601aeaf
     - fill, extracted
     - -8.645
     - -10,223
     - -0.689
     - -
     - 9,251
     - -
     - route-final.rst
   * - record channel
     - e0e90fd, flow f5cf4cc
     - repair
     - -1.531
     - -1,102
     - -0.561
     - 1,934 (trial route)
     - -
     - 2,156,973
     - place-freeze.rst
   * - final, signoff run
     - 601aeaf
     - sign-off, SIGNOFF FAIL (20 passed, 7 failed)
     - -9.649
     - -
     - -0.790
     - -
     - 991 (drc deck)
     - 2,184,720
     - route-final.rst
   * - decoder change, wirelength-driven placement
     - 99d149e's decoder on e0e90fd, flow 937c15c
     - repair
     - -1.298
     - -1,423
     - -0.570
     - -
     - -
     - 2,163,062
     - place-timing.rst
   * - timing-driven placement
     - e0e90fd, flow 937c15c
     - repair
     - -1.065
     - -2.0
     - -0.561
     - -
     - -
     - 2,106,832
     - place-timing.rst
   * - timing-driven placement, its repair virtual
     - 99d149e, flow 937c15c
     - repair
     - -1.070
     - -635
     - -0.582
     - -
     - -
     - 2,180,829
     - place-timing.rst
   * - timing-driven placement, its buffers taken out
     - 99d149e, flow 937c15c
     - repair, stopped in its first pass (from -10.531)
     - -
     - -
     - -
     - -
     - -
     - -
     - place-timing.rst
   * - timing-driven placement
     - 99d149e
     - repair
     - +0.028
     - 0
     - -0.474
     - 8,869 (trial route)
     - -
     - 2,126,918
     - place-timing.rst
   * - timing- and routability-driven placement
     - 99d149e
     - repair
     - +0.023
     - 0
     - -0.479
     - 9,749 (trial route)
     - -
     - 2,131,367
     - place-timing.rst
   * - timing-driven placement at density 0.62
     - 99d149e
     - repair
     - -0.087
     - -0.093
     - -0.435
     - 9,562 (trial route)
     - -
     - 2,135,409
     - place-timing.rst
   * - clean-checkout pass, stopped in the route stage
     - 99d149e
     - global route after the tree (60 iterations)
     - +0.028 at repair, -0.033 after the tree
     - -0.059 after the tree
     - +0.029 after the tree
     - 17,217
     - -
     - 2,126,918 at repair
     - place-timing.rst
   * - trial route, layer adjustments 0.4 and 0.3
     - 99d149e, flow 01e3952
     - repair, trial global route
     - -4.143 (ideal clocks, global route)
     - -
     - -
     - 1,730 (trial route)
     - -
     - 2,126,918
     - place-timing.rst
   * - clean-checkout pass, ended in the route stage
     - 99d149e, flow 01e3952
     - global route after the tree (60 iterations), before its repairs
     - -5.070 (-0.033 after the tree)
     - -1,589 (-0.059 after the tree)
     - -0.832 (+0.029 after the tree)
     - 6,632
     - -
     - 2,252,142 after the tree
     - route-clean.rst
   * - trial route, init-value table in the arm's top row
     - 99d149e, flow 688aa46
     - repair, trial global route
     - -0.042 at repair; -5.507 (ideal clocks, global route)
     - -0.042 at repair
     - -0.504 at repair
     - 11 (trial route)
     - -
     - 2,114,328
     - route-release.rst
   * - clean-checkout pass through sign-off
     - 99d149e, flow 688aa46 to 2f8c3c7
     - detailed route (iterations 0 to 3), GDS, sign-off
     - -0.400 after the tree; -1.508 at global route; -1.911 extracted
     - -6.805 after the tree; -198.7 extracted
     - +0.008 after the tree; -0.036 extracted
     - 452
     - 3,800 (router)
     - 2,266,951 at global route
     - route-release.rst
   * - quarter notch, density 0.56, former estimates (trial)
     - 99d149e, flow 557e695
     - repair, trial global route
     - -0.037 at repair
     - -0.037 at repair
     - -0.595 at repair
     - 0 (trial route)
     - -
     - 2,121,387 placed
     - place-quarter.rst
   * - quarter notch, density 0.62, corner-scaled estimates, buf_8 leaves (trial)
     - 99d149e, flow 601bbd9
     - global route after the tree and its repairs; first router iteration stopped
     - +0.019 after the tree; -0.259 at global route
     - 0.000 after the tree; -11.251 at global route
     - +0.047 after the tree; +0.004 at global route
     - 0
     - -
     - 2,326,168 at global route
     - place-quarter.rst
   * - quarter-notch pass from a clean checkout, through sign-off
     - 99d149e, flow a149739 to 759e741
     - detailed route (unbounded), antennas, ECO, GDS, sign-off
     - -0.796 after the tree; -0.535 at global route; -0.982 extracted; -0.614 after the ECO stage
     - -7.541 after the tree; -11.133 extracted; -0.699 after the ECO stage
     - +0.048 after the tree; -0.042 extracted; +0.034 after the ECO stage
     - 0
     - 0 (router)
     - 2,457,838 final
     - route-quarter.rst
   * - parasitic correlation on the routed database of 2f8c3c7
     - 99d149e, flow 85e510b
     - extraction and estimates compared with sign-off
     - -2.650 with sign-off's scaling (sign-off -2.473; -1.911 before)
     - -
     - -
     - -
     - -
     - -
     - correlation.rst
   * - clock tree from the data flow (trial on the repaired database of 2f8c3c7)
     - 99d149e, flow a666ac5
     - clock tree, placement estimates
     - -0.111 after the tree
     - -0.127 after the tree
     - +0.042 after the tree
     - -
     - -
     - tree 152,740
     - clock-tree.rst
   * - ECO stage (trial on the filled database of 2f8c3c7, route bounded to two iterations)
     - 99d149e, flow 00f5601
     - ECO stage
     - -1.911 before, -3.138 after
     - -194.2 before, -835.6 after
     - -0.057 before, -0.015 after (slow)
     - -
     - 3,800 before, 6,529 after (router)
     - 290 cells added, 480 resized
     - eco-stage.rst
   * - release 1.0 pass, base, from a clean clone, through sign-off
     - 99d149e, flow 2d2b64a to e18be4c
     - detailed route (unbounded), antennas, ECO in three rounds, GDS, sign-off
     - +0.019 after the tree; -0.259 at global route; -0.891 extracted; -0.121 after the ECO stage
     - -11.251 at global route; -89.915 extracted
     - +0.047 after the tree; -0.046 extracted; +0.050 after the ECO stage
     - 0
     - 0 (router)
     - 2,331,404 final (51.2%)
     - release-1.0.rst
   * - release 1.0 pass, wavefront revision, from a clean clone, to GDS
     - 99d149e with eco/wpp, flow 040641b to e18be4c
     - detailed route (unbounded), antennas, ECO, GDS
     - -0.152 after the tree; -0.157 at global route; -0.884 extracted; -2.390 after the first ECO round (stage stopped)
     - -4.417 at global route; -85.901 extracted
     - +0.044 after the tree; -0.011 extracted
     - 0
     - 0 (router)
     - 2,522,408 at global route (55.4%)
     - release-1.0.rst
   * - release 1.0 second pass, base, stages to fill from the first pass, through sign-off
     - 99d149e, flow 298372d
     - ECO with the clock slew session (three rounds), GDS, views, sign-off
     - -0.891 extracted; -0.131 after the ECO stage; sign-off +0.002
     - -89.915 extracted; -0.200 after the ECO stage
     - +0.050 after the ECO stage; sign-off +0.068
     - 0
     - 0 (sign-off DRC)
     - 2,332,801 final (51.3%)
     - release-1.0-pass-2.rst
   * - release 1.0 second pass, wavefront revision, stages to fill from the first pass
     - 99d149e with eco/wpp, flow 298372d
     - ECO (first round undone), GDS, views, own checks
     - -0.884 extracted; -1.089 after the undone first round
     - -85.901 extracted; -53.392 after the undone round
     - -0.011 extracted; -0.023 after the undone round
     - 0
     - 0 (router)
     - as filled
     - release-1.0-pass-2.rst
   * - release 1.0 third pass, base, one make signoff from a clean clone (stages to fill from the earlier passes)
     - 99d149e, flow 2d0a707
     - ECO (three rounds), sign-off (lock applicable)
     - -0.891 extracted; -0.131 after the ECO stage; sign-off +0.002
     - -89.915 extracted; -0.200 after the ECO stage
     - +0.050 after the ECO stage; sign-off +0.068
     - 0
     - 0 (sign-off DRC)
     - 2,332,801 final (51.3%), the second pass's database byte for byte
     - release-1.0-pass-3.rst
   * - release 1.0 third pass, wavefront revision, the same make signoff
     - 99d149e with eco/wpp, flow 2d0a707
     - ECO (first round undone), sign-off
     - -0.884 extracted; -1.089 after the undone first round; sign-off -0.675
     - -85.901 extracted; -53.392 after the undone round
     - -0.011 extracted; sign-off +0.026
     - 0
     - 0 (sign-off DRC)
     - as filled (55.5%)
     - release-1.0-pass-3.rst
   * - trial after the third pass, wavefront revision: ECO rounds with ECO_DETOURS=1 on the pass's filled database, then a trial sign-off (not a release run)
     - 99d149e with eco/wpp, flow 21b2357 (ECO stage as at 55b078f)
     - ECO rounds 1 and 2 by hand as the stage's driver runs them, views, GDS, sign-off
     - -0.884 extracted; -0.801 after rounds 1 and 2; sign-off -0.626
     - -85.901 extracted; -35.049 after round 2; sign-off -7.943
     - -0.011 extracted; +0.002 after round 2; sign-off +0.008
     - 0
     - 0 (sign-off DRC)
     - 2,529,638 um2 at sign-off
     - eco-detours.rst, trial-wpp-detours-signoff.txt
   * - trial: wavefront revision's first ECO round with ECO_DETOURS=1 and ECO_CLOCK_FAR=1 on the third pass's filled database (not a release run)
     - 99d149e with eco/wpp, flow 9318f4b (ECO stage)
     - ECO round 1 (both passes), clock pins timed at typical; no sign-off
     - -0.884 extracted; -0.703 after round 1
     - -85.901 extracted; -37.057 after round 1
     - -0.011 extracted; -0.027 after round 1
     - 0
     - 0 (router)
     - -
     - eco-detours.rst
   * - trials: the wavefront revision's clock tree stage on the third pass's repaired database, the long-wire step's limit at 800 um and the tree builder's own long-wire repair (not release runs)
     - 99d149e with eco/wpp, flow 849f79b (clock tree stage with trial switches, not committed)
     - clock tree, placement estimates
     - -0.147 after the tree (both trials; -0.152 as built)
     - -0.147 after the tree
     - +0.022 after the tree (800 um)
     - -
     - -
     - -
     - clock-skew-trials.rst
   * - release 1.0 fourth pass, base, layouts from a clean clone of 849f79b (stages to fill from the earlier passes); sign-off not run again
     - 99d149e, flow 849f79b
     - ECO (three rounds), GDS, own checks
     - -0.891 extracted; -0.131 after the ECO stage
     - -89.915 extracted; -0.200 after the ECO stage
     - +0.050 after the ECO stage
     - 0
     - 0 (third pass's sign-off DRC, same database)
     - 2,332,801 final (51.3%), the second and third passes' database byte for byte
     - release-1.0-pass-4.rst
   * - release 1.0 fourth pass, wavefront revision, the same clone, through sign-off
     - 99d149e with eco/wpp, flow 849f79b (ECO_DETOURS=1, ECO_CLOCK_FAR=1)
     - ECO (round 1 kept, round 2 undone), GDS, views, sign-off
     - -0.884 extracted; -0.703 after round 1; -0.797 after the undone round 2; sign-off -0.528
     - -85.901 extracted; -37.057 after round 1; sign-off -7.932
     - -0.011 extracted; -0.027 after round 1; sign-off +0.00023
     - 0
     - 0 (sign-off DRC); 1 antenna net at sign-off
     - 2,528,898 final (55.6%)
     - release-1.0-pass-4.rst, release-wpp-signoff-pass-4.txt
   * - trial: two more antenna repairs on the fourth pass's kept revision database (not a release run)
     - 99d149e with eco/wpp, flow 849f79b with the antenna loop from its third round
     - antenna repair, detailed route, fill; flow's antenna check
     - -
     - -
     - -
     - -
     - 0 (router); 0 antenna nets (from 1)
     - -
     - release-1.0-pass-4.rst
   * - release 1.0 fifth pass, base, clean clone of 0221132 (layouts from 4a8d5d3's stamps, stages to fill from the earlier passes), through sign-off
     - 99d149e, flow 0221132
     - ECO (three rounds), GDS, views, own checks, sign-off SIGNOFF OPEN (28 passed; open goals)
     - -0.131 after the ECO stage; sign-off +0.002
     - -0.200 after the ECO stage
     - +0.050 after the ECO stage; sign-off +0.068
     - 0
     - 0 (sign-off DRC)
     - 2,332,801 final (51.3%), the second to fourth passes' database byte for byte
     - release-1.0-pass-5.rst, release-base-signoff-pass-5.txt
   * - release 1.0 fifth pass, wavefront revision, the same clone
     - 99d149e with eco/wpp, flow 0221132 (ECO_DETOURS=1, ECO_CLOCK_FAR=1)
     - ECO (round 2 kept, round 3 undone), GDS, views, own checks; sign-off stopped before its end (16 checks passed, slack open)
     - -0.884 extracted; -0.703 after round 1; -0.679 after round 2; -0.803 after the undone round 3; sign-off -0.505
     - -33.864 after round 2; sign-off -6.694
     - -0.015 after round 2
     - 0
     - 0 antenna nets at sign-off (antenna passes)
     - 2,529,676 final (55.6%)
     - release-1.0-pass-5.rst, release-wpp-signoff-pass-5.txt
   * - release 1.0 fifth pass, wavefront revision, sign-off run again alone on the same database (clean clone of 5d3984f, the fifth pass's build folders)
     - 99d149e with eco/wpp, flow 0221132 (ECO_DETOURS=1, ECO_CLOCK_FAR=1)
     - sign-off SIGNOFF OPEN (28 passed; open slack, goals; mutants 26 of 30), views
     - sign-off -0.505; the flow's session with sign-off's standard-cell Liberty files -0.505
     - sign-off -6.694
     - sign-off +0.0083
     - 0
     - 0 (sign-off DRC); 0 antenna nets
     - 2,529,680 at sign-off
     - release-1.0-pass-5.rst, release-wpp-signoff-pass-5-alone.txt, correlation.rst
   * - trial: wavefront revision's ECO stage with sign-off's standard-cell Liberty files on the fifth pass's filled database (scratch worktree at 5d3984f with the trial's changes; not a release run)
     - 99d149e with eco/wpp, flow 5d3984f with the trial's ECO changes (ECO_DETOURS=1, ECO_CLOCK_FAR=1)
     - ECO, two runs (round 1 undone for a hold miss; then round 1 carried on and round 2 undone)
     - -0.675 filled; -0.549 after round 1; -0.563 after round 2 (sign-off's library, so sign-off's reading)
     - -23.963 filled; -11.194; -9.864
     - +0.026 filled; -0.00035; +0.052
     - 0
     - 0 antenna nets after each round
     - -
     - eco-signoff-liberty.rst
   * - mutant check on the base's RTL with the bench's cycle reference (scratch worktree at ac54cbe, -j 1; not a release run)
     - 99d149e, bench ac54cbe
     - signoff --only mutants
     - -
     - -
     - -
     - -
     - -
     - 26 of 30 caught; the check asked for the pending row to go
     - release-1.0-pass-5.rst
   * - trial: both revisions placed, repaired and given a clock tree from the RTL of 55c1517 (mends but the base's bank bits, the later line-store changes and code 4; worktree, four threads each; the clock tree stage was stopped; not a release run)
     - 55c1517 with eco/wpp
     - repair
     - base +0.038, revision +0.025
     - 0.000 and 0.000
     - -0.580 and -0.580 (before the tree's hold repair)
     - -
     - -
     - 49.2% and 53.9% of the L after repair
     - regress-mends.rst
   * - mutant check on the base's RTL of 86ab569 (clean clone, signoff --only lock,design,bench,coverage,mutants, -j 3; not a release run)
     - 86ab569
     - signoff (lock, design, bench and coverage pass)
     - -
     - -
     - -
     - -
     - -
     - mutants fail: 24 of 30 caught, 14 of 20 in control; new survivors in the initialization buffer and the line store's row entries
     - regress-mends.rst
   * - new pass of both revisions from a clean clone of afba203 (the RTL and flow of 86ab569), base at eight threads, revision at six
     - 86ab569 with eco/wpp
     - base: clock tree, routing running; revision: clock tree running
     - base: +0.013 after repair, -0.483 after the tree; revision: +0.039 after repair
     - base: 0.000, -0.871
     - base: +0.039 after the tree
     - -
     - -
     - base: 2,435,402 placed (53.5%), 2,621,696 after the tree (57.6%); revision: 2,482,839 placed (54.6%)
     - regress-mends.rst
   * - function checks of both revisions at 9f41acb (clean clone; base signoff --only lock,design,bench,coverage,mutants -j 5; revision the same at -j 2, its mutants stopped; not release runs)
     - 86ab569, bench 9f41acb
     - signoff: base lock, design, bench, coverage and mutants pass; revision lock, design, bench and coverage pass
     - -
     - -
     - -
     - -
     - -
     - base mutants 26 of 30 and 16 of 20 in control; revision coverage 97.2% of lines, 94.5% of branches
     - regress-mends.rst
   * - CI of 3818fe5 (clean clone, make ci; not a release run)
     - 3818fe5
     - flow through global placement, floorplan check, signoff (lock, design, bench, coverage, mutants)
     - -
     - -
     - -
     - -
     - -
     - floorplan check failed (placed 54.8% of the L over the bound of 54.0); mutants failed, 25 of 30 (mutant 24 survived again)
     - line-store-mends.rst
   * - new pass of both revisions from a clean clone of 3818fe5, base at eight threads, revision at six
     - 3818fe5 with eco/wpp
     - detailed route, third iteration running (base)
     - base: -0.224 after repair, -0.336 after the tree, -0.361 after the route stage's repair; revision: +0.020, -0.275, -0.354
     - base: -0.402, -0.872, -55.149; revision: 0.000, -1.808, -17.851
     - base: +0.045 after the tree, -0.072 after the route stage's repair; revision: +0.037, +0.033
     - none at global route
     - router: base 111,250 and revision 118,349 violations after iteration 0, base 60,561 after iteration 1
     - base: 2,495,304 placed (54.8%), 2,692,325 after the tree (59.2%); revision: 2,560,577 placed (56.3%), 2,753,742 after the tree (60.5%)
     - line-store-mends.rst
   * - CI of 4b58b57 (clean clone, make ci, beside the layout pass; not a release run)
     - 3818fe5, bench 4b58b57
     - flow through global placement, floorplan check, signoff --early, signoff (lock, design, bench, coverage, mutants); CI PASS in 3,030 s
     - -
     - -
     - -
     - -
     - -
     - floorplan check passed with 3 open items; mutants 26 of 30 and 16 of 20 in control
     - line-store-mends.rst
   * - function checks of the revision at 4b58b57 (clean clone, make wpp-ci CI_JOBS=2; not a release run)
     - 3818fe5, bench 4b58b57
     - signoff: lock, design, bench (16 of 16) and coverage (3 of 3) pass
     - -
     - -
     - -
     - -
     - -
     - lines 97.2%, branches 94.3% by the design's own bench
     - line-store-mends.rst
   * - mutant check of the revision at 4b58b57 (clean clone, signoff run -D variant=wpp --only mutants -j 1, beside the layout pass; not a release run)
     - 3818fe5, bench 4b58b57
     - signoff: mutants pass (2 of 2 items, 7,036 s)
     - -
     - -
     - -
     - -
     - -
     - 26 of 30 and 17 of 20 in control; the own bench alone 80.0% and 85.0%
     - line-store-mends.rst
   * - layout pass of 7b98d41 (clean clone, base at eight threads, revision at six; stopped in the route stage's repair)
     - 7b98d41 with eco/wpp
     - global route
     - base +0.032 after repair, -0.126 after the tree; revision +0.038, -0.580
     - -
     - base +0.040, revision +0.046 after the tree
     - base 2,280, revision 4,064
     - -
     - base 54.7% placed, 59.1% after the tree; revision 56.5%, 60.9%
     - line-store-masks.rst
   * - layout pass of 632f068 (clean clone, eight and six threads; abandoned)
     - 632f068 with eco/wpp
     - global route
     - base -0.651 after repair, -1.818 after the tree; revision +0.047, -0.198
     - -
     - -
     - base 811, revision 626
     - -
     - base 55.9% placed (over the check's bound), 60.5% after the tree; revision 56.9%, 61.4%
     - line-store-masks.rst
   * - CI of ab4b17d (clean clone, make ci, THREADS=3 CI_JOBS=2; not a release run)
     - 7b98d41, flow ab4b17d
     - flow through global placement, floorplan check, signoff --early, signoff (lock, design, bench, coverage, mutants); CI PASS in 2,633 s
     - -
     - -
     - -
     - -
     - -
     - floorplan check passed with 3 open items (54.9%, band 54.7%, arm 55.4%); mutants 26 of 30 and 17 of 20 in control
     - mended-rtl-pass.rst
   * - layout pass of fa07e2e (clean clone; base from the route stage at 13 threads; the revision stopped at its detailed route)
     - 7b98d41 with eco/wpp, flow ab4b17d
     - base: detailed route (fill running); revision: global route
     - base +0.010 after repair, +0.021 after the tree, -0.247 after the route stage's repair; revision -0.024, -0.085, -0.290
     - base -15.117, revision -25.020 after the route stage's repair
     - base +0.050 and revision +0.047 after the tree; -0.036 and -0.023 after the route stage's repair
     - base 463, revision 2,942 (all behind the band's record memories)
     - base: 38 router violations after 64 iterations
     - base 54.9% placed, 59.2% after the tree; revision 56.5%, 60.9%
     - mended-rtl-pass.rst
   * - trial: make congestion on the repaired placement with the pocket blockages (scratch clone, one and two threads) and without them (the pass of fa07e2e's databases)
     - 7b98d41 with eco/wpp, flow of ce6e942
     - global route of the repaired placement
     - with: base +0.039, revision +0.019 after repair; -1.020 and -1.039 on global-route parasitics (without: -1.487, -1.795)
     - -
     - -
     - with: 0 and 0; without: 425 and 2,581
     - -
     - with: base 54.5% placed, revision 55.8%
     - mended-rtl-pass.rst
   * - layout pass of ce6e942 (clean clone, base at eight threads, revision at six)
     - 7b98d41 with eco/wpp, flow ce6e942
     - detailed route, first iteration (base: 109,697 violations after it; revision half through it); ended with its session
     - base +0.039 after repair, +0.049 after the tree; revision +0.019, -0.186
     - revision -0.227 after the tree
     - base +0.043, revision +0.048 after the tree
     - none after the tree (both)
     - -
     - base 54.5% placed, 58.8% after the tree; revision 55.8%, 60.2%
     - mended-rtl-pass.rst
   * - CI of 223061c (clean clone, make ci, THREADS=3 CI_JOBS=2, beside the pass of ce6e942; not a release run)
     - 7b98d41, flow ce6e942
     - flow through global placement, floorplan check, signoff --early, signoff (lock, design, bench, coverage, mutants); CI PASS in 3,918 s
     - -
     - -
     - -
     - -
     - -
     - floorplan check passed with 3 open items (54.5%, band 53.4%, arm 56.6%); mutants 26 of 30 and 17 of 20 in control
     - mended-rtl-pass.rst
   * - CI of bb78155 (clean clone, make ci, THREADS=2 CI_JOBS=2, beside the pass of 5097dcb; not a release run)
     - 5097dcb, flow ce6e942
     - flow through global placement, floorplan check, signoff --early, signoff (lock, design, bench, coverage, mutants); CI PASS in 3,606 s
     - -
     - -
     - -
     - -
     - -
     - mutants 26 of 30 and 17 of 20 in control (survivors 21, 26, 32, 33; 102, 104, 108)
     - read-back-hold-pass.rst
   * - make wpp-ci of bb78155 with the mutant check (clean clone, CI_JOBS=1, beside the pass of 5097dcb)
     - 5097dcb with eco/wpp
     - signoff -D variant=wpp (lock, design, bench, coverage, mutants): all pass
     - -
     - -
     - -
     - -
     - -
     - bench 16 of 16; mutants 26 of 30 and 18 of 20 with the extra benches, own bench alone 80.0% and 85.0%
     - read-back-hold-pass.rst
   * - layout pass of 5097dcb (clean clone, make signoff THREADS=8 WPP_THREADS=6)
     - 5097dcb with eco/wpp, flow ce6e942
     - detailed route (both): base in its fourth iteration, revision in its third at the last reading (21:47)
     - base +0.025 after repair, +0.043 after the tree, -0.205 after the route stage's repair; revision +0.029, -0.097, -0.361
     - base -3.916, revision -24.074 after the route stage's repair
     - base +0.035 and revision +0.046 after the tree; -0.042 and -0.035 after the route stage's repair
     - none after the tree (both)
     - base: 113,176, 62,837 and 59,418 router violations after its first three iterations; revision 117,752 and 65,822 after two
     - base 54.4% placed, 58.7% after the tree; revision 55.9%, 60.2%
     - read-back-hold-pass.rst
   * - sign-off of 826604f (make signoff from a clean checkout, on other machines; its files are not in this repository)
     - 5097dcb with eco/wpp, flow ce6e942
     - sign-off of both revisions: failures outside the pending list (setup, clock slew and record in the base; hold, electrical and record in the revision)
     - signoff: base -0.839 (344 of 29,390 endpoints)
     - signoff: base -66.69
     - signoff: revision -0.034 (one endpoint)
     - -
     - -
     - signoff: base 2.6895e+06 um2, revision 2.761e+06 um2
     - eco-closing.rst
   * - CI of cb9341c (clean clone, make ci, THREADS=2 CI_JOBS=2, beside the base's layout run of cb9341c; not a release run)
     - 5097dcb, flow cb9341c
     - ECO driver test (11 of 11), flow through global placement, floorplan check, signoff --early, signoff (lock, design, bench, coverage, mutants); CI PASS in 3,506 s
     - -
     - -
     - -
     - -
     - -
     - mutants 26 of 30 and 17 of 20 in control (survivors 21, 26, 32, 33; 102, 104, 108)
     - eco-closing.rst
   * - layout run of the base at cb9341c (clean clone, make final THREADS=13, beside the CI of cb9341c)
     - 5097dcb, flow cb9341c
     - fill; ECO round 1 in its second pass's detailed route at 03:28 (no ECO result, GDS or sign-off)
     - +0.025 after repair, +0.043 after the tree, -0.205 after the route stage's repair, -1.069 on the filled database
     - -3.916 after the route stage's repair, -172.990 filled
     - +0.035 after the tree, -0.042 after the route stage's repair, -0.058 filled
     - none after the tree
     - 113,176, 62,837, 59,418 after three iterations, 0 after ten (2 h 42 min); no antenna violation after fill
     - 54.4% placed, 58.7% after the tree, 59.1% after the route stage's repair
     - eco-closing.rst, eco-fill-base.png
   * - CI of 19f0879 (clean clone, make ci, THREADS=2 CI_JOBS=2, beside the first start of the pass of 19f0879; not a release run)
     - 19f0879, flow cb9341c
     - ECO driver test (11 of 11), flow through global placement, floorplan check (three open items), signoff --early, signoff (lock, design, bench, coverage, mutants); CI PASS in 3,033 s
     - -
     - -
     - -
     - -
     - -
     - 54.7% placed; mutants 26 of 30 and 17 of 20 in control (survivors 21, 26, 32, 33; 102, 104, 108)
     - data-end-pass.rst
   * - first start of the pass of 19f0879 (clean clone of e815f89 with 19f0879's RTL and patch, make signoff THREADS=7 WPP_THREADS=6; stopped)
     - 19f0879 with eco/wpp, flow cb9341c
     - route stage (both), stopped at 05:44 after the tree's rebuffer chains were read
     - base +0.042 after repair, -0.357 after the tree; revision +0.004, -1.831
     - base -1.095, revision -6.782 after the tree
     - base +0.040, revision +0.050 after the tree
     - -
     - -
     - base 54.7% placed, revision 56.0%; after the tree 60.3% (revision)
     - data-end-pass.rst
   * - make wpp-ci of 77e15ea (clean clone, CI_JOBS=2; not a release run)
     - 19f0879 with eco/wpp
     - signoff (lock, design, bench, coverage) on the revision's RTL
     - -
     - -
     - -
     - -
     - -
     - bench 16 of 16; lines 97.2%, branches 94.3% by its own bench; throughput 2014
     - data-end-pass.rst
   * - second start of the pass of 19f0879 (the same clone at 77e15ea, make signoff THREADS=7 WPP_THREADS=6, from 05:44)
     - 19f0879 with eco/wpp, flow 77e15ea
     - base fill, ECO started 10:31; revision route (no violation), fill started; stopped with the session
     - base +0.042 after repair, -0.014 after the tree, -0.145 after the route stage's repair, -0.871 filled; revision +0.004, -0.029, -0.132
     - base -0.014, -1.024, -112.311 filled; revision -0.029, -1.115
     - base +0.040, +0.007, -0.048 filled; revision +0.050, -0.077
     - none (37.74% and 39.40% of the capacity)
     - base 0 after eight iterations, no antenna violation after fill; revision 0 after ten
     - base 54.9% after repair, 58.9% after the tree, 59.3% after the route stage's repair; revision 56.2%, 60.2%, 60.6%
     - data-end-pass.rst, data-end-cts-base.png, data-end-cts-wpp.png, data-end-fill-base.png
   * - CI of ac19352 (clean clone, make ci, THREADS=2 CI_JOBS=2, beside the second start of the pass of 19f0879; not a release run)
     - 19f0879, flow 77e15ea
     - ECO driver test (11 of 11), flow through global placement, floorplan check (three open items), signoff --early, signoff (lock, design, bench, coverage, mutants); CI PASS in 3,071 s
     - -
     - -
     - -
     - -
     - -
     - mutants 26 of 30 and 17 of 20 in control (the same survivors)
     - data-end-pass.rst
   * - make wpp-ci WPP_CI_CHECKS=mutants of 9cc0d13 (clean clone, CI_JOBS=2; not a release run)
     - 19f0879 with eco/wpp
     - signoff (mutants) on the revision's RTL
     - -
     - -
     - -
     - -
     - -
     - mutants 26 of 30 and 18 of 20 in control with the extra benches (survivors 21, 26, 32, 33; 103, 105); own bench alone 80.0% and 85.0%
     - data-end-pass.rst
   * - third part of the pass of 19f0879 (the same clone at 77e15ea, make final at THREADS=7 and the revision's settings at 6, from 11:07 of the next session; stopped)
     - 19f0879 with eco/wpp, flow 77e15ea
     - revision fill; both ECO stages through closing round 2, stopped in closing round 3 with the session
     - revision -1.134 filled; ECO rounds 1 undone (base -0.937, revision -1.146); kept closing round 2: base -0.870, revision -1.121
     - revision -205.359 filled; kept: base -123.743, revision -212.499
     - revision -0.010 filled; kept: base -0.035, revision +0.006
     - -
     - revision 0 after fill (64 antenna nets repaired, none left); every ECO round routed with no violation
     - pins over a limit: base 35 filled, 16 kept; revision 23 and 7 (fanout)
     - data-end-pass.rst, data-end-fill-wpp.png
