Parasitics correlation with sign-off
====================================

On the last routed pass, sign-off read -2.473 ns of setup at the slow corner, while the flow's own report read -1.911 ns after extraction (9_finish) and -1.508 ns at global route. Both tools ran OpenRCX with the kit's rules file on the same layout, and the sign-off SPEF for the slow corner differs from the flow's ``9_fill.spef`` in two header lines only: the date and the capacitance unit.

::

  9_fill.spef                    *C_UNIT 1 PF
  sign-off slow_1p08V_125C.spef  *C_UNIT 1.12 PF
  sign-off fast_1p32V_m40C.spef  *C_UNIT 0.88 PF
  sign-off typ_1p20V_25C.spef    *C_UNIT 1 PF

Every other line of the two files is equal byte for byte (``cmp`` from line 13 on).

Cause
-----

Sign-off times the slow corner with maximum RC and the fast corner with minimum RC, which it builds by scaling every capacitance of the nominal extraction by 1.12 and 0.88. The flow read the nominal SPEF for both corners. Many of the worst paths run through size-1 gates that drive 80 to 140 fF (on the worst, ``_210388_`` a nor2_1 into 140 fF with a 1.77 ns slew), so 12% more load costs the sequencer paths among the 20 worst 0.55 to 0.75 ns each, and the memory read paths about 0.18 ns.

We checked the other differences and found them not to matter here:

- Via resistance. Sign-off sets Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm on the technology before extraction. The kit's technology LEF already holds exactly these values, so the flow's extraction uses them too, which the equal SPEF bodies confirm.
- Mode. Sign-off holds ``scan_en`` and ``scan_mode`` at 0, while the flow leaves them free. With the scaled SPEF and the flow's libraries the worst slack reads -2.650 ns either way.
- Derates (5%, early and late, cells and nets) and uncertainty (0.26 ns setup) come from the same constraint files in both runs.

One difference does matter, and it lies outside the extraction. Sign-off reads revision 0.1.3 of the standard-cell library for the slow corner, and the flow reads the kit's revision 0.1.4, whose pins carry capacitance ranges (for example ``rise_capacitance_range (0.00238449, 0.00269146)`` against a single value). With identical parasitics the flow therefore reads -2.650 ns where sign-off reads -2.473 ns. On the worst path the data path takes 10.662 ns against 10.492 ns, and the clock reconvergence pessimism credit is 0.778 ns against 0.659 ns. Read with sign-off's library file in place of the kit's, the scaled SPEF and the flow's own constraints give -2.473 ns, the sign-off figure.

Fix
---

- Extraction (finish and views). The nominal SPEF is still written, and scaled copies for the slow and fast corners are made by changing ``C_UNIT`` to 1.12 and 0.88, as sign-off does. The finish stage reads each copy into its own corner. The views stage writes ``leveret_slow.spef`` and ``leveret_fast.spef`` next to ``leveret.spef``.
- Estimates (``flow/rc.tcl``). Values are now given per corner. They are fitted on the routed pass against the extraction. Placement estimates had 1579.3 pF of wire capacitance and global-route estimates 1978.4 pF, against 1878.9 pF extracted (2104.4 pF at 1.12). The per-um capacitances were scaled so that both estimates give 2104.3 and 2104.4 pF at the slow corner. With sign-off's 20 ohm per via, the global-route estimate summed to 52,689 kohm of resistance against 31,934 kohm extracted, because it counts more vias than the detailed router lays (1,366,040). All its resistances were scaled by 0.606 to match. The placement estimate's resistance (30,804 kohm) was raised by 1.037.

``flow/correlate.tcl`` produced the figures below. It times a list of endpoints under several parasitic views of one stage. The global-routing view routes the stage afresh with the flow's layer adjustments, because guides read from a file give no parasitics.

Results
-------

These are setup slacks (ns) at the slow corner for sign-off's 20 worst setup endpoints, all on ``clk_core``. "Flow SPEF" is ``9_fill.spef`` as the flow read it. "Fixed" is the SPEF written and read by the new finish lines on ``9_fill.odb``. The placement and global-route (GR) columns are estimates on ``9_fill.odb``, before and after the new ``rc.tcl``. "Tree" gives both estimates on ``7_cts.odb`` after the change. There the netlist still lacks the route stage's repair, and the global route is that of the unrepaired tree (the flow's own report before repair read -3.620 ns with the previous values).

=================================  ========  =========  ======  ======  ======  ======  ======  ======  ======
Endpoint                           Sign-off  Flow SPEF  Fixed   Place   Place   GR      GR      Tree    Tree
                                                                before  after   before  after   place.  GR
=================================  ========  =========  ======  ======  ======  ======  ======  ======  ======
lane 1 sequencer.cur[328]          -2.473    -1.911     -2.650  0.672   -0.288  -0.269  -0.530  -0.459  -0.319
lane 2 sequencer.follow_sao_up     -2.068    -1.507     -2.204  0.309   -0.521  -0.387  -0.571  -0.771  -3.948
lane 2 sequencer.follow_sao_left   -1.723    -1.207     -1.873  0.640   -0.096  0.051   -0.145  -0.764  -3.352
lane 1 sequencer.cur[329]          -1.633    -1.137     -1.801  0.781   -0.188  0.202   0.065   -0.355  -0.439
lane 0 sequencer.cur[327]          -1.359    -0.908     -1.534  0.638   -0.425  0.052   -0.156  -0.489  -1.492
lane 0 sequencer.phase_a           -1.340    -0.926     -1.532  0.633   -0.377  0.169   -0.041  -0.614  -1.497
lane 1 decoder.forward_q           -1.333    -0.992     -1.556  0.053   -1.245  -0.121  -0.362  -1.226  -2.586
lane 1 sequencer.cur[318]          -1.271    -0.761     -1.390  0.368   -0.600  -0.252  -0.500  -1.175  -1.254
lane 1 sequencer.cur[317]          -1.271    -0.835     -1.438  0.572   -0.459  0.147   -0.026  -0.660  -0.400
lane 1 sequencer.cur[216]          -1.219    -0.708     -1.384  0.564   -0.525  0.188   -0.015  -0.686  -0.422
lane 0 sequencer.cur[285]          -1.200    -0.886     -1.431  0.399   -0.697  -0.202  -0.456  -0.756  -1.138
lane 0 rec_ram.rdata[3]            -1.199    -1.051     -1.234  -0.348  -0.626  -1.493  -1.495  -0.652  -1.411
lane 1 sequencer.cur[313]          -1.196    -0.763     -1.375  0.543   -0.514  0.090   -0.098  -0.675  -0.258
lane 0 rec_ram.rdata[18]           -1.188    -1.048     -1.223  -0.194  -0.449  -1.398  -1.406  -0.443  -1.240
lane 0 sequencer.cur[20]           -1.186    -0.807     -1.402  0.639   -0.565  -0.040  -0.175  -0.625  -0.794
lane 1 sequencer.cand_ctx[13]      -1.172    -0.866     -1.409  0.474   -0.571  -0.069  -0.315  -0.749  -0.766
lane 0 rec_ram.rdata[14]           -1.170    -1.037     -1.205  -0.273  -0.532  -1.408  -1.410  -0.566  -1.334
lane 0 rec_ram.rdata[0]            -1.166    -1.028     -1.202  -0.281  -0.543  -1.408  -1.415  -0.592  -1.342
lane 0 rec_ram.rdata[6]            -1.158    -1.021     -1.195  -0.225  -0.474  -1.365  -1.370  -0.528  -1.304
lane 1 sequencer.cur[323]          -1.156    -0.846     -1.396  0.503   -0.566  -0.107  -0.355  -0.730  -0.794
worst of the design                -2.473    -1.911     -2.650  -0.412  -1.370  -1.493  -1.495  -1.226  -3.948
=================================  ========  =========  ======  ======  ======  ======  ======  ======  ======

After extraction the flow now reads the same parasitics as sign-off, and it is 0.03 to 0.24 ns pessimistic on every one of the 20 endpoints (0.177 ns on the worst). The gap comes from the library revision described above. The worst slack of the design was read back from the two scaled files in a separate session, since the session that extracted them had been started without the built-tree flag, which leaves the port delays referenced to ideal clocks (it read -4.667 ns on port paths, with the same 20 endpoint slacks). At the tree stage, the flow's report read -0.400 ns with the previous ``rc.tcl``, and the placement estimate with the new one reads -1.226 ns.

The estimates are still far from sign-off. Their capacitance totals now match, but on the worst path they miss by 2.2 ns at placement and 1.9 ns at global route. The loads on that path are not where the totals put them. Under the placement estimate the worst path to ``cur[328]`` runs through other gates, and along sign-off's path four nets carry a half to a third of their extracted load (slow corner, fF, estimates after the change):

==================================  ========  =========  ============
Driver on sign-off's worst path     Sign-off  Placement  Global route
==================================  ========  =========  ============
``cur[329]`` Q (sdfrbpq_1)          58.79     57.88      60.74
``_151283_`` Y (inv_1)              41.45     41.02      43.00
``_151286_`` Y (nor2_1)             81.33     26.49      55.13
``place63941`` X (buf_1)            23.35     23.63      27.64
``_210388_`` Y (nor2_1)             139.83    48.57      68.71
``_210389_`` Y (inv_1)              119.72    28.84      58.31
``_211134_`` Y (a21oi_1)            93.86     42.17      50.88
``_211317_`` Y (nand4_1)            28.61     25.54      22.30
==================================  ========  =========  ============

Short nets agree within a few fF. Why these four carry so much more was not checked. A detour in the detailed route, or dense coupling where they run, would explain it.

The memory read paths (``rec_ram.rdata``) behave the other way, and the global-route estimate is 0.2 to 0.3 ns pessimistic on them. A uniform scale per layer cannot bring the estimates within 0.1 ns of sign-off on this design.

The library revision, measured on the final drop
------------------------------------------------

On the final drop's final database of the fifth release pass (``10_eco.odb``, its ECO stage's second round kept; runs/release-1.0-pass-5.rst) a flow session timed the design twice with that stage's slow and fast SPEF copies: once with the libraries as ``flow/load.tcl`` reads them, and once with the standard-cell files of the IHP SG13G2 platform that sign-off reads (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3) in place of the kit's (0.1.4). The memories' files were the kit's both times. Two threads each; the sign-off column is that database's sign-off run at 5d3984f (runs/release-wpp-signoff-pass-5-alone.txt).

==============================  =============  ==================  ==========
Figure                          kit's library  platform's library  sign-off
==============================  =============  ==================  ==========
setup WNS, slow (ns)            -0.679         -0.505              -0.505
setup TNS, slow (ns)            -33.864        -6.694              -6.694
hold WNS, fast (ns)             -0.0152        +0.0083             +0.0083
hold WNS, slow (ns)             +0.1230        +0.1357             +0.1357
==============================  =============  ==================  ==========

The same two sessions on the base's final database (``10_eco.odb`` of the second to fifth passes, byte for byte the same) read setup -0.131 ns (TNS -0.200 ns) and hold +0.0500 ns at fast with the kit's files, and +0.002 ns (TNS 0) and +0.0682 ns with the platform's; the base's sign-off of the fifth pass read +0.002 ns and +0.068 ns (runs/release-base-signoff-pass-5.txt).

With the platform's files the flow reads sign-off's figures to the picosecond on both databases, so the whole difference is the library revision and none of it the extraction. The kit's slow library counts five times the negative slack that sign-off counts, so an ECO stage that reads it spends most of its setup moves on endpoints that sign-off does not fail, and keeps or undoes its rounds by a slack 0.174 ns off sign-off's; its hold repair also chases a fast-corner miss (-0.015 ns) that sign-off does not see.

An ECO stage that read the platform's files in every session, tried on the final drop's filled database, did not do better than the stage with the kit's files: its rounds ended at -0.549 ns (with a 0.35 ps hold miss) and -0.563 ns, against the fifth pass's -0.505 ns (runs/eco-signoff-liberty.rst). The flow keeps the kit's files in every stage; moving every stage to sign-off's files, so that the flow predicts sign-off at each stage, is left to a full pass of both revisions.

Open points
-----------

- The library revision. Sign-off reads the slow standard-cell library from the OpenROAD flow scripts' platform (0.1.3), and the flow reads the kit's (0.1.4). The flow should read the same file as sign-off. The files that choose it are not part of the extraction. Measured on the final drop (section above), it is the whole difference there.
- ``flow/timing_model.tcl`` still reads the nominal ``leveret.spef`` for every corner. To model the slow and fast corners as sign-off times them, it should read ``leveret_slow.spef`` and ``leveret_fast.spef``.
- The per-layer fit uses wire totals for the whole design. A fit per net class (long nets on Metal2 and Metal3 near the sequencers) was not tried.
- The flow was not rerun end to end, so placement and repair on the new estimates are untried. Higher estimated loads will make repair work harder before the route.
- Hold at the fast corner was not compared.
- Every run used one thread, on the databases of that routed pass.
