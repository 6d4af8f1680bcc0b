==================================================================
Run 029: Shorter Outline's ECO Does Not Route
==================================================================

.. sectnum::

Run
===

Both outlines' base layers were built again from committed files with
``make OUTLINE=short THREADS=8 gds`` and ``make -j2 THREADS=6 eco-layouts``.
The shorter outline's trim stage ran again, since its script's comments had
changed after run 028, and gave the same database, so the final DEFs kept
the checksums of ``eco/base_layers.sha256`` (base ``d8118e7a``, shorter
``bf4d9173``) and the base outline's ECO layout kept its final DEF
(``356c7b12``). The shorter outline's patch was mapped, and its ECO route
stopped. The project's final-layout checks were run on the shorter
outline's base layers, and the base outline's ECO layout was signed off
again with the revised testbench (section 5).

Testbench
=========

The one surviving mutant of earlier runs, ``pixel_beat`` stuck at 1 in the
schedule start of ``spc_reorder.sv`` line 241, starts a read schedule for a
line broken exactly after 233 pixel beats. That schedule writes nothing and
sends no line, since only complete lines are merged, so no check of the
output stream sees it. Its only effect at the ports is the residual-table
prefetch, which holds a control-port table read back by about one cycle.
The ``requests`` run now breaks pass 15 of three bins after 232, 233 and
234 pixel beats and times table reads through the window in which a
schedule would run (commit b5412f5). On the unchanged RTL every such read
takes the 8 cycles of an idle block, and during a complete final pass 6 of
16 reads are held back, which shows that the window sees a prefetch. On a
copy of the RTL with the mutant, 6 of 16 reads after the 233-beat line are
held back and the run fails::

  FAIL pass 15 of bin 0x051 broken after 233 pixel beats: 6 table reads took
  longer than the 8 cycles of an idle block, so a read schedule ran after the fault

``signoff run signoff/spc_eco.toml --only lock,design,bench,coverage,mutants``
then caught all 30 mutants of the general draw and 20 of the 22 of the
control draw (103 by ``requests``); the other two stay proved equivalent.
Coverage stayed at 99.16% of lines and 98.73% of branches, and the bench's
12 runs took 3.6 s of wall time.

Shorter Outline's Final-Layout Checks
=====================================

The project's checks of the shorter outline's base layers (``make
check_final``, ``scan-sim``, ``integration-figures`` and ``sram-hold``
with ``OUTLINE=short``) give:

=======================================  ===================  ============
Check                                    Result               Verdict
=======================================  ===================  ============
Utilization of the free area, spares     49.71% (412,780 of   fail (47.0
and ties counted                         830,334 um2)         to 49.0)
Spare clusters, contents, free spares    23, complete,        pass
                                         324 of 324
Scan shift through the eight chains      783 to 784 and 576   pass
                                         flops
Pins against the base outline            260 pins, north      pass
                                         54.40 um lower
SRAM hold slack, ss / ff (ns)            0.699 / 0.240        pass
=======================================  ===================  ============

The sign-off command sets no limit on the utilization of the free area, so
run 028's SIGNOFF PASS did not show the miss. The cell area counted by type in the two final
DEFs shows where it comes from:

=============================  ============  ============  =========
Cells (um2, count)             Base          Shorter       Change
=============================  ============  ============  =========
Netlist cells, as sized        296,757       303,726       +6,969
Slew buffers (``load_slew``)   2,839 (312)   10,291 (987)  +7,452
Timing buffers (``rebuffer``)  50,072        51,039        +967
Other repair, tree, taps       42,663        43,888        +1,225
Spares and ties                3,836         3,836         0
Total                          396,167       412,780       +16,613
=============================  ============  ============  =========

At the placement stage the shorter outline had 763 slew buffers and the
base 684. At the clock-tree stage the base outline's setup repair rebuilt
the buffering (1,930 buffers removed, 984 inserted) and its area recovery
removed 406 more, which left 286 slew buffers; in the shorter outline the
same two steps only resized cells and removed no buffer, which left 761
(``4_cts.log`` of each outline). After routing, the slew repair of the
repair stage and the four ECO rounds inserted 39, 131, 44, 28 and 32
buffers in the shorter outline, against none, 18, 6, 3 and none in the
base outline, which left 987 slew buffers in the shorter outline. Bringing the shorter
outline back into its band needs about 5,900 um2 less cell area; a power
recovery pass of the timing repair on the trim stage's database, tried by a
script not kept, changed nothing.

Shorter Outline's ECO
=====================

The patch of revision 1.1 was mapped onto 44 spares of five clusters: the
address part onto ``spare_p0`` and ``spare_x2y3`` beside the low address
registers (y 827 to 843 um), the read part onto ``spare_x2y2``, the
channel part onto ``spare_p1`` at the north end of the west channel
(x 748 to 775 um, y 1259 to 1286 um), the north part onto ``spare_p4`` in
the rows above PI2, and the middle part across ``spare_p0``, ``spare_x2y3``
and ``spare_p1``. Nine repeaters drive its long wires, and one net
(``spare_x2y3_o21ai_2_0_out``) ended over the mapper's slew target with
no spare of its kind left. Five of its wires run between groups: three
between the address clusters and ``spare_p1`` (some 430 um up the west
channel) and two between ``spare_p1`` and ``spare_p4`` (some 190 um across
the corner where the west channel meets the rows above PI2). The patch also
branches two repair buffers' nets near the channel registers (``net12208``
and ``net12214``).

The ECO route (``flow/eco_route.tcl``) stopped after its four closing
rounds with six opens: four of the five wires above and the two buffer
nets, of which ``net12214`` has a base-layer load (``load_slew12215/A``)
that the router reports walled in by the held wires round it. The route's
first call left 1,337 violations, nearly all shorts among these seven nets
at the west channel's south mouth (x 720 to 760 um, y 860 to 905 um); the
later calls moved them to that corner (x 740 to 780 um, y 1300 to
1345 um).

Each trial below ran the route stage's script with one change, on the same
patched database, with 4 to 8 threads; none was committed.

=====  ======================================  ===================================
Trial  Change to the route stage               Result after the closing rounds
=====  ======================================  ===================================
1      none                                    6 opens
2      touched nets' guides replaced by their  12 opens
       pins' box alone
3      as 2, with no global route              first call's wires equal to 2's;
                                               ``net12214`` 2.5 mm long for pins
                                               260 um apart
4      as 2, length limit of 1.5 times the     12 opens, as 2
       pins' half perimeter plus 50 um
5      as 2, touched nets' base-layer wires    9 opens
       kept at the start
6      as 2, no contact obstructions           12 opens, two pins still walled in
7      as 2, the router's finishing pass       7 opens
       after each round
8      as 2, wires allowed off the tracks      7 opens
9      as 2, the 17 base nets that only gain   5 opens (the five wires between
       loads keep their wires throughout       groups) and 14 shorts and spacing
                                               faults round the two buffer nets'
                                               new branches
10     as 9, nets over 100 um routed first     5 opens and 14 faults, as 9
11     the five wires between groups alone,    92 violations, shorts among the
       every other touched net left out        five at the channel's south mouth
=====  ======================================  ===================================

Trial 11 shows the cause. Even with no other patch wire, the five wires
cannot all pass the west channel's south mouth and the corner above it
without shorting each other, since the held wires of the base layers leave
too few free tracks there. The two wires between ``spare_p1`` and
``spare_p4`` cannot cross the rows above PI2 at the corner and go round PI2
through the centre-east channel and back up the west channel (2.3 mm),
which adds to the mouth. The wire counts of the passages in the final DEFs
(``scripts/gap_wires.py``, which now also counts the gap above PI2) show
the shorter outline fuller at each cut that these wires take::

  passage        size    base: wires / tracks, fullest   shorter
  west channel   54.74   96 + 49 of 119 + 59, 81%        98 + 57 of 119 + 59, 87%
  above PI2      17.28   25 + 21 of 51 + 25, 61%         35 + 27 of 53 + 27, 78%

The address and channel register groups stand on either side of the mouth,
and the channel and north groups on either side of the corner. The function
of revision 1.1 needs at least one new wire across each: the response
error depends on the address bits and the read data on the control state.
No mapping of this patch avoids them. The shorter outline's ECO therefore
needs base layers that leave room for them, which is open (section 6).

Base Outline's ECO Layout
=========================

The base outline's ECO layout, unchanged, was signed off again with the
revised testbench, first by ``signoff run signoff/spc_eco.toml --record``
and then by the same command with ``--release``:

==============  ===================================================
Run             Result
==============  ===================================================
``--record``    SIGNOFF PASS, 30 checks; bench, coverage and mutants
                as in section 2; setup +0.222 ns at ss, hold
                +0.115 ns at ff, 129.49 mW, wire 1,677,200 um; the
                figures equal run 027's record, so
                ``runs/signoff.csv`` is unchanged
``--release``   SIGNOFF PASS, 31 checks, the record's figures met
==============  ===================================================

Open
====

* The shorter outline's base layers are 0.71 points over their utilization
  band, and its ECO does not route. Both come from the same crowding: the
  slew repair of the route stage and the held wires at the west channel's
  mouth and at the corner above PI2. A rebuild of the shorter outline's base
  layers is needed that both lowers the repair area and leaves routing for
  the patch's wires between groups, for example spare wires (a spare
  buffer's output routed in the base layers to a diode beside the cluster at
  the far end, across the mouth and across the corner) or a channel cluster
  placed with the groups it joins on one side. The shorter outline's ECO
  layout, its sign-off runs and the release run of ``spc_short_eco`` wait
  on that rebuild.
* The full hand-off check, which compares each ECO layout's abstract with
  the other outline's, and the release run from a fresh clone, need the
  shorter outline's ECO layout and were not run.
