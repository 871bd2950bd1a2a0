Hand-off abstract and pin order
===============================

The views stage's ``write_abstract_lef -bloat_occupied_layers`` writes the block as its bounding rectangle with every layer obstructed, the notch and TopMetal2 included. ``scripts/abstract.py`` writes the hand-off abstract from the final DEF instead: the L with obstructions on Metal1 to TopMetal1 and Via1 to TopVia1, cut back around the pins, nothing in the notch or on TopVia2 and TopMetal2, the supply straps on TopMetal1 as the VDD and VSS pins, and the antenna areas on every signal pin. ``scripts/check_abstract.py`` compares it with the DEF, and ``scripts/pin_order.py`` writes the pin order. ``make handoff`` runs all three for each revision.

We ran them on the final DEF of the quarter-notch pass (flow 759e741). The DEF has 3.7 million lines, and the abstract took 3.1 s, the pin order 0.4 s and the check 0.5 s.

=======================================  =============================================================
Abstract                                 Check
=======================================  =============================================================
written by abstract.py                   passed: 167 signal pins and VDD, VSS on TopMetal1, size
                                         2776.32 x 2782.08 um, notch and TopVia2, TopMetal2 clear,
                                         11 layers obstructed
the views stage's blocked rectangle      failed, 191 problems: obstructions in the notch on every layer,
                                         a TopMetal2 obstruction, obstructions over the pins on Metal3,
                                         Metal4 and TopMetal1, no antenna areas on the pins
the written one with clk_core moved      failed, 2 problems: the pin's shape differs from the DEF's
0.48 um                                  and the obstruction covers it
=======================================  =============================================================

Other bad copies failed with their own message each: a wrong size, VDD removed, one gate area removed, a TopMetal2 and a Metal2 shape in the notch, a direction flipped, the supply straps moved to Metal5. Both OpenROAD (``read_lef``, 1 block with 169 pins and 322 obstruction boxes) and KLayout read the written abstract without a warning.

The abstract's pins carry 36 VDD and 37 VSS straps. The pin order lists 22 pins on the west edge, 67 on the south edge and 39 on each of the notch's two edges.

Limits of the abstract:

- An input's gate area and an output's diffusion area are the totals on the net, given on the pin's layer. Connections that the block makes on higher layers are not traced, so a chip-level antenna check sees more gate area at the pin's layer than there is.
- The script stops on a DEF pin drawn as a polygon or a via, and the check names this kit's layers.
