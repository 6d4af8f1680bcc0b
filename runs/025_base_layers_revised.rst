=====================================================
Run 025: Base Layers Revised for the Revision 1.1 ECO
=====================================================

.. sectnum::

Run
===

The base layers of run 023 were built again, from the same netlist of
release 1.0, with the changes of commit 54d129f, and each outline was judged
by a whole ``signoff run`` with ``--record``. The changes answer the faults
of runs 023 and 024 and of the trial ECO routes made on the way:

* The read-data row under RB0 starts at the core's west edge, so that its
  rails meet the west strip's stripe pair. In run 023 the shorter outline
  dropped 3.54% / 3.60% at the west end of that row, 700 um from the west
  channel's stripes, which fed it alone. The rows of the read-data buffers in
  the gaps of the west column already joined the west strip's row there and
  are unchanged.
* The control-port clusters hold two of each kind. With one of each kind the
  patch of run 024 was split over clusters up to 450 um apart.
* They start 80 um or more below the core's north edge within 20 um of the
  pin row. Trial ECO routes with a cluster under the pins, where the pins'
  wires fill the rows, left 20 to 60 violations among the nets that leave
  it.
* Two more clusters stand at the read-data registers and at the response
  register, since their inputs are driven by small gates (a21oi_1, o21ai_1,
  o21ai_0) that a patch load 60 to 85 um away took to 0.59 to 0.75 ns.
* Every cluster gains a ``buf_8``: a ``buf_4`` drove 650 um of patch wire in
  0.64 ns at the slow corner.
* The repair rounds run the timing repair only where some scene misses its
  0.02 ns margin. In a first build of these base layers a round resized
  3,500 cells of the base outline, which met timing on every estimate
  (+0.135 ns), and its utilization rose to 43.27%, above the 43% bound.
  Without those resizes a clock leaf buffer of drive 4 on 83 fF of wire
  gave 290 ps at clock pins at the typical corner, against 150 ps; the last
  round now sizes up the driver of each clock net whose pins rise slower
  than 0.22 ns at the slow corner (up to three steps).
* Global routing may leave up to 20 edges over capacity before detailed
  routing (was 10): with the response cluster the shorter outline's route
  ended 14 edges over, one track each, at the two ends of the west channel,
  and detailed routing then finished with no violation.

Intermediate builds
===================

Two builds of this series were judged by a whole ``signoff run`` before the
last changes and are superseded; their figures are not in
``runs/signoff.csv``. The first (port clusters doubled, no read-data or
response cluster, no ``buf_8``) gave SIGNOFF PASS on both outlines, with a
static drop of 1.39% and 1.52%. The second (with the read-data cluster and
``buf_8``) gave SIGNOFF PASS on both outlines, but its base outline's
utilization was 43.27% after the 3,500 resizes, and its ECO layout failed
the electrical check on one net, the response register's input. The build
after that, without the resizes, failed the ``clocks`` check at one leaf net,
which the last change mends.

Result
======

The base outline gave SIGNOFF PASS (29 checks, with frozen, rebuilt, levels,
faults and record not applicable in a recording run). The shorter outline's base layers of this
plan did not build (see below), so its column is empty.

==============================  =================  =================
Figure                          Base               Shorter
==============================  =================  =================
Verdict                         PASS               not judged
Die area (um2), goal            3,057,756 of       2,939,468 of
                                3,060,000          2,941,711
Setup slack, func ss (ns)       +0.222             not judged
Setup slack, func tt / ff (ns)  +2.817 / +3.680    not judged
Setup slack, shift ss (ns)      +13.139            not judged
Hold slack, func ss / tt (ns)   +0.506 / +0.224    not judged
Hold slack, ff (ns)             +0.115             not judged
Clock pin slew at tt (ps)       128                not judged
Static drop, worst rail (%)     1.35               not judged
Power (mW)                      129.48             not judged
Placed cells                    36,219             not judged
Wire length (um)                1,672,982          not judged
Utilization of the free area    41.78%             not judged
Spare clusters, spares          23, 324            23, 324
Spare cells and ties (um2)      3,836              3,836
Router violations, DRC, LVS     0, 0, clean        not judged
==============================  =================  =================

Shorter outline
===============

Two builds of the shorter outline with earlier plans of this run passed a
whole ``signoff run`` (30 checks each; static drop 1.52% in the first, the
fault of run 023 mended). The build with the response cluster overflowed
global routing by 14 edges, one track each, which detailed routing then
cleared once the limit was raised to 20. On that build the west channel's
control-port cluster started 5 um from its rows' east end and was packed one
cell a row in a column 70 um tall, and the ECO route of run 026 left some 500
violations there. A cluster now starts 10 um or more from its row's end,
which leaves the base outline's placement byte for byte the same. The
shorter outline's build with that rule stopped in its second repair round:
detailed routing left one violation over RT after eight passes, and two
antenna violations stayed after four rounds of antenna repair, so the stage
failed and its base layers of this plan were not judged.

Checksums
=========

The final DEF of the base outline in this run is its base layers of revision
1.1, committed in ``eco/base_layers.sha256``:
``d8118e7abbd37319d9ecf41b518f03759d0a3ad0ce55c92b66f0064d3718d4c8``. The
shorter outline's line there is that of the build before the start rule, and
``make base-layers-check`` fails on it until it is replaced.

Project checks
==============

On the base outline's final layout the floorplan check passes (utilization
41.78% of the free area, 23 clusters, 324 spares all free, the farthest
corridor point 253.6 um from a cluster and the farthest other point 1210.9 um,
against 300 and 1250).
