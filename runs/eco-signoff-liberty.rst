ECO stage with sign-off's standard-cell Liberty files: a trial on the final drop
================================================================================

The flow times the standard cells with the kit's Liberty files (revision 0.1.4) and sign-off with those of the IHP SG13G2 platform of the flow scripts (revision 0.1.3). On the final drop's final database of the fifth release pass the flow read -0.679 ns of setup (TNS -33.864 ns) and sign-off -0.505 ns (TNS -6.694 ns), and a flow session with the platform's files read sign-off's figures exactly (runs/correlation.rst, The library revision, measured on the final drop). The kit's files count five times sign-off's negative slack on that database, so the ECO stage spends most of its setup moves on endpoints that sign-off does not fail, and keeps or undoes its rounds by a slack 0.174 ns off sign-off's. This trial ran the ECO stage with the platform's files to see whether repairs aimed at sign-off's own endpoints close more of the gap. It did not, and the flow is unchanged.

Method
------

A scratch worktree at 5d3984f held two changes to ``flow/eco.tcl``, with the Makefile passing a new variable through:

- With ``ECO_SIGNOFF_LIBERTY=1`` every session of the stage (the clock slew session and both passes of each round) replaced each standard-cell file that ``flow/load.tcl`` reads by the platform's file of the same name under ``$FLOW_HOME/platforms/ihp-sg13g2/lib``; the memories' files stayed the kit's, as in sign-off's timing. A flow session with the same replacement timed the fifth pass's final database at -0.505 ns, TNS -6.694 ns and hold +0.0083 ns, sign-off's figures.
- In the second run, a round that gains setup but leaves a hold miss where its input had none went on as the next round's input, the last database that met hold being kept aside, instead of being undone at once.

The stage ran on the fifth pass's filled database of the revision (``9_fill.odb``, copied with the stages before it into the scratch build, every stamp holding) at 6 threads with ``ECO_DETOURS=1 ECO_CLOCK_FAR=1`` as the revision's build runs it. Figures are the stage's own, timed with the platform's files on its extraction, so they are what sign-off reads on the same database.

Results
-------

=====================================  ==================  ===========  ==================  =============
Database                               setup WNS, slow     setup TNS    hold WNS, fast      rerouted nets
                                       (ns)                (ns)         (ns)                (second pass)
=====================================  ==================  ===========  ==================  =============
filled database (stage input)          -0.675              -23.963      +0.026              -
round 1 (24 clock slew edits)          -0.549              -11.194      -0.00035            437
round 2 (from round 1)                 -0.563              -9.864       +0.052              91
fifth pass's final database, for       -0.505              -6.694       +0.0083             -
comparison (kit's files in the stage)
=====================================  ==================  ===========  ==================  =============

- First run (21:34 to 22:35): round 1's repairs (first pass 110 cells added and 173 resized, 145 of 739 rerouted nets on detours; second pass 97 added and 95 resized, 14 of 437 on detours, 203 nets and cells kept from the repairs) gained 0.126 ns of setup and halved the TNS, but missed hold at the fast corner by 0.35 ps, where the filled database met it by 26 ps. The stage's rule undid the round (a round that turns a hold pass into a miss is worse than its input) and ended with the filled database.
- Second run (22:44 to 00:36), with the hold-miss round carried on: round 1 came out the same to the last digit. Round 2 repaired the hold miss (+0.052 ns) and cut the TNS further, but ended 14 ps worse in setup than round 1 (second pass: 16 cells added, 17 resized, 91 nets rerouted, none on a detour), so the rule undid it, and since round 1 missed hold the stage ended with the filled database again. Round 2's database was not kept aside, as the rule kept only a database that the loop accepted: that rule was wrong, since round 2 met hold and was 0.112 ns better than the filled database.
- Neither round reached the fifth pass's -0.505 ns, which the stage made with the kit's files from the same filled database (its round 2 kept; the fourth pass's round 1, with fewer antenna repairs, read -0.528 ns at sign-off). With the kit's files the same round 1 rerouted 1,115 and 707 nets in its two passes, against 739 and 437 here: the kit's files fail about three and a half times the TNS of the platform's on the filled database (-85.901 against -23.963 ns), so setup repair to the same 0.05 ns margin reaches more paths and upsizes more cells. The likely reading, not tested further, is that this over-repair outlasts each round's reroute, while with sign-off's files the repaired paths sit at the margin and the reroute's detours and coupling take it back. Neither round put a delay cell on a register clock.
- Each round's antenna repairs ended clean (12 nets, then 1, then none in round 1; 3, then none in round 2).

What follows
------------

The flow keeps the kit's files in every stage, and the revision's best database stays the fifth pass's (-0.505 ns at sign-off). A next attempt with sign-off's files would need a larger setup margin in the ECO stage, to stand in for the over-repair that the kit's files give, and the hold rule would have to keep aside every database that meets hold and beats the one kept aside before, not only those that the loop accepts. Both changes would enter the base's ECO stage too. Moving every stage to sign-off's files is the correlation's fix (runs/correlation.rst), for a full pass of both revisions.
