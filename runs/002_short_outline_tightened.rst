=================================================
Shorter Outline, Attempt 1: West Column Tightened
=================================================

.. sectnum::

Starting Point
==============

The west column stacks RB0, RT and RB1, which leave 66.86 um for the four gaps
of the shorter outline against 121 um in the base. The trial global route of
the first floorplan, on the netlist at 18 rotator iterations (24,248 cells),
overflowed there::

  region             box (um)               gcells   overflow    worst
  channel_below_rt   10 442 743 461              98        185        4
  channel_above_rt   10 877 743 888              32         56        2
  north_strip        10 1305 743 1325            31         48        3
  west_column        10 8 743 1325              515        885        5
  whole_die                                     526        903        5
  Read-data nets: 224, over 27.56 fF: 13, largest 60.75 fF (u_phase.u_rt.u_macro/dout1[1])

The floorplan check failed on 14 read pins of RT whose buffer stood up to
155 um away.

Cause
=====

The overflow map and the placed cells showed three causes.

- The gaps kept rows. Placement and repair filled them with corridor logic and
  buffers, and their met1 rails took about a quarter of the met1 tracks.
  Legalization then pushed RT's read buffers out of the full channel below RT.
- The placer spread corridor logic over the whole west strip, 8,000 to
  10,000 um2 beside the 5,200 um2 of the input register and write logic. The
  global route carried 332 wires from the strip into the column, where the
  input side needs about 140 (RB0 and RB1 write ports, line record, control).
- The channel above RT held two write ports in 11.26 um, while the strips
  below RB0 and above RB1 were half empty.

Changes
=======

The arrangement and orientations of the plan were kept (Samarium-SPC
Architecture Plan, section 7). The changes are these.

- The gaps were split again on the routing grid, with every top edge still
  0.8 um above a multiple of 6.9 um: 10.80 um below RB0, 25.06 um below RT,
  18.16 um above RT and 12.84 um above RB1.
- Every row in the gaps is cut, which frees met1. The first row beyond the
  2 um halo of each face with dout pins is made again after the tap step,
  with its own taps, because that step drops row areas under about 14 um.
- Each read buffer is put on a free site of that row and held fixed through
  repair and legalization.
- The west strip keeps rows only beside RT and its two channels, between the
  write faces of RB0 and RB1.
- The north pins start east of the west column.

Two placement constraints were tried and dropped. A region for the reorder
read registers at the west end of the corridor moved the overflow to the mouth
of the channel below RT (46 in the base), and once centred it freed the west
strip for more corridor logic (807 in the shorter outline). An exclusive
region for the input side split the reorder control across the column (5,215
overflow and -11 ns at placement).

Results
=======

The table compares the first floorplan with attempt 1 on the same netlist.
Overflow is counted on the global routing grid, read-data loads after global
route, and utilization on the free area after placement.

==================================  ========  ========  ============  ========
Item                                Short,    Short,    Base,         Base,
                                    before    after     before        after
==================================  ========  ========  ============  ========
Overflow below RB0                  0         0         0             0
Overflow below RT                   185       0         0             0
Overflow above RT                   56        0         0             0
Overflow above RB1                  48        0         0             0
Overflow in the west column         885       0         0             0
Overflow on the whole die           903       0         0             0
Read-data nets over 27.56 fF        13        0         0             0
Largest read-data load (fF)         60.75     5.43      11.76         4.69
Read pins with a load over 50 um    14        0         0             0
Utilization of free area (%)        46.02     45.83     not recorded  40.01
Floorplan check                     failed    passed    passed        passed
==================================  ========  ========  ============  ========

The shorter outline also routed with zero overflow when the router was held
to the routing tracks on every layer.

The Netlist at 20 Iterations
============================

The netlist was rebuilt at 20 rotator iterations during the attempt (25,277
cells, 271,909 um2). On the same outline the base placed at 41.60%, which the
clock tree and the later repairs would take to about 43.7%, above the
specification's 42%. In the shorter outline one corridor region reached 67.4%
against the 65% limit, and 203 overflow stood at the mouths of the centre-east
channel.

The outline was sized again from that netlist (core height 1,370.88 um to
1,389.92 um, north strip 54.40 um to 57.12 um). The shorter outline's west
column then has 83.18 um of gaps, and the extra height went to the channel
below RT, the busiest gap (31.96 um). The west column stayed clear, but the
shorter outline overflowed by 403 outside it and the base by 2::

  west_column        10 8 743 1341                0          0        0
  whole_die                                     182        403        5

The map put 292 of the 403 at the north end of the west channel and 111 in
the centre-east channel between PI2 and PI3. Attempt 2 follows from that.

Not Checked
===========

Timing was read after placement only, before any timing repair. No detailed
route was run. The base utilization of the first floorplan was not recorded
before the netlist changed.
