==================================================================
Run 032: Workload Power of Release 1.1
==================================================================

.. sectnum::

Run
===

Both layouts of release 1.1 (final DEFs 356c7b12 and da51c811, as signed
off in runs 029 to 031) were rebuilt from commit 8730958 and passed to
``signoff run --only power`` of their configurations, each with its own
output folder. Both gave the figures of the release: 129.49 mW in the base
outline and 130.50 mW in the shorter, against the new limit of 115.0 mW.
``scripts/power_analysis.py`` then summed the power check's instance table
by class, by unit and by clock gate, and read the SRAM ports' selects from
the workload activity. In both outlines the classes add up to power_mw
within 0.0001%.

Power by Class
==============

The classes of the two layouts are listed below (mW).

=============================  ==========  ==========
Class                          Base        Shorter
=============================  ==========  ==========
SRAM, 6 mW each                42.000      42.000
SRAM clock pins                32.219      32.219
SRAM, other                    0.180       0.181
Flip-flop clock pins           16.475      16.471
Flip-flops, other              7.571       6.935
Clock tree                     9.607       10.050
Data path                      9.114       9.096
Repair buffers and inverters   12.200      13.428
Port buffers                   0.122       0.118
Total                          129.489     130.498
=============================  ==========  ==========

The SRAM view gives 13.8084 pJ for each edge of either clock pin, so each
of the 14 pins takes 2.301 mW with its clock running on all 34,947 cycles.
The 6 mW of the specification is added by the power check to the total and
is not in the macro rows of the table. The flip-flop clock-pin energy was
taken per cell from flops whose data, output and scan pins stood still
(19.9 fJ an edge for ``sdfxtp``, 23.6 fJ for ``sdfrtp``).

Findings
========

SRAM ports. Every port clock ran on every cycle, while the ports were
selected in the cycles below. Gating each port by its select would save
14.95 mW in each outline.

=====  ===================  ===================  =====================
Macro  Port 0 selected      Port 1 selected      Saving if gated (mW)
=====  ===================  ===================  =====================
RB0    32,768 (128 bursts)  32,768 (128 bursts)  0.29
RB1    32,768 (128 bursts)  32,768 (128 bursts)  0.29
RT     64 (64 bursts)       4,104                4.33
PI0    16,384 (64 bursts)   15,360               2.51
PI1    16,384 (64 bursts)   15,360               2.51
PI2    16,384 (64 bursts)   15,360               2.51
PI3    16,384 (64 bursts)   15,360               2.51
=====  ===================  ===================  =====================

Clock gates. Of 5,855 flip-flops, 4,188 sat behind 19 gates: the four idle
gates (each enabled in 94% of cycles) and 15 gates that synthesis had
inferred on the line record in ``u_phase`` and ``u_reorder`` (16 flops
each, enabled in 128 cycles). The control-port domain had no gate: 1,104 of
its 1,152 flops load through a feedback gate, 2.16 mW on their clock pins,
of which the motion terms (offset 510 and rate 512 flops that carry values)
take 2.01 mW. In the core domain 248 ungated enable-loaded flops take 0.86
mW, the largest groups of 32 bits at 0.11 mW each.

By unit. The merge unit takes 50.1 mW (four SRAMs), the reorder buffer 27.8,
the phase generator 16.7, the rotators 15.3 and 15.0, the registers 4.3 mW
(base outline). Repair buffers take 4.7 mW in the reorder buffer, most of
it on the RB read-data nets.

The savings plan made from these findings is in the specification,
section Power: gates on the SRAM ports (-14.9 mW), on the motion terms
(-1.9 mW) and on the line-record entries, estimated at 112.7 mW (base) and
113.7 mW (shorter).

Checks
======

``tests/power_analysis_bad.sh`` ran on the base outline's folder. The
analysis refused, each with its own message, an activity in which the RT
write clock runs on every cycle while its port is selected in 64 (34,947
edges against at most 132 allowed), an instance table with one line cut
short, an activity without the RT read select, and a total that differs
from power_mw. A copy with every SRAM port clock gated by its select
passed. On the layouts of release 1.1 the gate-activity check fails all 14
SRAM clock pins, as it must, since none is gated.
