==================================================================
Run 028: Shorter Outline's Base Layers with a Trim Stage
==================================================================

.. sectnum::

Run
===

The shorter outline's base layers were taken on from the mend stage of run
027 (``5_mend``, unchanged) through a new stage, ``5_trim`` (commit 6221c09,
``flow/trim.tcl``), with 8 threads, and judged by ``signoff run signoff/spc_short.toml
--only slack,electrical``. The base outline's mend passes its database on
unchanged, so its trim does the same: its final DEF was built again and kept
the checksum of runs 025 and 027
(``d8118e7abbd37319d9ecf41b518f03759d0a3ad0ce55c92b66f0064d3718d4c8``).

Cause
=====

The layout after the mend (run 027) failed sign-off on the RT read path from
``dout1[22]`` (-0.025 ns at ss) and six pins over the slew limit. Reading its
database showed why the repair rounds could not close it:

* Between ``rebuffer85`` and ``rebuffer86`` the read path runs through
  eight repair buffers over 1,718 um of wire, for 411 um between its ends.
  At the route stage that net was a straight 451 um along RT's south face;
  the first repair round put a buffer on it that the legalizer placed
  258 um west of its driver, away from its load, in a free site of the
  read-data row south of RT, and later rounds buffered the detour that this
  made, as far as the west strip.
* That row holds the read buffers and the buffers of every net along the
  channel south of RT, and is full from x 5 to 750 um at the route stage. A
  reading of the databases (a script not kept in the repository) counted
  54 chains of single-load buffers in the shorter outline's route stage that
  run over 1.5 times the distance between their ends plus 200 um, most of
  them round PI3, whose read pins face the north strip, and 71 after the
  mend; the base outline's database after the mend has none.
* The flow's extraction read that path 70 ps more optimistic than sign-off
  (+0.045 against -0.025 ns) and the slews 1 to 12% lower.

The trim stage therefore adds no repair buffers. Drivers of pins over
0.44 ns at the slow corner take a larger size where the placer keeps every
cell within 20 um of its place; a net of two or three pins of at least
400 um whose driver cannot grow gets one buffer on its route; timing is
repaired by sizing alone to 0.08 ns; up to three passes, each legalized,
routed and extracted.

Tries
=====

Each try ran the stage from the same mended database; the figures are from
``--only slack,electrical``. Tries 3 to 5 were changes of ``flow/trim.tcl``
that were not committed; try 2 is the committed stage.

===  ====================================  ==============  ============================
Try  Stage as tried                        Setup, ss (ns)  Pins over the slew limit
===  ====================================  ==============  ============================
1    Sizes legalized together after the    not judged      flow: 6, up to 0.74 ns
     timing repair                                         (a cell moved 598 um)
2    Each change legalized at once and     +0.024          1: ``load_slew20013/A``
     held to 20 um; one buffer at the                      0.502 ns
     middle of the route of a net whose
     driver cannot grow
3    As 2, and a net that can be neither   +0.055          1: ``load_slew20013/A``
     resized nor split routed again on                     0.502 ns (the closing
     met3 and met4                                         rounds routed it again
                                                           on met1)
4    Split first for nets over 800 um,     +0.044          3: worst ``_22449_/A2``
     up to 40 points of the route tried,                   0.870 ns (a split on a
     drive 16 for uneven splits                            detour at the die's edge)
5    As 4, points within 100 um of the     +0.136          6: worst RT ``addr1[1]``
     pins' box, no split in the last                       0.935 ns (the second
     pass nor of a split's own nets                        pass's closing rounds
                                                           routed 65 nets again)
6    As 5, split only where the driver     not judged      stopped in the first pass:
     cannot grow                                           closing rounds routed 14,
                                                           34 and 57 nets again, 71
                                                           violations left
===  ====================================  ==============  ============================

Try 4 split ``net1195``, the net of ``load_slew20013/A``, at the south-west
corner of the west strip, where the rows have room, but its other splits
and the closing rounds that followed led new nets round the macros. Each
split or reroute in this outline may be led round a macro again by the
global router, and the flow's extraction reads those slews up to 12% low,
so a stage of this kind closes only what it can change without new routes.

Result
======

The committed stage (try 2) was run again at commit 6221c09 and gave the
same final DEF as try 2
(``f0bfec697be7a98adb7d0041c61a6582d6eabd9517d626ca9d294f7721ee8acc``).

=========================================  ================  ================
Figure (shorter outline)                   After the mend    After the trim
                                           (run 027)         (run 028)
=========================================  ================  ================
Setup slack, func ss (ns)                  -0.025            +0.024
Hold slack, func ff (ns)                   +0.117            +0.117
Pins over the slew limit at ss             6                 1
Worst slew at ss (ns, limit 0.5)           0.568             0.502
Cells resized / buffers added by the trim                    22 / 3
=========================================  ================  ================

The trim's three passes, by the flow's own extraction (``5_trim_timing.rpt``):

========  ==========  =========  ========================
Pass      Setup (ns)  Hold (ns)  Pins over 0.44 ns (flow)
========  ==========  =========  ========================
Mend      0.045       0.108      42
1         0.077       0.108      20
2         0.099       0.108      17
3         0.099       0.108      15
========  ==========  =========  ========================

The one pin left is the load of ``net1195``: 1,000 um from an ``inv_16`` in
the west strip (the largest inverter; the first pass took it from
``inv_12``) along the full read-data row south of RT to the row's east end,
731 um of it on met1. The middle of that route lies in the full row, where a
buffer would move its neighbours 94 um.

Open
====

The shorter outline's base layers still fail sign-off (``electrical``, one
pin 1.9 ps over at ss), so its whole sign-off run, the checksum in
``eco/base_layers.sha256``, its ECO and the ECO's sign-off runs remain open.
The cause lies in the floorplan: the read-data row south of RT, the only row
in that channel, is full before the first repair round. Room there, such as
a second row on RT's read face in the shorter outline, or fewer buffers in
that row from the route stage, would need both outlines to be built again
from the floorplan, which this run did not do.
