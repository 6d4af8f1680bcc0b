=====================================================
Run 024: Revision 1.1 as a Metal-Only ECO, First Pass
=====================================================

.. sectnum::

Run
===

At commit 06ca01b, ``make -j2 eco-layouts`` took the RTL and bench of
release 1.0 from the history (bce15b4), synthesized them into the base
layers' netlist, which is byte for byte that of run 023, and reran the
floorplan of both outlines. The floorplans came out equal in content, so no
later stage ran, and the final DEFs passed the checksums of run 023. The
patch (two parts, 28 gates) was synthesized onto the spare kinds, mapped
onto free spares and routed in each outline. The base outline's ECO layout
was then judged by a whole ``signoff run`` with ``--record``, against the
netlist resynthesized from the RTL of revision 1.1. The shorter outline's
ECO route did not close, so its layout was not judged.

RTL checks
==========

The RTL, model, bench and cases of revision 1.1 pass the function checks of
the sign-off run: coverage 99.2% of lines and 98.7% of branches, all mutants
caught over the modules and 95% in control logic (the known survivor in
``spc_reorder``), one line every 257 cycles and a latency of 267 cycles. The new checks were run once on the 1.0 RTL with the 1.1 bench,
and the sign-off bench failed 10 of 12 runs, for example::

    fail run/test=registers: BENCH FAIL, after: FAIL ID: read 0x000 got 0x53504301, expected 0x53504302
    FAIL write of read-only 0x00c: ... response OKAY, expected SLVERR
    FAIL unmapped read after a TABLE read: read 0x200 response OKAY, expected SLVERR

With only the 1.0 ``spc_regs.sv`` and the 1.1 package the responses run
still failed 1,020 checks, so the response checks fail without the ID.

ECO
===

The patch used 28 spares in six clusters of the base outline (seven
``inv_2``, four ``nand2_2``, twelve ``nor2_2``, two ``a21oi_2``, three
``o21ai_2``), 203 of 231 stay free. 51 nets were touched and routed again,
with the other 37,414 held as fixed metal. 254 touched pins kept their
base-layer contacts; the six without one are spare flops' reset pins, which
the tie net reaches on met1.

The table compares the base layers (run 023) with the ECO layout of the base
outline.

===============================  ===============  ===============
Figure                           Base layers      ECO
===============================  ===============  ===============
Verdict                          PASS             FAIL (electrical)
Cells added, removed, resized,   0, 0, 0, 0       0, 0, 0, 0
moved
Spare cells used                 0                28
Nets rerouted                    0                51
Wire length (um)                 1,661,972        1,675,967
Setup slack, func ss (ns)        +0.286           +0.286
Setup slack, func tt / ff (ns)   +3.407 / +4.080  +3.402 / +4.077
Setup slack, shift ss (ns)       +12.753          +11.376
Setup slack, shift tt / ff (ns)  +17.407 /        +17.400 /
                                 +18.080          +18.077
Hold slack, func ss / tt (ns)    +0.464 / +0.211  +0.466 / +0.211
Hold slack, ff, both modes (ns)  +0.093           +0.093
Static drop, worst rail (%)      2.31             2.31
Utilization of the free area     41.79%           41.79%
===============================  ===============  ===============

Findings
========

The held-layer comparison passes for base layers, pins, outline, li1, via4
and met5, with five nets excepted. On those the router landed a contact 45
to 90 nm from its base-layer place, inside the same li1 pin, and the
comparison counts the contact's li1 pad as an li1 change. An XOR of the two
GDS files finds li1, licon1, poly and diffusion equal (``make
eco-mask-check``); mcon differs by the ten cuts of those contacts, which the
specification lets an ECO change.

The sign-off run gave SIGNOFF FAIL on the electrical check alone, with 29
checks passed. Equivalence with the resynthesized 1.1 RTL and the RTL check
pass, as do slack at every mode and corner, routing, antennas, DRC, LVS and
drop. The
electrical check fails: 77 pins over the slew limit at ss and six outputs
over their load limit, the worst ``spare_p1_nor2_2_0/Y`` with 498 fF
against 86 fF. The patch joins two groups of control-port registers, one
beside the west channel and one under the north pins, and the held wires
fill the west channel between them, so three patch nets and some register
nets were routed round PI2. The longest, 2.6 mm, joins a spare of the
cluster in the north end of the west channel to one of the cluster in the
north strip 150 um away: the corner of PI2 between them has no free track
either. The spares, of drive 2, cannot drive that. The north part of the
patch needs more gates than one cluster holds, so it is split between those
two clusters; more control-port clusters, in the same k-means, would keep
each part in one. The stage has no repair step with the spare ``buf_4`` cells yet,
and the base layers keep no tracks free in the west channel.

The shorter outline's ECO route ended with one short between two patch nets
beside cluster x3y2 and one antenna violation that bridges did not clear.
Its base layers also fail sign-off (run 023).

Project checks
==============

The project's checks of the final layout were run on the base outline's ECO
layout. The floorplan check passes with the spares counted as used or free
(203 of 231 free, utilization 41.79%), the scan shift simulation passes
through all eight chains, the integration figures are written, and the
worst SRAM hold slack is 0.466 ns at ss and 0.159 ns at ff. The base-layer
checksum check and the held-mask XOR each failed once on their bad inputs
(a base DEF with one cell moved by one site; the li1 layers of the two
outlines).

``make handoff OUTLINE=base_eco`` wrote the hand-off views of the base
outline's ECO layout, and the netlist that it hands off is byte for byte the
netlist written from the signed-off final DEF. The whole hand-off check was
not run, since it compares the abstract with the shorter outline's, which
has no ECO layout.

Not done
========

Repair of the long patch nets with spare buffers, the shorter outline's ECO,
the full hand-off check of the ECO layouts, the release run from a fresh
clone and ``signoff run --release``. A trial global route that kept 15% of
the tracks on met2 to met4 free along the west channel for ECO wires
overflowed by 972 track edges in the base outline and 1,331 in the shorter
one, so the west channel has no tracks to spare at this outline.
