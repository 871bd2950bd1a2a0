Clock spread inside a lane: where it comes from, and two tree-stage trials
=========================================================================

The wavefront revision's worst setup paths run between registers of one lane's sequencer, and on the worst of them (lane 2, ``cur[331]`` to ``cur[316]``, in an ECO round on the third pass's filled database) the capture clock arrived 0.40 ns before the launch clock. The clock report gives the same picture for whole lanes: 523 to 845 ps of spread at the slow corner against 300 ps. This record takes the spread apart on the third pass's databases of the revision (runs/release-1.0-pass-3.rst) and measures two changes to the tree stage on its repaired placement (``6_repair.odb``). Nothing here changed the flow.

Method
------

A timing script read the filled database with its slow corner's parasitics (``9_fill_slow.spef``) and listed the latest rising arrival at every register and memory clock pin of ``clk_core``, with the cells of its clock path. The tree-stage trials ran ``flow/cts.tcl`` at two threads on a copy of ``6_repair.odb``; the stage's own report gave setup and hold, and the clock report (``scripts/clock_report.tcl``, mode func, slow and typical corners) read each result with estimates from placement (``CLOCK_SPEF=placement``). That option of the clock report had stopped with "slow is not the name of a scene" since ``flow/rc.tcl`` set its values by corner, as a clock report session holds one corner alone; it now applies the session's corner's lines of ``flow/rc.tcl`` (the slow lines at nominal capacitance for the typical corner), and read the third pass's tree-stage database as below.

Where the spread comes from (filled database, lane 2, slow corner)
------------------------------------------------------------------

Lane 2's 3,824 register and memory clock pins arrive between 3,090 and 3,612 ps (the clock report's figures); the sequencer's 1,925 between 3,200 and 3,612 ps.

- 2,987 pins sit 26 cells below the clock port and arrive between 3,309 and 3,550 ps.
- The latest, 43 sequencer pins at 3,598 to 3,612 ps, hang below two buffers that ``repair_clock_nets`` put on long wires (``wire90596``, ``wire90597``) after the tree builder had balanced the tree: about 200 ps more than their neighbours.
- The earliest sequencer pins (3,200 to 3,232 ps) are on level-7 nets of the tree builder's tree that drive registers without a leaf buffer, one level fewer than the rest (the tree builder's own log gives a path depth of 10 to 11 in each lane's register tree).
- The count gate's 289 pins arrive at 3,090 to 3,258 ps, the earliest group of the lane.

At the tree stage the middle 90% of each lane's register and memory clock pins lie within 203 to 316 ps of one another (listing script); the lane figures of the clock report (415 to 1,022 ps) come from the first and last percent.

Trials on the tree stage (estimates from placement)
---------------------------------------------------

==========================================  ===================  ====================  ====================
Figure                                      tree stage as built  -repair_clock_nets    clock_wire_limit
                                            (third pass)         inside the builder    800 um
==========================================  ===================  ====================  ====================
buffers added on long clock wires           70 on 41 nets        6 on 4 nets inside,   15 on 10 nets
                                                                 65 on 45 after
register spread lane 0 / 1 / 2 / top,       1022/459/415/1038    1022/533/465/967 (a)  718/353/419/1005
slow (ps)
insertion max, slow (ns)                    4.34                 4.30 (a)              4.11
worst clock slew at a register or memory,   168 (199 on the      -                     205 (224 on the
typical (ps)                                tree)                                      tree)
clock report fails, func, slow and typical  21                   -                     40
setup WNS / TNS, stage report (ns)          -0.152 / -0.152      -0.147 / -0.147       -0.147 / -0.147
hold buffers                                1,697                -                     1,572
==========================================  ===================  ====================  ====================

(a) From the listing script, which counts the memory clock pins with the registers, not from the clock report.

- The tree builder's own ``-repair_clock_nets`` option buffers only wires over the length that it derives for its strongest buffer (the stage's later repair warns of 1,373 um), so it left the tree as it was, and the later step with its 400 um limit made the same spread.
- With the later step's limit at 800 um it added 15 buffers instead of 70 and cut lane 0's spread by 304 ps and lane 1's by 106 ps, while lane 2 and the top level stayed as they were. The long wires left unbuffered slew up to 205 ps at register clock pins at the typical corner (224 ps on the tree's own pins), against 150 ps, so the clock report fails 40 items instead of 21; the ECO stage's clock slew session would repair those by adding buffers after the route, with the same effect on the spread as the step it replaces.
- Neither trial moved the stage's worst setup path (-0.147 ns against -0.152 ns), whose launch and capture registers sit in the middle of their lane's arrivals.

What follows
------------

The tree sets a spread of about 200 to 300 ps in the bulk of each lane, and single subtrees add up to 300 ps above or below it. Closing the wavefront revision's setup (-0.626 ns at the best sign-off, runs/eco-detours.rst) by the tree alone would need the capture clocks of its worst paths to arrive later, not a smaller spread in general; neither trial was carried to the route. A longer wire limit trades the spread for slew at the typical corner, so the flow keeps 400 um; the next attempt would buffer the long wires before the tree builder balances the tree, or balance the subtrees again after the step.

A third trial: the builder's level balancing
--------------------------------------------

A third trial on the fifth release pass's repaired placement of the revision (``6_repair.odb``, four threads) added ``-balance_levels`` to the tree builder's command, whose help describes it as keeping the number of levels even across clock gates. This build of OpenROAD warns that the option is obsolete (CTS-0132), and the stage gave the same tree as the pass's own tree stage at six threads: the same cells by master, setup -0.152 ns and hold +0.044 ns, and the same clock report (spreads 1,022 / 459 / 415 / 1,038 ps at slow, insertion 4.34 ns, estimates from placement).
