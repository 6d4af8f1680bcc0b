===============================================
Run 023: Base Layers with Spare Cells, RTL 1.0
===============================================

.. sectnum::

Run
===

The base layers of revision 1.1 were built at commit cb74416 with the RTL and
bench of release 1.0 (the RTL is unchanged since f8a1f8d), whose netlist is
the same file as that of runs 001 to 022. The flow adds the spare clusters of
the specification (section 11, Spare Cells): 18 corridor clusters fixed
before global placement and three control-port clusters placed after it,
each of 23 cells with a diode on every spare output. Both outlines were built
to GDS with ``make -j2 signoff`` and judged by a whole ``signoff run`` with
``--record`` each, side by side.

The spare plan took six placement trials before this run. Clusters in the
west strip, the west channel and the north strip overflowed the shorter
outline's global route after the clock tree by 2 to 202 track edges; with
the corridor rule it routed with none. Clusters beside the control port's
pins or 60 um into the core left the patch of revision 1.1 with 14 to 26
nets across edges of 9 to 17 free tracks in trial ECO routes, which did not
close; clusters placed after global placement by the transfer registers
route (run 024). The closing resize round of the repair ECO stopped on a
read buffer, which it may now upsize (commit 4b46e1e).

Result
======

The base outline gave SIGNOFF PASS (29 checks, with frozen, rebuilt,
levels, faults and record not applicable in a recording run). The shorter
outline gave SIGNOFF FAIL on two checks, listed below, and passed the other
28, among them DRC, LVS, antennas, slack and the die goal.

==============================  =================  =================
Figure                          Base               Shorter
==============================  =================  =================
Verdict                         PASS               FAIL (ir,
                                                   electrical)
Die area (um2), goal            3,057,756 of       2,939,468 of
                                3,060,000          2,941,711
Setup slack, func ss (ns)       +0.286             +0.472
Setup slack, func tt / ff (ns)  +3.407 / +4.080    +2.875 / +3.700
Setup slack, shift ss (ns)      +12.753            +10.907
Hold slack, func ss / tt (ns)   +0.464 / +0.211    +0.469 / +0.221
Hold slack, ff (ns)             +0.093             +0.114
Clock slew at tt (ps)           101                103
Static drop, vccd1 / vssd1 (%)  2.26 / 2.31        3.54 / 3.60
Power (mW)                      130.1              132.3
Placed cells                    36,034             35,669
Wire length (um)                1,661,972          1,714,916
Router violations, DRC, LVS     0, 0, clean        0, 0, clean
==============================  =================  =================

The shorter outline fails as follows.

* ``ir``: 3.54% on vccd1 and 3.60% on vssd1 against 3%, at a repair buffer
  in the south-west corner of the core (22.08, 16.32 um), below RB0 and
  70 um from the lowest strap. The base outline's worst point is at the same
  place (2.26% and 2.31%). Run 021 gave 1.96% and 2.00% for this outline.
* ``electrical``: two pins over the 0.5 ns slew limit at ss, in both modes
  (``load_slew17988/A`` 0.518 ns, ``load_slew17985/X`` 0.512 ns).

Neither was mended here, so the shorter outline's base layers are not
signed off.

Checksums
=========

The final DEFs of this run are the base layers of revision 1.1. Their
checksums are committed in ``eco/base_layers.sha256``, which the ECO stage
checks before it starts.

=========  ================================================================
Outline    sha256 of ``build/spc/OUTLINE/final.def``
=========  ================================================================
Base       659886d942352f20ed98abff213fc805184dd45be71f193e82a67476773e95aa
Shorter    98cbacdf924b4b2af3980f08aac7708e1446ddd3a7104d32a1617727d099b52c
=========  ================================================================

Project checks
==============

``make signoff-scripts`` then ran on both final layouts with exit 0. The
clock insertion script now leaves out the spare flops, whose clock pins are
tied low.

================================  ===============  ===============
Check                             Base             Shorter
================================  ===============  ===============
Utilization of the free area      41.79%           48.87%
Spare clusters, free spares       21, 231 of 231   21, 231 of 231
Spare cells and ties (um2)        2,628            2,628
Scan shift, eight chains          pass             pass
SRAM hold slack, ss / ff (ns)     0.464 / 0.158    0.469 / 0.175
Pin comparison                    pass             pass
================================  ===============  ===============
