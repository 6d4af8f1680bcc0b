==============================================
Run 026: Revision 1.1 as a Metal-Only ECO
==============================================

.. sectnum::

Run
===

The ECO stage of commit b9d92ae (mapper and route of the Samarium-SPC
Specification, section 14, Revisions, Metal-only changes) was run on the base layers of run 025 with
``make eco-layouts``, and each ECO layout was judged by a whole ``signoff
run`` with ``--record``, against the netlist resynthesized from the RTL of
revision 1.1. The patch has five parts and 35 gates; the base-layer
checksums of run 025 were confirmed before each outline's patch.

Base outline
============

The base outline's ECO layout gave SIGNOFF PASS with 30 checks passed. The
patch took 45 spares in six clusters: 35 gates, nine ``buf_4`` and ``buf_8``
repeaters (one ``buf_4`` feeding a ``buf_8`` over 530 um), and one
``o21ai_2`` that copies the ``o21ai_0`` driving the response register's
input, since that gate could not drive a further load 13 um away within the
slew limit (0.56 ns in a trial). 71 nets were routed again, with every other
wire held.

===================================  ================  ================
Figure (base outline)                Base layers       ECO
===================================  ================  ================
Verdict                              PASS              PASS
Cells added, removed, resized,       0                 0
moved
Spare cells used, free               0, 324            45, 279
Nets routed again                    0                 71
Wire length (um)                     1,672,982         1,677,193
Vias                                 266,732           267,372
Setup slack, func ss / tt / ff (ns)  +0.222 / +2.817   +0.222 / +2.819
                                     / +3.680          / +3.681
Hold slack, func ss / tt / ff (ns)   +0.506 / +0.224   +0.499 / +0.224
                                     / +0.115          / +0.115
Setup slack, shift ss (ns)           +13.139           +13.052
Hold slack, shift ff (ns)            +0.115            +0.115
Static drop, worst rail (%)          1.35              1.35
Clock pin slew at tt (ps)            128               128
Utilization of the free area         41.78%            41.78%
Power (mW)                           129.48            129.49
===================================  ================  ================

The held-layer comparison (``frozen``) passes for base layers, pins,
outline, li1, via4 and met5, with 13 nets excepted under ``frozen.except``.
On 12 of them the router landed a contact 15 to 105 nm from its base-layer
place (once as the rotated form of the same via) inside the same li1 pin;
the thirteenth, ``_19485_``, lost its only contact when the copy of its
driver took its load. The XOR of the two GDS files finds li1, licon1, poly
and diffusion unchanged (``make eco-mask-check``). Equivalence with the 1.1
RTL, the RTL check, electrical limits and slack at every mode and corner,
DRC, LVS, antennas and static drop pass.

Trials on the way
=================

The ECO of run 024 failed the electrical check on 77 pins. Trials of this run
on the base layers of run 025 and its intermediate builds found, in order:

* global routing sent 150 um nets 2.6 mm round PI2; guides widened to the
  box round each net's pins let the detailed router take the short way
  (total patch wire from 14.9 mm to 7.7 mm on the same mapping);
* a patch of two parts was split over clusters up to 450 um apart, and the
  corner where the control port's wires enter the core had no room for the
  nets between them (20 to 60 route violations); five parts, two wires
  across the corner and clusters off the pin rows routed clean;
* spares of drive 2 over 85 to 650 um of wire, and registers and small gates
  with two more loads, broke the slew limit (0.55 to 0.84 ns): repeaters,
  ``buf_8``, inverters reading each address register once, weak copies cost
  more, the read-data and response clusters, and the copy of the response
  logic's gate took the count to none.

Shorter outline
===============

The shorter outline's ECO was not made on base layers of the final plan of
run 025 (see that run). Trial ECO routes on its earlier builds stopped at 7
violations where two long patch nets meet at the west channel's top end, and
at some 500 where its control-port cluster stood in a column one cell wide.

Project checks
==============

The project's checks of the base outline's ECO layout pass: the floorplan
check with the spares counted as used or free (279 of 324 free, utilization
41.78%), the scan shift simulation through all eight chains, and the SRAM
hold check (worst 0.499 ns at ss and 0.168 ns at ff). The XOR of the held
masks finds li1, licon1, poly and diffusion equal. The layout picture marks
the 45 spares that the ECO uses. ``make handoff OUTLINE=base_eco`` wrote the
hand-off views of the ECO layout, and the netlist that it hands off is byte
for byte the netlist written from the signed-off final DEF. The whole
hand-off check, which compares the abstract with the shorter outline's, the
integration figures of the 1.1 layouts and the release run were not made.
