==================================================================
Run 030: Shorter Outline with Patch Lanes and Its ECO
==================================================================

.. sectnum::

Run
===

The two causes found in run 029 were mended in the shorter outline's flow
(commits bd6ff07 and ad05b2e), its base layers were built again from the
RTL of release 1.0 with ``make OUTLINE=short THREADS=8 gds``, and the
revision 1.1 ECO was made on them. The base outline's flow is unchanged in
effect: built again with 6 threads it gave the same final DEF
(``d8118e7a``). The shorter outline was first built in a separate working
copy and judged there by the sign-off runs below; the same commands on the
committed files then gave the same final DEF
(``0744d0a3e558d2d893e602554690e2ca257fe19f52a5949feebd88c9bd478e03``,
now in ``eco/base_layers.sha256``) and ECO DEF (``da51c811``).

Cell Area
=========

In the shorter outline the setup repair of the clock-tree stage took back
its buffering step (``2bx`` in its table) and kept the placement's 761 slew
buffers, where the base outline's repair planned them again (286 left).
The stage now runs a setup repair of buffer removal and insertion alone
ahead of the usual repair, in the shorter outline only. The tree stage on
the same placed database, with and without it:

==============================  ============  ============
Tree stage, shorter outline     Before        After
==============================  ============  ============
Slew buffers                    761           153
Timing buffers                  8,665         9,793
Cell area, taps included (um2)  405,296       395,999
Setup slack, func ss (ns)       +0.313        +0.245
==============================  ============  ============

In the base outline the same pass gave 400,643 um2 against 394,141 um2, so
it is left out there. After routing, the repair rounds kept the slew
buffers at 153, and the final layout stands at 47.86% of the free area
(397,412 um2), against 49.71% in run 029.

Patch Lanes
===========

The route stage of the shorter outline holds two lanes free of wiring,
found from the control port's clusters, and the finish stage removes them
(``flow/patch_lanes.tcl``, specification section 11, Spare Cells)::

  patch lane on met4: x 759.54 to 762.54, y 826.88 to 1346.68 um
  patch lane on met3: x 759.54 to 989.00, y 1344.68 to 1346.68 um

A first form with the met3 lane along ``spare_p2``'s row, in the rows
above PI2, was stopped after 15 minutes of detailed routing that had not
closed: that row's met3 tracks are nearly all in use. In the strip between
the core and the die's north edge, east of the control port's pins, the
route closed in its first call. Passage counts of the final DEF
(``scripts/gap_wires.py``)::

  passage        size    run 029, fullest cut          run 030, fullest cut
  west channel   54.74   98 + 57 of 119 + 59, 87%     94 + 52 of 119 + 59, 82%
  above PI2      18.08   35 + 27 of 53 + 27, 78%      34 + 23 of 53 + 27, 71%

Base Layers
===========

``signoff run signoff/spc_short.toml --record`` gave SIGNOFF PASS with 30
checks. The record's figures, against run 028:

====================================  ==============  ==============
Shorter outline, base layers          Run 028         Run 030
====================================  ==============  ==============
Final DEF                             bf4d9173        0744d0a3
Setup slack, func ss (ns)             +0.054          +0.347
Hold slack, worst (ns)                +0.117          +0.058
Cell area, sign-off (um2)             399,851         384,480
Utilization of the free area          49.71% (fail)   47.86%
Wire length (um)                      1,767,100       1,654,670
Power (mW)                            133.02          130.50
Static drop, vccd1 / vssd1            1.48 / 1.50%    1.48 / 1.29%
====================================  ==============  ==============

The worst hold is in shift mode at ff. The release 1.0 bench, which the base
layers are judged by, still lets mutant 103 survive (the ``mutants`` check
passes with it noted); the bench of revision 1.1 catches it (run 029).

ECO
===

The patch took the same 44 spares of five clusters as in run 029, with nine
repeaters, and touched 69 nets. The ECO route closed in its first call, with
no closing round, no violation and no antenna left; no cell was added,
moved, removed or resized. The held-layer comparison excepts ten nets: on
nine the router landed a contact 25 to 90 nm from its base-layer place
inside the same li1 pin (one per net), and ``_19485_`` lost its contacts when
the copy of its driver took its one load. The XOR of the two GDS files::

  li1        4751650 /   4751649 polygons, XOR 0 polygons, 0.0000 um2: same
  licon1     6169900 /   6169900 polygons, XOR 0 polygons, 0.0000 um2: same
  poly       2341058 /   2341058 polygons, XOR 0 polygons, 0.0000 um2: same
  diff       1217607 /   1217607 polygons, XOR 0 polygons, 0.0000 um2: same

One li1 polygon fewer is the pad of ``_19485_``'s lost contact, merged into
its pin. The mapper left ``spare_x2y3_o21ai_2_0_out`` over its own slew
target (0.35 ns), since no spare of its kind was left near; sign-off's
electrical check judges it against the limit.

``signoff run signoff/spc_short_eco.toml --record`` gave SIGNOFF PASS with
30 checks, among them ``frozen`` (base layers, pins, outline, li1, via4 and
met5 against the base-layer DEF, 69 nets rerouted, no cell added, moved,
removed or resized), ``equiv`` against the netlist resynthesized from the
1.1 RTL, ``rtl``, ``antenna``, ``electrical``, ``drc`` and ``lvs``. With the
bench of revision 1.1 every drawn mutant was caught or proved equivalent.
``signoff run signoff/spc_short_eco.toml --release`` then gave SIGNOFF PASS with 31 checks, the
record's figures met.

Before and After the ECO
========================

The shorter outline's base layers and its ECO layout, from the sign-off
records of this run:

=====================================  ================  ================
Figure (shorter outline)               Base layers       ECO
=====================================  ================  ================
Verdict                                PASS              PASS
Spare cells used, free                 0, 324            44, 280
Nets routed again                      0                 69
Wire length (um)                       1,654,670         1,658,657
Vias                                   270,790           271,318
Setup slack, func ss / tt / ff (ns)    +0.347 / +3.228   +0.347 / +3.227
                                       / +3.952          / +3.952
Hold slack, func ss / tt / ff (ns)     +0.373 / +0.181   +0.373 / +0.181
                                       / +0.093          / +0.093
Setup slack, shift ss / tt / ff (ns)   +13.324 /         +13.158 /
                                       +17.228 /         +17.227 /
                                       +17.952           +17.952
Hold slack, shift ss / tt / ff (ns)    +0.301 / +0.134   +0.301 / +0.126
                                       / +0.058          / +0.053
Static drop, vccd1 / vssd1 (%)         1.48 / 1.29       1.48 / 1.29
Utilization of the free area           47.86%            47.86%
Power (mW)                             130.50            130.50
=====================================  ================  ================

The 44 spares are 12 ``inv_2``, 10 ``nand2_2``, 10 ``nor2_2`` and 4
``o21ai_2`` for the 35 gates and the copy of one gate of the response logic,
and 3 ``buf_4`` and 5 ``buf_8`` as repeaters, in ``spare_p0`` (11),
``spare_p1`` (15), ``spare_x2y3`` (8), ``spare_p4`` (6) and ``spare_x2y2``
(4).

Project Checks
==============

The project's checks of the shorter outline's ECO layout, run from the
committed files on the rebuilt layouts, pass:

* ``make check_final OUTLINE=short_eco``: floorplan targets, 47.86% of the
  free area (band 47 to 49), 280 of 324 spares free;
* ``make scan-sim`` on the ECO database: all eight chains shift with no
  error (783 to 784 and 576 flops);
* ``make integration-figures OUTLINE=short_eco``: insertion delays (mean
  register arrival of ``clk`` 3.094 / 1.734 / 1.157 ns at ss / tt / ff),
  and the final pins against the base outline's, 260 pins with the north
  pins 54.40 um lower;
* ``make sram-hold OUTLINE=short_eco``: worst SRAM hold slack 0.714 ns at
  ss and 0.237 ns at ff;
* ``make eco-mask-check``: li1, licon1, poly and diffusion of each ECO
  layout equal to its base layers'.

``make handoff OUTLINE=short_eco`` wrote the hand-off views of the shorter
outline's ECO layout, and ``make handoff-check OUTLINE=short_eco`` passed:
the stand-alone SDC gives the project's worst slacks to 1 ps at ss and ff
in both modes, the abstract's pins equal the final DEF's and stand
54.40 um lower on the north edge than the base outline's abstract, every
view loads, the hand-off netlist equals the netlist of the signed-off final
DEF, and each of these checks fails on its bad input. ``make handoff-check OUTLINE=base_eco`` passed in the same way
against the shorter outline's abstract; both full hand-off checks had not
been made before, for want of the shorter outline's ECO layout.

Open
====

* The release run, ``make signoff`` from a fresh clone with an empty build
  folder, is recorded as run 031 if made.
* The patch lanes serve revisions made on these base layers; a second
  revision on top of revision 1.1 finds them in use. The lanes' places are
  not checked by a script against the power stripes.
* The held-layer comparison of the shorter outline's ECO excepts ten nets by
  name (contacts moved within their pins), as the base outline's excepts
  thirteen.
