==================================================================
Run 028: Shorter Outline's Base Layers with a Trim Stage
==================================================================

.. sectnum::

Run
===

The shorter outline's base layers were taken on from the mend stage of run
027 (``5_mend``, unchanged) through a new stage, ``5_trim`` (commits 6221c09
and 2099729, ``flow/trim.tcl``), with 8 threads, and judged by ``signoff run signoff/spc_short.toml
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
``--only slack,electrical``. Tries 3 to 6 were changes of ``flow/trim.tcl``
that were not committed; try 2 is the stage of commit 6221c09 and try 7
that of commit 2099729, whose comments were reworded after the run.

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
7    As 2, and where the driver is the     +0.054          none
     largest of its kind, try 4's search
     within 100 um of the pins' box
===  ====================================  ==============  ============================

Try 4 split ``net1195``, the net of ``load_slew20013/A``, at the south-west
corner of the west strip, where the rows have room, but its other splits
and the closing rounds that followed led new nets round the macros. Each
split or reroute in this outline may be led round a macro again by the
global router, and the flow's extraction reads those slews up to 12% low.
Try 7 keeps try 2's rule for every net and searches along the route only
where the driver can grow no further; that took ``net1195`` and
``net17899``.

Result
======

Try 2 (commit 6221c09) was run a second time from its committed file and
gave the same final DEF
(``f0bfec697be7a98adb7d0041c61a6582d6eabd9517d626ca9d294f7721ee8acc``):
setup +0.024 ns and one pin over the slew limit, ``load_slew20013/A`` at
0.502 ns, the load of ``net1195`` (1,000 um from an ``inv_16``, 731 um of
it on met1 along the full row south of RT).

Try 7 (commit 2099729) gave final DEF
``bf4d9173f396dce9e9f48bcf8fa77f780440c1f59d50030b4511e48ef89fdbc6``, which
passed ``slack`` and ``electrical``:

=========================================  ================  ================
Figure (shorter outline)                   After the mend    After the trim
                                           (run 027)         (run 028, try 7)
=========================================  ================  ================
Setup slack, func ss (ns)                  -0.025            +0.054
Hold slack, func ff (ns)                   +0.117            +0.117
Pins over the slew limit at ss             6                 0
Worst slew at ss (ns, limit 0.5)           0.568             0.407
Cells resized / buffers added by the trim                    22 / 5
=========================================  ================  ================

The trim's three passes, by the flow's own extraction (``5_trim_timing.rpt``):

========  ==========  =========  ========================
Pass      Setup (ns)  Hold (ns)  Pins over 0.44 ns (flow)
========  ==========  =========  ========================
Mend      0.045       0.108      42
1         0.116       0.108      21
2         0.125       0.108      11
3         0.128       0.108      13
========  ==========  =========  ========================

Whole sign-off
==============

``signoff run signoff/spc_short.toml --record`` on that layout gave SIGNOFF
PASS (30 checks passed; ``rebuilt``, ``levels``, ``faults`` and ``record``
not applicable in a recording run), and wrote its figures to
``runs/signoff.csv``. Its checksum replaces the old one in
``eco/base_layers.sha256``.

==============================  =================
Figure                          Shorter outline
==============================  =================
Verdict                         PASS
Die area (um2), goal            2,939,468 of
                                2,941,711
Setup slack, func ss (ns)       +0.054
Hold slack, func ff (ns)        +0.117
Static drop, vccd1 / vssd1 (%)  1.48 / 1.50
Power (mW)                      133.02
Wire length (um)                1,767,100
DRC / LVS / antennas            0 / clean / 0
Clock pin slew at tt (ps)       106
==============================  =================

Open
====

The project's final-layout checks of this layout (floorplan and spares,
utilization with spares and ties, scan shift, SRAM hold) were not run, nor
the shorter outline's ECO and that ECO's sign-off runs. The read-data row
south of RT stays full, which the trim works round rather than mends: room
there, such as a second row on RT's read face in the shorter outline, would
need both outlines to be built again from the floorplan.
