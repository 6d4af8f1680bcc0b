=====================================================
Run 020: Outline, Third Attempt, and Frugal Repair
=====================================================

.. sectnum::

Starting Point
==============

Run 019 passed sign-off in both outlines, but the base outline stood at
40.23% of the free area against 42%, and its die of 3,100,450 um2 broke the
new goal of 3,060,000 um2. The outline had been sized with 5 points of growth
after placement where run 019 measured 1.4% of cell area, and the shorter
outline's west column had 83.18 um of gaps. The constraints (SRAM hold
derate, finding F1) and the set-up of the timed stages (F4) changed before
this run, so every layout below starts from a new floorplan.

The trials used the frozen netlist of run 019 (25,277 cells, identical
file). Each was judged at placement and at the trial global route first
(overflow by region, corridor density, read buffers within 50 um of their
pins, placed WNS at ss), and only then taken further.

Wires Through the Passages
==========================

The routed layouts of run 019 were cut every 10 um across each gap of the
west column and each vertical strip and channel, and the crossing wires were
counted against the tracks there (``scripts/gap_wires.py``)::

  run 019 short      size    wires     tracks   used  median
  below RB0         10.80   15 + 9      32 + 16    50%    35%
  RB0 to RT         31.96   56 + 35     94 + 47    65%    58%
  RT to RB1         31.96   57 + 36     94 + 47    66%    31%
  above RB1          8.46   21 + 9      25 + 12    81%     0%
  west strip        40.02   61 + 32     87 + 43    72%    31%
  west channel      60.26   98 + 62    131 + 65    82%    61%
  east channel      34.96   64 + 31     76 + 38    83%    48%

The base layout gave the same picture, with the east channel at 46% and the
west channel at 66% at their fullest cuts. Only the west strip had room at
its median cut.

Trials
======

The table lists the trials in the order they were run. T1 and T2 kept the
run 019 repair settings.

=====  ======================================  ==========================================
Trial  Change                                  Result
=====  ======================================  ==========================================
T1     Width unchanged, base 504 rows, strip   Trial route 0 / 6 overflow (base /
       20 rows, shorter gaps 10.80, 25.06,     shorter); placed WNS -1.048 / -0.463 ns
       25.06, 5.94 um
T2     West strip 30.82 um (core 2175.34),     Trial route 0 / 0; placed WNS -0.021 /
       base 506 rows, north gap 11.38 um       -0.684 ns. Taken to GDS: final cell area
                                               412,745 / 403,486 um2 (44.26% / 49.55%),
                                               shorter ECO left func ss at -0.851 ns
T3     T2 with area given back after each      Final 44.10% / 48.75%; base ECO left
       repair                                  -0.363 ns
T4     T2 with the route stage's repair held   Route-stage area 6,000 um2 lower; ECO
       to failing paths; two ECO rounds        round 1 -0.974 ns, round 2 +0.088 (base);
                                               shorter -0.782
T5     T4 with the tree stage at a 0.1 ns      Base 43.27% (403,561 um2), 14 limit
       margin and area given back              violations left; shorter 48.41%
T6     T4 with the tree stage repaired to      Base 42.10% (392,653 um2), func ss
       zero slack and area given back          +0.053 ns, no limit violation
EB     Shorter outline of T4, new buffers'     ECO round 1 func ss +0.855 ns against
       nets timed on global-route estimates    -0.303 without the estimates
U1     Core 2165.22 um: west strip 30.82,      Trial route 0 / 922 overflow (327 in the
       west channel 50.14, gaps 83.18 um in    centre-east channel); stopped
       the shorter outline
U2     Core 2165.22 um: west strip 26.22,      Trial route 0 / 1; placed WNS +0.111 /
       west channel 54.74, gaps 83.18 um       +0.094 ns; base final 41.70%, func ss
                                               +0.023 ns at the ECO's extraction
=====  ======================================  ==========================================

The T6 settings and the ECO of EB went into the flow (commit e698de2) and
were run on the T2 outline in this project's build. The base outline ended as
T6. The shorter outline's ECO did not converge::

  round     func ss setup   limit violations
  route            +0.220        111
  eco 1            +0.051         31
  eco 2            -0.070         22
  eco 3            -1.332         21

The U2 outline was then taken to GDS in this project's build and the base
outline signed off (SIGNOFF FAIL in three checks, listed below). Its shorter
outline's ECO went from 25 limit violations after routing to 12 and 7, and
back to 28 in the third round. Three further trials followed on the U2
outline.

=====  ======================================  ==========================================
Trial  Change                                  Result
=====  ======================================  ==========================================
V1     ECO electrical repair with 30% slew     25, 11, 9, 22 limit violations by round;
       and load margins                        no better than 10% and 15%
W1     Soft blockages over the strips above    Trial route 0 / 0, corridor 57.6% / 58.2%;
       and below the centre and east columns   the route stage's global route of the
                                               shorter outline stopped with congestion
                                               near RT's east end (690, 842 um)
X1     West channel back to 60.26 um, west     The route stage's global route of the
       and east pin margins 2.76 um            shorter outline stopped with congestion
                                               at the west channel's north end
=====  ======================================  ==========================================

The sign-off of the U2 base outline failed in three checks. ``electrical``
found four pins on two 220 um nets of the ``scan_mode`` buffer tree at 0.70
ns against 0.5 ns: area recovery had shrunk those buffers to ``clkbuf_1``, and
the flow gave them no slew at all, since ``scan_mode`` is a constant in both
modes. ``sdc`` refused the SRAM hold derate of 0.57 at the fast corner as a
relief, although the hold values it scales are negative. ``goals`` asked for
the pending row of the die area to go, since the goal was met.

The remaining slew violations of the shorter outline's ECO were, but for
one, two-pin nets between the north strip above PI3 and the top of the
corridor at the east edge, about 450 um apart and routed over 1,800 um round
PI3 through the centre-east channel.

Cause
=====

The repair after the clock tree sized thousands of cells on paths that met
whenever a few endpoints missed its 0.1 ns margin, and the route stage's
repair sized every cell before detailed routing. The same placement then
ended anywhere between 392,000 and 413,000 um2, two points of utilization.
Repairing to zero slack, giving the spare slack back for area, and holding
the route stage's repair to failing paths brought the base outline to
392,653 um2, within 0.1% of run 019.

The ECO's electrical repair added buffers whose nets had no extracted wires,
so its timing repair took them as free; after detailed routing the slow
corner was up to 2 ns short. Timing the new nets on global-route estimates
fixed that (EB).

The shorter outline's remaining misses sat in the channel between RB0 and
RT. At 25.06 um it carried 67 + 36 wires on 74 + 37 tracks at its fullest
cut (93%), against 65% at 31.96 um in run 019. RB0's write pins then had
slews up to 3.39 ns after routing, and each ECO round's buffers detoured
again. The channel needs its 31.96 um, and the shorter outline's west column
its 83.18 um of gaps.

With those gaps the base core is 510 rows high, and 42% asks for a core of
2159.2 um. The west strip gave 13.80 um and the west channel 5.52 um (U2).
Taking 10 um more from the west channel (U1) overflowed the shorter outline,
so the base outline lands at 41.6% to 41.7% rather than 42.0%, within the
41% to 43% of the specification.

Worst Paths
===========

Worst setup path at ss in ``func`` of the T2 base layout after the ECO
(``5_eco_paths.rpt``)::

  slack -0.970 ns
  from  u_reorder.beat_data[5]$_DFF_P_
  to    u_phase.entry_rate[0][25]$_DFFE_PP_
  clock at start 3.69 ns, at end 3.08 ns; data path 11.80 ns in 33 stages,
  four ECO slew buffers of 0.74 to 0.86 ns each

The electrical repair's buffers on a long net dominated, together with 0.61
ns of clock skew between the reorder unit and the phase generator. The
estimates of EB were the next step. The worst hold paths at ff stayed
between registers of the phase generator's table (+0.100 to +0.129 ns),
where the clock skew of about 0.14 ns dominates a data path of about 0.2 ns.

Not Checked
===========

The trials were judged by the flow's own timing and limit reports, not by
the sign-off command; run 021 is the sign-off of the chosen outline. Trials
T3 to T6 and EB changed one thing at a time on one placement and one thread
count, so their area figures show the spread of the repair, not its average.
