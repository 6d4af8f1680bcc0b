===================================================
Run 021: Both Outlines Signed Off at the New Outline
===================================================

.. sectnum::

Run
===

The outline of run 020's trials went in at commit f8e9044: a core of
2165.22 um (west strip 26.22 um, west channel 54.74 um), 511 rows in the base
outline and 491 in the shorter one, soft blockages over the strips beside the
east column, and the ECO of five rounds with the test ports timed for slew.
The frozen netlist was resynthesized from the RTL of f8a1f8d and is
identical to run 019's file. Both outlines were built to GDS and each was
judged by a whole ``signoff run`` with ``--record``, side by side.

Result
======

Both runs gave SIGNOFF PASS: 29 checks for the base outline, 30 for the
shorter outline (frozen included), with rebuilt, levels, faults and record
not applicable in a recording run. The figures are listed below.

==============================  =================  =================
Figure                          Base               Shorter
==============================  =================  =================
Die (um)                        2174.42 x 1406.24  2174.42 x 1351.84
Die area (um2), goal            3,057,756 of       2,939,468 of
                                3,060,000          2,941,711
Core (um)                       2165.22 x 1389.92  2165.22 x 1335.52
Setup slack, func ss (ns)       +0.267             +1.028
Setup slack, func tt / ff (ns)  +3.267 / +3.997    +3.377 / +4.048
Setup slack, shift ss (ns)      +12.324            +12.579
Hold slack, func ss / tt (ns)   +0.552 / +0.254    +0.349 / +0.190
Hold slack, ff, both modes (ns) +0.125             +0.123
Clock slew at tt (ps)           121                108
Port skew, worst (ns)           0.503              0.323
Static drop, worst rail (%)     2.87               2.00
Power (mW)                      130.0              131.3
Placed cells                    35,530             35,266
Wire length (um)                1,696,848          1,655,228
Router violations, DRC, LVS     0, 0, clean        0, 0, clean
==============================  =================  =================

TNS is zero in every mode and corner, and no antenna rule is broken. Paths
through the SRAMs rest on their typical-only views, derated as the
constraints say, and are estimates.

The project's checks of the final layouts gave the results below.

================================  ===============  ===============
Check                             Base             Shorter
================================  ===============  ===============
Utilization of the free area      41.56%           48.11%
Standard cells and taps (um2)     394,082          399,439
Core aspect ratio                 1.558            1.621
Read pins with a load past 50 um  0 of 224         0 of 224
Worst corridor region density     61.5%            62.9%
================================  ===============  ===============

At placement the base stood at 40.69% and the shorter outline at 46.53%,
with the worst corridor region at 57.6% and 58.0%, no read pin loaded past
50 um, and placed WNS at ss of +0.011 and -0.378 ns. The trial global route
gave no overflow in the base outline and 8 in the shorter one, none of it in
the west column or the channels.

Wires Through the Passages
==========================

The final layouts, cut every 10 um (``scripts/gap_wires.py``)::

  shorter            size    wires     tracks   used  median
  below RB0         10.80   15 + 9      32 + 16    50%    33%
  RB0 to RT         31.96   71 + 35     94 + 47    75%    67%
  RT to RB1         31.96   73 + 36     94 + 47    77%    38%
  above RB1         11.18   26 + 15     33 + 16    84%    16%
  west strip        26.22   42 + 20     57 + 28    73%    24%
  west channel      54.74   95 + 46    119 + 59    79%    54%
  east channel      34.96   39 + 23     76 + 38    54%    43%

The base outline's fullest cuts use 82% of the tracks between RB0 and RT,
85% above RB1 and 81% in the west channel.

ECO Rounds
==========

The flow's own extraction after each round, slow corner setup in ``func``
and the count of pins over a slew or load limit. A round with nothing to
repair passes the database on (shown as -)::

  round            base            shorter
  route      +0.094   17     +0.081    7
  eco 1      +0.094    7     +0.081    1
  eco 2      +0.094    0     +0.051    4
  eco 3             -        +0.905    3
  eco 4             -        +0.905    0
  eco 5             -               -

Worst Paths
===========

``make paths`` on the sign-off reports::

  base, setup at ss, func: slack +0.267 ns
    u_rotator0.g_iteration[12].g_angle.angle_q[18] to
    u_rotator0.g_iteration[13].x_q[17]; clock 3.141 ns at the start and
    2.847 ns at the end, data path 10.90 ns in 23 stages, largest a full
    adder's carry (0.98 ns)
  base, hold at ff, func: slack +0.126 ns
    u_phase.entry_range_bin[0][4] to u_rotator1.quadrant_angle[2]; data
    path 0.22 ns against 0.14 ns of clock skew
  shorter, setup at ss, func: slack +1.028 ns
    u_rotator0.g_iteration[10].g_angle.angle_q[20] to
    u_rotator0.g_iteration[11].x_q[21]; data path 10.11 ns in 21 stages
  shorter, hold at ff, func: slack +0.123 ns
    u_phase.rt_write_address[5] to the RT SRAM; data path 0.21 ns against
    0.15 ns of clock skew and the SRAM's hold value of -0.056 ns

The setup paths are one CORDIC iteration of a rotator lane, dominated by the
adder chain and 0.3 ns of skew against the path. The next gain would come
from skew along the lanes, not from the floorplan. The hold paths are short
paths across the clock tree; the shorter outline's worst ends at the RT
SRAM, where the fast cells' ratio would take 24 ps more and still leave
about 0.10 ns.

Not Checked
===========

The flow's extraction reads lighter than sign-off's, so the ECO rounds were
judged by the flow and the result by the sign-off command alone. The trial
global route of the shorter outline left 8 overflow, which the route stage
cleared.
