LVS short between two adjacent Via1 cuts
========================================

Sign-off's LVS of the quarter-notch pass (flow 759e741) reported one short, where the router, the kit's DRC deck and every other LVS item were clean:

.. code-block:: text

   shorts  fail  1 shorts: _114026_ [_190294_/Y (708.48, 2390.85)] with _114028_ [_190296_/Y (704.88, 2394.63)]

Both nets end on the nor3 ``_190297_`` in lane 0's arm, on its pins B and C, which are 0.48 um apart. The router reached each pin with a single Via1 cut, at x = 706.595 and 707.005 um on the same row, so the two cuts stand 0.22 um apart, which is the kit's minimum Via1 spacing.

Cause
-----

Sign-off extracts the GDS with Magic. Magic's extraction file merges the two nets at exactly these pins:

.. code-block:: text

   merge "i61770/Y" "i61772/Y"
   merge "i61772/Y" "i61773/C"
   merge "i61773/C" "i61773/B"

Magic reads Via1 through the kit's CIF input rule for its ``m2c`` contact type, which grows every cut by 5 and then 105 nm, shrinks it by 105 nm, and then removes slivers (shrink 95, grow 95). The rule is meant to turn a via array into one contact area. Two cuts 220 nm apart touch after the growth of 110 nm, so the shrink no longer separates them, and the two nets' cuts become one contact that joins pin B, pin C and both Metal2 pads.

The layout itself keeps the nets apart:

- In the GDS, the Metal1 pins, the Via1 cuts and the Metal2 pads of the two nets are separate shapes, with 0.21 um between the Metal2 pads (the Metal2 minimum).
- A KLayout extraction of the whole block (Activ less GatPoly, GatPoly, Cont, Metal1 to TopMetal1 and their vias) puts the two nets in different nets, probed on each net's Via1 and driver pin.
- The kit's KLayout DRC deck reports no marker.

The short therefore comes from the sign-off tool's contact merge, not from the layout. It stays open in the pending list with a reason that starts with ``tool:``, and the project's wire-connectivity check (``scripts/check_connectivity.py``) stands in for the shorts item: it extracts the GDS with KLayout and fails on any two routed nets of the final DEF that fall into one extracted net.

Wire-connectivity check
-----------------------

``make connectivity`` (one of ``make signoff``'s own checks) labels every routed net of the final DEF at the midpoints and ends of its wires, the centres of its patches and both metals of each via, extracts the GDS once with KLayout, and fails on any extracted net that carries two DEF nets (a short), any DEF net spread over two extracted nets (an open), and any label that touches no metal on its own layer. VDD and VSS are labelled as well. On the quarter-notch pass's GDS and DEF it took about 6 minutes and 5 GB:

============================================================  ======================================================
GDS                                                           Result
============================================================  ======================================================
final GDS of the pass                                         PASS: 185,689 signal nets and 2 supply nets, 6,960,848
                                                              labels, 0 shorts, 0 opens, 0 misses
the same with a Metal2 box (706.6, 2391.0)-(707.0, 2391.1)    FAIL: 1 short, _114026_ with _114028_
the same with _114028_'s Via1 at (707.005, 2391.080)          FAIL: 1 open, _114028_ in 2 extracted nets
removed
============================================================  ======================================================

The check reports the first labelled point of each net on the joined net, not the place of the bridge. It covers routing and the cells' own metal but not devices, so it stands in for the shorts item only.
