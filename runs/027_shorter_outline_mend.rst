==================================================================
Run 027: Shorter Outline's Base Layers with the Mend Stage
==================================================================

.. sectnum::

Run
===

Both outlines' base layers and the base outline's ECO were built again from
committed files into an empty build folder, at commit 4cb71fb (route
closing rounds and detour mending), and the shorter outline then again from
its last repair round with the mend stage of commits 09853ab and 5cce841,
from the netlist of release 1.0 as before. The shorter outline's layouts
were judged by ``signoff run --only slack,electrical``. The base outline's ECO
layout was judged by a whole ``signoff run`` at 4cb71fb, whose only failures
were the four checks that need the netlist of revision 1.1 (``size``,
``equiv``, ``gatesim``, and ``record`` for its cell count), which had not
been synthesized yet, and by ``--only size,equiv,gatesim,record`` once it
was.

Base outline
============

The base outline's route and repair rounds hold no detoured net and no
leftover violation, and the mend stage finds no long net of two or three
pins, so its final DEF is byte for byte that of run 025
(``d8118e7abbd37319d9ecf41b518f03759d0a3ad0ce55c92b66f0064d3718d4c8``). Its
ECO layout, made again with the ECO route of 4cb71fb (no closing round was
needed), gave every figure of run 026: setup slack +0.222 ns and hold slack
+0.115 ns in func, 71 nets routed again, wire length 1,677,193 um, static
drop 1.35%, and every one of the 30 checks passed over the two runs. Its
final-layout checks pass as in run 026 (floorplan and spares, scan shift
through the eight chains, SRAM hold 0.499 ns at ss and 0.168 ns at ff), and
its integration figures were measured (the Samarium-SPC Integration Notes,
section 3). ``signoff run --release`` on its configuration at commit f2eafd9
(the ECO layout unchanged) gave SIGNOFF PASS with 31 checks passed and
``rebuilt``, ``levels`` and ``faults`` not applicable, every figure within
the recorded ones; its lines are in ``signoff/reports/spc_eco.txt``.

Shorter outline
===============

The route stage routed 24 detoured nets again within their pins' box and
needed two closing rounds; the first repair round mended three more, the
later rounds none. Sign-off of the layout after the last repair round failed
``electrical``: six pins over the slew limit at the slow corner, worst
``load_slew20013/A`` at 0.79 ns, all on nets of two or three pins that ran
1.58 to 1.73 mm for a half perimeter of 745 to 852 um. The global router led
them north round the west column, and each round's buffers went the same
way; the detour rule of the route stage (twice the half perimeter plus
200 um) did not take them. The mend stage of 09853ab routed the ten nets of
two or three pins over 1.3 times their half perimeter plus 100 um again
within their pins' box. Eight came out short; ``net1157`` and ``net1433``,
whose pins stand south and north of RT, keep routes of 1,074 and 976 um round
it (half perimeters 468 and 670 um; the global route had taken 1,573 and
1,068 um).

The mended layout (final DEF ``06a70582...``) failed sign-off in turn
(``--only slack,electrical``): the new wires of the eight nets that came out
short moved their neighbours, so that the RT read path from ``dout1[22]`` to
``table_read_data[22]`` was 25 ps short at the slow corner (2 endpoints,
36 ps in all), and six pins were over the slew limit, worst ``_22404_/B2``
at 0.568 ns, the load of ``net1157``. The flow's own extraction read that
path with some 50 ps more slack than sign-off's.

A repair round of the ECO script after the mend (commit 5cce841) saw no
setup miss on its own extraction and repaired the limits alone (33 resized
cells, 39 buffers, 8 hold buffers). Its route grew from 46 to 85 violations
over five closing rounds, most of them at RT's south-east corner (x 700 to
750 um, y 450 um), where the corridor meets the channel south of RT and the
mended nets now run, and closed only in the sixth. Its buffers on RT's read
nets then left the slow corner 2.56 ns short by the flow's own extraction,
with 15 pins over a limit, so it was taken out again (commit 87e4d75) and the
mend stays the last stage; that layout was not given to sign-off.

=========================================  ================  ================
Figure (shorter outline, slow corner)      After the last    After the mend
                                           repair round      stage
=========================================  ================  ================
Setup slack, func ss (ns)                  +0.031            -0.025
Hold slack, func ff (ns)                   +0.117            +0.117
Pins over the slew limit                   6                 6
Worst slew (ns, limit 0.5)                 0.795             0.568
=========================================  ================  ================

Open
====

The shorter outline's base layers, its ECO and both of its sign-off runs
remain open. The cause found is the channel at RT's south-east corner: the
global router leads long nets of the west strip round the west column to
avoid it, and routed straight through it they crowd it beyond what the
detailed router closes once repair adds buffers there. A fix needs room or
fewer crossings at that corner in the floorplan, or the mend rule applied
in every repair round so that the repair sees the short wires; neither was
tried in this run. ``make gds OUTLINE=short`` builds the mended layout,
which fails sign-off as above.

Checksums
=========

The base outline's final DEF keeps the checksum of run 025 in
``eco/base_layers.sha256``. The shorter outline's line there is still that of
a build before run 025's start rule, and ``make base-layers-check`` fails on
it.
