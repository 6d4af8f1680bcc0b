==================================================
Run 019: Both Outlines With Read Buffers in Place
==================================================

.. sectnum::

Run
===

After run 018 the project's check of the final layouts still found four
SRAM read pins whose first load stood 53 to 55 um away, against the plan's
50 um. The read buffers had kept their size through the tree stage but not
their place: legalization around the new port and tie cells moved them. The
tree stage of commit 4c53930 holds them in place too. Both outlines were
rebuilt from their placements (the same as in run 017) and each was judged by
a whole ``signoff run`` with ``--record``, side by side at seven cores.

Result
======

Both runs gave SIGNOFF PASS: 29 checks for the base outline, 30 for the
shorter outline (frozen included), with rebuilt, levels, faults and record
not applicable in a recording run. The figures are listed below.

==============================  ===============  ===============
Figure                          Base             Shorter
==============================  ===============  ===============
Setup slack, func ss (ns)       +0.556           +0.631
Setup slack, func tt / ff (ns)  +3.564 / +4.286  +3.404 / +4.059
Setup slack, shift ss (ns)      +11.854          +12.467
Hold slack, func ss / tt (ns)   +0.545 / +0.221  +0.494 / +0.224
Hold slack, ff, both modes (ns) +0.112           +0.104
Clock slew at tt (ps)           107              127
Port skew, worst (ns)           0.440            0.559
Static drop, vccd1 / vssd1 (%)  1.95 / 1.98      2.02 / 2.07
Power (mW)                      129.6            131.5
Cell area (um2)                 377,719          393,066
Placed cells                    35,158           36,387
Wire length (um)                1,605,677        1,740,157
Router violations, DRC, LVS     0, 0, clean      0, 0, clean
==============================  ===============  ===============

TNS is zero in every mode and corner. Paths through the SRAMs rest on their
typical-only views, derated as the constraints say, and are estimates.

The project's checks of the final layouts (``make signoff-scripts``) gave the
results below.

================================  ===============  ===============
Check                             Base             Shorter
================================  ===============  ===============
Read pins with a load past 50 um  0 of 224         0 of 224
Utilization of the free area      40.23% (open)    47.77%
Scan shift, eight chains          pass             pass
Pin comparison with the base                       pass
================================  ===============  ===============

The base outline's utilization stays open, for the reason given in
``signoff/pending``.
