Leveret-CABAC integration
=========================

Leveret is the HEVC CABAC conformance analyzer of the stream-monitoring chip. It takes slice data and configuration from the chip's demultiplexer on a 64-bit AXI4-Stream input (``s_axis``), decodes up to three HEVC Main or Main 10 streams at once down to context selection, checks them against ITU-T H.265, and sends a record for every CTU, with segment summaries and read-back data, to the chip's DMA on a 64-bit AXI4-Stream output (``m_axis``). It is one flat block in IHP SG13G2 with ten SRAM macros, clocked by ``clk_core`` at 115 MHz and by the 27 MHz program clock ``clk_stc``. The block comes in two revisions, the base and the wavefront revision (``leveret-wpp``), which share the outline, the pins and the memories. Packets and records are specified in the interface note (Leveret-CABAC interface), and the floorplan is derived in the floorplan note (Leveret-CABAC floorplan).

We read the timing figures below from the base revision's hand-off views of the second release pass (Release 1.0, second pass), whose setup, hold, clock and electrical checks pass at sign-off. Figures that the views do not give come from the first pass (Release 1.0 pass: both revisions from clean clones), whose outline, pins, tree structure and scan chains the second pass kept. The timing figures will move with each layout, while the outline and the pins are frozen.

Outline
-------

The block is an L. Its notch is exactly the north-east quarter of the bounding box, so the notch corner lies at half the die's width and half its height. Coordinates are in um from the die's south-west corner.

=============================  ============================================================
Figure                         Value
=============================  ============================================================
bounding box                   2776.32 x 2782.08 um (7.724 mm2)
outline vertices               (0, 0), (2776.32, 0), (2776.32, 1391.04), (1388.16, 1391.04),
                               (1388.16, 2782.08), (0, 2782.08)
notch                          (1388.16, 1391.04) to (2776.32, 2782.08), 1388.16 x 1391.04 um
block area (the L)             5.793 mm2
core margin                    10.08 um east-west, 11.34 um north-south
=============================  ============================================================

Nothing of the block lies in the notch. It holds no cell, wire or supply shape of the block, and the chip's plan leaves it to the demultiplexer's memories. The stream pins face into it from its two edges.

The ten memories are fixed as follows. Lane 0 sits in the north-west arm, lanes 1 and 2 in the south band, and the init-value table under the notch corner.

==========================================  ====================  ==================  ======  ================
Instance                                    Macro                 Lower left (um)     Orient  Size (um)
==========================================  ====================  ==================  ======  ================
gen_lane[0].u_lane.u_rec_ram.u_macro        1P_512x64 (record)    (30.24, 1425.06)    R0      784.48 x 191.34
gen_lane[0].u_lane.u_ctx_ram.u_macro        2P_256x16 (context)   (30.24, 1636.74)    MX      419.95 x 136.97
gen_lane[0].u_lane.u_fifo_ram.u_macro       2P_512x32 (FIFO)      (30.24, 2525.04)    R0      685.49 x 219.77
gen_lane[1].u_lane.u_rec_ram.u_macro        1P_512x64 (record)    (30.24, 98.28)      MX      784.48 x 191.34
gen_lane[1].u_lane.u_ctx_ram.u_macro        2P_256x16 (context)   (30.24, 374.22)     MX      419.95 x 136.97
gen_lane[1].u_lane.u_fifo_ram.u_macro       2P_512x32 (FIFO)      (30.24, 1111.32)    R0      685.49 x 219.77
gen_lane[2].u_lane.u_rec_ram.u_macro        1P_512x64 (record)    (1961.76, 98.28)    MX      784.48 x 191.34
gen_lane[2].u_lane.u_ctx_ram.u_macro        2P_256x16 (context)   (2326.08, 374.22)   MX      419.95 x 136.97
gen_lane[2].u_lane.u_fifo_ram.u_macro       2P_512x32 (FIFO)      (2060.64, 1111.32)  R0      685.49 x 219.77
u_init_table.u_init_ram.u_macro             1P_256x32 (init)      (1179.84, 1209.60)  R0      416.64 x 118.78
==========================================  ====================  ==================  ======  ================

The macros are the kit's RM_IHPSG13 memories with the ``_c2_bm_bist`` suffix. Their BIST inputs are tied inactive inside the block, so the block offers no memory BIST at its ports.

Signal pins
-----------

Every signal pin is a 0.2 um wide rectangle reaching 0.72 um into the die from its edge, and neighbouring pins stand 2.88 um apart. The table gives the pin centres in the order in which they follow each other along the edge, bit 0 of a bus first. No pin lies on the north or the east edge.

==================  ======  ======================  ====================================
Edge                Layer   Pins, in order          Centres (um)
==================  ======  ======================  ====================================
west, x = 0         Metal3  scan_in[7:0]            y = 551.19 (bit 0) to 571.35 (bit 7)
west, x = 0         Metal3  scan_en                 y = 574.23
west, x = 0         Metal3  scan_mode               y = 577.11
west, x = 0         Metal3  rst_stc_n               y = 579.99
west, x = 0         Metal3  clk_stc                 y = 582.87
west, x = 0         Metal3  clk_core                y = 585.75
west, x = 0         Metal3  rst_core_n              y = 588.63
west, x = 0         Metal3  scan_out[7:0]           y = 591.51 (bit 0) to 611.67 (bit 7)
south, y = 0        Metal4  m_axis_tdata[63:0]      x = 1291.68 (bit 0) to 1473.12 (bit 63)
south, y = 0        Metal4  m_axis_tlast            x = 1476.00
south, y = 0        Metal4  m_axis_tvalid           x = 1478.88
south, y = 0        Metal4  m_axis_tready           x = 1481.76
notch, x = 1388.16  Metal3  s_axis_tvalid           y = 1411.04
notch, x = 1388.16  Metal3  s_axis_tready           y = 1413.92
notch, x = 1388.16  Metal3  s_axis_tlast            y = 1416.80
notch, x = 1388.16  Metal3  s_axis_lane_room[2:0]   y = 1419.68 (bit 0) to 1425.44 (bit 2)
notch, x = 1388.16  Metal3  s_axis_tkeep[7:0]       y = 1428.32 (bit 0) to 1448.48 (bit 7)
notch, x = 1388.16  Metal3  s_axis_tdata[24:0]      y = 1451.36 (bit 0) to 1520.48 (bit 24)
notch, y = 1391.04  Metal4  s_axis_tdata[63:25]     x = 1408.16 (bit 25) to 1517.60 (bit 63)
==================  ======  ======================  ====================================

The west pins are centred at x = 0.36 and the south pins at y = 0.36. On the notch's vertical edge the pins are centred at x = 1387.80 and face east into the notch, and on its horizontal edge at y = 1390.68 and face north. The two notch groups start 20 um from the notch corner. The block has 167 signal pins and the two supply pins.

Supply
------

The block's supply pins, VDD and VSS, are its TopMetal1 straps. They run north-south, 4 um wide, and alternate VSS and VDD every 37.8 um, so that each rail has a strap every 75.6 um. Straps west of the notch run the full height of the L, and the others stop at y = 1389.40, below the notch.

======  ======  ==================================  ===========================================
Net     Straps  Centres (um)                        Extent in y (um)
======  ======  ==================================  ===========================================
VSS     37      x = 30.08 + 75.6 k, k = 0 to 36     10.71 to 2771.37 for x < 1388.16,
                                                    10.71 to 1389.40 east of it
VDD     36      x = 67.88 + 75.6 k, k = 0 to 35     11.12 to 2770.96 for x < 1388.16,
                                                    11.12 to 1389.40 east of it
======  ======  ==================================  ===========================================

Under the straps, Metal1 rails follow the cell rows. Every memory brings its supply up on Metal4 pins over its whole height, and Metal5 straps 2 um wide at a 20 um pitch cross each memory east-west and join those pins to TopMetal1. The block's signal routing ends at Metal5, and above each memory Metal5 carries only east-west signal wires.

The chip supplies the block through TopMetal2 straps running east-west over it. The block's static IR-drop figure, held to 3% by the sign-off, assumes one strap of each rail every 150 um, VDD at y = 37.5 + 150 k and VSS at y = 112.5 + 150 k in block coordinates, 75 um apart. Each crossing of such a strap with a TopMetal1 strap of its own rail is a feed point. The sign-off configuration lists them, written from the power-grid database, and counts 522 on VDD and 495 on VSS. A chip grid that is sparser than this, or offset from it, is not covered by the block's IR-drop figure.

Routing over the block
----------------------

The block uses Metal1 to Metal5 for signals and TopMetal1 for its supply, and it draws nothing on TopMetal2. The chip may route over the block on TopMetal2 only, power straps and signals alike, including over the memories. Metal1 to TopMetal1 are the block's own inside the L. The notch belongs to the chip on every layer, because the block has no shape there.

The hand-off abstract expresses both rules. It is an L-shaped block of the bounding box's size, with obstructions on Metal1 to TopMetal1 and on Via1 to TopVia1 over the L only, cut back by each layer's minimum spacing around the signal pins on Metal3 and Metal4 and around the supply straps on TopMetal1. It has no shape in the notch on any layer and none on TopVia2 or TopMetal2. Every input pin carries the gate area on its net (ANTENNAGATEAREA) and every output pin its drivers' diffusion area (ANTENNADIFFAREA), so that the chip's router can judge the antenna rule across the block's edge. These areas are the totals on each net and are not split by layer.

Timing at the ports
-------------------

The block is signed off in two modes. In mode func ``scan_mode`` and ``scan_en`` are held at 0, and in mode shift both are held at 1. Every input and output delay counts from the mean clock arrival at the block's registers, so an input budget of 3.5 ns means that the data may reach the pin up to 3.5 ns after the clock edge reaches the block's registers. The clock tree aims to keep every register on a port path within 3% of the period or 0.5 ns, whichever is larger, of that mean at every corner (Leveret-CABAC clock tree, Targets). The timing views turn these budgets into arcs against the clock pins.

Mode func (``clk_core`` 8.695 ns, ``clk_stc`` 37.037 ns):

========================================================  ========  ===========================  ============
Ports                                                     Clock     Delay, max / min             Driver, load
========================================================  ========  ===========================  ============
s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tvalid   clk_core  input 3.5 / 0.0 ns (40%)     sg13g2_buf_4
s_axis_tready, s_axis_lane_room                           clk_core  output 3.5 / 0.0 ns (40%)    10 fF
m_axis_tready                                             clk_core  input 4.4 / 0.0 ns (51%)     sg13g2_buf_4
m_axis_tdata, m_axis_tlast, m_axis_tvalid                 clk_core  output 4.4 / 0.0 ns (51%)    20 fF
scan_en, scan_mode                                        clk_core  held at 0                    sg13g2_buf_4
scan_in[6:0]                                              clk_core  input 3.5 / 0.0 ns           sg13g2_buf_4
scan_out[6:0]                                             clk_core  output 3.5 / 0.0 ns          10 fF
scan_in[7]                                                clk_stc   input 3.5 / 0.0 ns           sg13g2_buf_4
scan_out[7]                                               clk_stc   output 3.5 / 0.0 ns          10 fF
rst_core_n, rst_stc_n                                     none      8.0 ns to the first flops,   sg13g2_buf_4
                                                                    no hold check
clk_core, clk_stc                                         own       clock                        sg13g2_buf_4
========================================================  ========  ===========================  ============

The percentages are of the ``clk_core`` period. The SDC also gives ``scan_en`` and ``scan_mode`` an input delay of 3.5 ns, which the sign-off does not use, because it holds both controls in either mode.

Mode shift (both clocks 40 ns):

========================================================  ========  ===========================  ============
Ports                                                     Clock     Delay, max / min             Driver, load
========================================================  ========  ===========================  ============
s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tvalid   clk_core  input 10.0 / 0.0 ns (25%)    sg13g2_buf_4
m_axis_tready, scan_in[6:0]                               clk_core  input 10.0 / 0.0 ns (25%)    sg13g2_buf_4
s_axis_tready, s_axis_lane_room, scan_out[6:0]            clk_core  output 10.0 / 0.0 ns (25%)   10 fF
m_axis_tdata, m_axis_tlast, m_axis_tvalid                 clk_core  output 10.0 / 0.0 ns (25%)   10 fF
scan_en, scan_mode                                        clk_core  held at 1                    sg13g2_buf_4
scan_in[7]                                                clk_stc   input 10.0 / 0.0 ns (25%)    sg13g2_buf_4
scan_out[7]                                               clk_stc   output 10.0 / 0.0 ns (25%)   10 fF
rst_core_n, rst_stc_n                                     none      10.0 ns to the flops,        sg13g2_buf_4
                                                                    no hold check
========================================================  ========  ===========================  ============

Both modes use a setup uncertainty of 0.26 ns, a hold uncertainty of 0.05 ns and derates of 5% early and late on cells and nets. The sign-off configuration holds the constraints to at least these budgets, that is a maximum delay no smaller and a minimum no larger than the table's, with the same driver and load.

Because the clock reaches the registers several nanoseconds after the pin, the timing views show negative setup and positive hold requirements at the inputs against the clock pin. For ``s_axis_tdata[0]`` at the slow corner they give -1.81 ns of setup and 2.00 ns of hold against ``clk_core``. The chip's hold repair at these inputs must use the views, not the budgets alone.

Clocks
------

=========  =========  =========  ==================================================
Clock      Period     Frequency  Insertion delay in the views (min to max)
=========  =========  =========  ==================================================
clk_core   8.695 ns   115 MHz    slow 2.69 to 4.05 ns, typical 1.72 to 2.61 ns,
                                 fast 1.18 to 1.78 ns
clk_stc    37.037 ns  27 MHz     slow 1.14 to 1.29 ns, typical 0.73 to 0.84 ns,
                                 fast 0.51 to 0.58 ns
=========  =========  =========  ==================================================

The two clocks are asynchronous. The only crossing is inside the block (the program-clock count, in Gray code, through a two-flop synchronizer per bit), so the chip must not time any path between them at the block's ports. Each clock pin is a Metal3 pin on the west edge and drives a sg13g2_buf_16, about 30 fF at the slow corner.

The insertion delay that the chip must balance against is the one in the block's timing views (the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin), which the table quotes for the base of the second release pass with extracted parasitics, written without a driving cell on the clock pins. The block's own target is 3.0 ns at the slow corner for the latest register or memory clock pin (Leveret-CABAC clock tree, Targets). When the present tree was first built, on the database of an earlier pass, it was estimated at 3.12 to 4.04 ns, 3.40 ns on average, at the slow corner on placement parasitics (Clock tree rebuilt from the lanes and units, Results). The figure will therefore change with each layout and must be taken from the views delivered with it.

Resets
------

Both resets are active low, asserted asynchronously and released inside the block through two-flop synchronizers in their own domain. The chip needs no synchronizer of its own.

=============  =================================  ===========================================
Reset          Minimum low time                   Clears
=============  =================================  ===========================================
rst_core_n     4 clk_core cycles                  lanes, FIFOs, rings, configuration and the
                                                  init-value table's valid flag
rst_stc_n      2 clk_stc cycles                   the program-clock count and its running
                                                  flag only; the core keeps running
=============  =================================  ===========================================

While ``rst_core_n`` is low, and until its release has been synchronized, ``s_axis_tready``, ``s_axis_lane_room`` and ``m_axis_tvalid`` are low. After each release the block expects the following.

- The demultiplexer sends a null packet (type 0x00, a header beat with ``tlast``) first. The intake discards every beat up to and including the first ``tlast``, because the demultiplexer may have been stopped in the middle of a packet.
- The DMA receives the reset notice (type 0xA0, a header and 32 beats of zero) before any other packet. It is longer than any other packet, so a packet that the reset cut short on ``m_axis`` and that the DMA joins to it always shows a wrong length.
- Configuration is lost. Lanes come out disabled, every rule mask is 0, and the init-value table must be loaded again with ``commit`` (the contents stay, but are not valid).

After ``rst_stc_n`` alone, records carry ``time valid`` clear until the core has seen the running flag set in three successive samples of the restarted count (Leveret-CABAC interface, Resets). In mode shift ``scan_mode`` bypasses both synchronizers, and the resets reach every flop directly.

Stream rates
------------

- Over a lane or table packet ``s_axis`` takes one beat every second cycle, because each memory behind it takes one 32-bit word a cycle. Its four-beat queue takes short bursts back to back. The demultiplexer should start a lane packet for lane *k* only while ``s_axis_lane_room[k]`` is high, since a packet started without room holds the input for every lane.
- ``m_axis`` carries at most one beat a cycle (64 bits at 115 MHz). Lanes decoding CTUs of one or two bins, as in all-skip pictures with 16x16 CTBs, can write records faster than that. Each lane's ring holds 464 record words and absorbs such bursts, after which the lane waits. While ``m_axis_tready`` is low nothing is lost, so a slow DMA costs decoding time but no records.

Scan
----

Every flop is a scan flop on one of eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain 7 holds the ``clk_stc`` flops and shifts on that clock, and chains 0 to 6 shift on ``clk_core``. The chains are stitched from placed positions, so their order and lengths are those of the delivered layout.

=======  ========  ===============================================
Chain    Clock     Flops in the quarter-notch pass
=======  ========  ===============================================
0 to 6   clk_core  1,779 or 1,780 each (12,457 in all)
7        clk_stc   27
=======  ========  ===============================================

In shift mode ``scan_mode`` is 1, which bypasses the reset synchronizers and opens the clock gates, and ``scan_en`` is 1, which selects every flop's scan input. The shift constraints run both clocks at 40 ns. In functional operation both controls must be held at 0. No chain ends on a synchronizer's first stage.

Hand-off views
--------------

``make signoff`` builds both revisions' layouts, signs each off, and collects each revision's views under ``build/handoff/base`` and ``build/handoff/wpp`` (``make handoff`` collects them again from finished builds). The names are the same in both folders.

==============================================  =================================================
File                                            Content
==============================================  =================================================
leveret.gds                                     layout, with the kit's cell and memory layouts
                                                streamed in
leveret.lef                                     L-shaped abstract (see Routing over the block),
                                                checked against the DEF when it is written
leveret.def                                     placed and routed design
leveret.odb                                     OpenROAD database of the final stage
leveret.v, leveret_power.v                      netlist, the second with supply connections
leveret_func.sdc, leveret_shift.sdc             constraints of each sign-off mode, as OpenSTA
                                                writes them for the final netlist, with both scan
                                                controls held as the sign-off holds them, and
                                                checked against the sign-off's reading of the mode
leveret_pins.txt                                pins in order along each edge, with layer,
                                                centre and size, then the supply straps
leveret_slow_1p08V_125C.lib                     timing view, slow corner
leveret_typ_1p20V_25C.lib                       timing view, typical corner
leveret_fast_1p32V_m40C.lib                     timing view, fast corner
leveret_typ_1p20V_25C.spef                      extracted parasitics, nominal
leveret_slow_1p08V_125C.spef,                   the same with every capacitance scaled by 1.12
leveret_fast_1p32V_m40C.spef                    and 0.88, as the sign-off reads them
reports/                                        the sign-off's report and log, and the flow's
                                                stage reports
==============================================  =================================================

The timing views are written in mode func, one corner a session, with the same scaled parasitics that the sign-off uses, and without the constraints' driving cells, so that an input's arcs hold the block's own delays and the chip's driver is timed once, at the top. The fast view pairs the cells at -40 C with the memories' -55 C tables, which are the only fast tables the kit has for them.

Wavefront revision
------------------

The wavefront revision has the base's ports, pins, outline and memories, and about 3% more logic (168,199 logic cells against the base's 163,297 at synthesis). It differs at the ports only in what it decodes and reports.

- Register 9 reads 1, against 0 in the base.
- It decodes slice segments with entropy_coding_sync_enabled_flag set, which the base skips as unsupported. Every CTB row is then a substream, and the demultiplexer sends each row after the first in a substream-start packet (0x11) whose argument is the row's entry point.
- It compares the argument of every substream-start packet with the bytes received for the segment, and reports a difference as syntax violation code 9, whose detail is the bytes received less the argument (Leveret-CABAC interface, Wavefront revision). The base receives the same argument for tile substreams and does not check it.

The context-table port muxing of the revision sits inside the two-cycle loop (Leveret-CABAC specification, The regular-bin loop). The loop's worst setup slack by lane, at the slow corner, from the flow's reports (``reports/7_cts.txt`` after the tree with the placement's wire estimates, ``reports/10_eco_after.txt`` on the final database with the flow's extraction; Release 1.0, fifth pass):

=====================  ============================  ============================
Lane 0 / 1 / 2         After the tree (ns)           Final database (ns)
=====================  ============================  ============================
base                   +1.112 / +1.673 / +1.656      +1.720 / +1.762 / +1.314
wavefront revision     +1.872 / +2.276 / +2.612      +1.855 / +2.086 / +2.003
=====================  ============================  ============================

The revision's final database is its ECO stage's second round. Sign-off's setup report lists the five worst paths of each group, and none of them runs through a context table in either revision, so sign-off gives no figure of its own for the loop.

Its layout is built from the base's floorplan: the same floorplan, power-grid and pin scripts with the same settings place the same outline, memories, grid and pins around its own netlist, and its cells are held at 54% of the L. Its sign-off configuration freezes the outline, every pin's shape and the pins' order against the base's final database, and ``make compare-pins`` compares the pins of the two final layouts by name, direction, layer, shape, place and order. Its timing views, insertion delay and scan chain lengths come from its own layout.
