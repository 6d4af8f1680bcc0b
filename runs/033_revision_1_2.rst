==================================================================
Run 033: Revision 1.2 in Both Outlines
==================================================================

.. sectnum::

Run
===

Both outlines were laid out from the synthesized netlist of the RTL of
revision 1.2 (24,571 cells at synthesis against 25,277 for release 1.0's
RTL, 2,259,147 um2 against 2,263,675 um2 with the SRAMs) with the flow of
commits fefa4bc to the release commit, 6 or 8 threads a stage. The power
check of a routed trial of the base outline (``signoff run --only
power,slack,electrical`` with its own output folder) gave 111.83 mW before
any full run. The tree stage was then changed five times, each time for a
fault that a stage or sign-off showed:

=====================================================  ==============================================
Fault seen                                             Change
=====================================================  ==============================================
SRAM gates placed by their enable logic, up to 1.3 mm  Gates brought within 60 um of their pins
from their pins; pins up to 0.66 ns late
A gate on its pin took the corner above PI2 (shorter   Gates kept 60 um away toward where placement
outline): global route 49 edges over                   put them; 33 edges over, routed clean
Repair took a gate to drive strength 1 on a 560 um     Gates kept in place and size through repair
wire: pin 1.29 ns late
A clkbuf_16 between a gate and its pin (0.27 ns)       Removed; gates balanced again after repair
RB1 write pin slew 0.503 ns (base, sign-off)           Gates over 150 um from their pin at strength 4
West input registers 0.60 ns late (shorter,            Late stream-port leaves moved up the tree
sign-off ``clocks``)
=====================================================  ==============================================

A repeater of the shorter outline then read 0.503 ns of slew at sign-off
against the limit of 0.5 ns, where the flow's own extraction read 0.41 ns
on the same 450 um of wire. The trim stage, the last scripted change on the
routed database, now sizes up every driver of a pin over 0.40 ns instead of
0.44 ns.

Both layouts were then signed off with ``signoff run --release`` (final
DEFs ``8bc50957`` base and ``84f8462b`` shorter): SIGNOFF PASS, 30 checks
in the base outline and 31 in the shorter, with the power goal met.

Savings
=======

The savings of the specification's plan (section Power) are measured below
by class, from the power check's instance table of each layout, against
release 1.1 (run 032). Cell area is sign-off's, with spares and ties.

=====================================  ==========  ==========  ==========  ==========
Figure                                 Base 1.1    Base 1.2    Short 1.1   Short 1.2
=====================================  ==========  ==========  ==========  ==========
Power (mW)                             129.49      113.37      130.50      113.53
SRAM clock pins (mW)                   32.22       17.31       32.22       17.31
Flip-flop clock pins (mW)              16.48       14.49       16.47       14.48
Flip-flops, other (mW)                 7.57        8.06        6.94        7.80
Clock tree (mW)                        9.61        8.52        10.05       9.59
Data path (mW)                         9.11        9.79        9.10        9.14
Repair buffers and inverters (mW)      12.20       12.88       13.43       12.90
Flops behind a clock gate              4,188       5,212       4,188       5,212
Clock gates                            19          54          19          54
Clock-tree cells (power class)         502         621         444         617
Cell area (um2)                        381,925     391,932     384,484     387,996
Utilization, spares and ties counted   41.78%      42.84%      47.86%      48.28%
Worst static drop                      1.35%       1.15%       1.48%       1.40%
=====================================  ==========  ==========  ==========  ==========

* SRAM port gates: the 14 clock pins fell from 32.22 to 17.31 mW, 14.91 mW
  in each outline against 14.9 mW estimated. Port 0 of each macro runs on
  its write cycles, one edge after each burst and the cycles of the core
  reset with three more; port 1 on its read cycles alone. The
  gate-activity check passes on both layouts with every pin exactly at
  that count (RT port 0: 138 edges for 64 writes).
* Motion-term gates: the control-port domain's flip-flop clock pins fell
  from 2.25 to 0.24 mW on the ungated flops; 1,024 flops now sit behind the
  32 gates, 2.0 mW against 1.9 mW estimated.
* Line-record gates: the 216 flops stay gated as in release 1.1, by two
  gates of the RTL in place of 15 of synthesis.
* The clock tree takes 1.1 mW less in the base outline and 0.5 mW less in
  the shorter, since the SRAM pins and the motion terms no longer load the
  ungated tree. The repair class moved by +0.7 and -0.5 mW, with no change
  made to it.
* Cell area rose by 10,000 and 3,500 um2 where the estimate at synthesis
  was -960 um2: the trees and repairs of the new layouts, the 54 gates and
  the sized-up repeaters of the trim stage. Both outlines stay inside their
  utilization bands.

Timing
======

The worst slack per mode and corner of the release layouts is listed below
(ns, sign-off with 5% OCV).

=====================  =====================  =====================
Mode, corner           Base setup / hold      Shorter setup / hold
=====================  =====================  =====================
func, ss               +0.775 / +0.504        +0.250 / +0.334
func, tt               +3.224 / +0.232        +2.896 / +0.113
func, ff               +3.973 / +0.114        +3.750 / +0.045
shift, ss              +12.176 / +0.529       +12.543 / +0.334
shift, ff              +17.973 / +0.114       +17.750 / +0.045
=====================  =====================  =====================

The project's checks on both layouts passed: floorplan and utilization (324
of 324 spares free), scan shift through eight chains, SRAM hold through the
new gates (0.528 / 0.202 ns at ss / ff in the base outline, 0.512 / 0.198 ns
in the shorter), pins against the base outline and against release 1.1's,
the power analysis with its gate-activity check, and their bad inputs.
Every bench run's port trace equals release 1.1's.

Hand-off Views
==============

``make handoff`` and ``make handoff-check`` ran on both outlines, each
abstract against the other outline's. The first check of the netlists
failed: the hand-off netlist, written from the final database, and the
netlist written from the signed-off DEF held the same lines with their
``wire`` declarations in another order, since the tree stage now removes
nets and the database keeps its net order while the DEF is read in file
order. The comparison now sorts the declarations and compares the rest as
written; it passes on both outlines and still fails on a netlist with one
output moved. The stand-alone constraints' slack, the pins of each abstract
and the loading of every view passed, each also failing on its bad input.

Margins and Misses
==================

* The shorter outline's west input registers arrive 0.438 ns before the
  mean register arrival at the slow corner, against the 0.5 ns of the
  clock check: the leaf moves of the tree stage aim at placement
  estimates, and the routed tree ends earlier than they showed.
* The shorter outline's power is 1.47 mW under the goal. The repair class
  alone took 11.72 mW in the base outline's routed trial and 12.88 mW in
  its release layout.
* The mean register arrival of ``s_axi_aclk`` is now 0.43 ns after that of
  ``clk`` at the slow corner in the base outline (+0.11 ns in release 1.1),
  since the motion terms' gates add a gate delay to 1,024 of its 1,152
  registers and the tree balance adds buffers only while the AXI tree is
  early. Every path between the domains meets its timing at sign-off.
* The global route of the shorter outline ends one edge over capacity; the
  comment of the route stage still names the four edges of an earlier
  build of this run.
