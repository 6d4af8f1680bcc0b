========================================
Shorter Outline, Attempt 2: RB1 Mirrored
========================================

.. sectnum::

Starting Point
==============

Attempt 1 on the netlist at 20 rotator iterations and the resized outline
left the west column clear but overflowed by 403 in the shorter outline. The
map placed 292 of them at the north end of the west channel (x 700 to 900 um,
y 1,200 to 1,341 um, on met1 and met3 along the north strip of PI2) and 111 in
the centre-east channel between PI2 and PI3 (met2 and met4).

Cause
=====

149 wires crossed y = 1,250 um in the west channel: the control port's wires,
the read data of RB1, which ran along the north gap into that channel, and
the table's write data. Control-port wires that found no room went east along
the north strip of PI2 and down the centre-east channel. The north pins, which
then started east of the west column, stood partly over that strip.

Changes
=======

- RB1 is mirrored (MX) like RB0, so its read data leave through the channel
  above RT straight into the corridor. The north gap then holds only the write
  port of RB1, needs no rows and shrinks to 8.46 um. Both channels get
  31.96 um in the shorter outline, and the channel above RT gets 87.16 um in
  the base.
- The north pins end at the east edge of the west channel. The row of 106
  pins lies over that channel and the east end of the north gap, clear of the
  north strip of PI2. A first run with the pins unchanged left 1 overflow at
  (807, 1,325) um.
- Once the scan stage connected the test enable of the inferred clock gates,
  placement moved, and the trial route overflowed again where the north pins
  meet the north strip of PI2 (1 on the global grid, 9 with the router held
  to the tracks). 294 cells stood along that strip, 205 of them buffers of
  the control port. The north 120 um of the west channel is now open to placement, so the
  control port's registers sit under the pins, as the Samarium-SPC Design
  Review has it for R10. The floorplan check leaves that end out of its
  channel blockage test.

Results
=======

The table compares attempt 1 with attempt 2 on the netlist at 20 iterations
and the resized outline. The "before" placement came from the scan stage
without the clock gate change.

===================================  ========  ========  ========  ========
Item                                 Short,    Short,    Base,     Base,
                                     before    after     before    after
===================================  ========  ========  ========  ========
Overflow in the west column          0         0         0         0
Overflow at the west channel's end   292       0         2         0
Overflow, centre-east channel        111       0         0         0
Overflow on the whole die            403       0         2         0
Read-data nets over 27.56 fF         0         0         0         0
Largest read-data load (fF)          5.34      4.58      5.18      4.60
Utilization of free area (%)         45.24     45.41     39.63     39.68
Worst corridor region (%)            59.9      62.9      57.7      57.6
Worst setup slack at placement (ns)  -0.703    0.255     0.275     -0.231
Floorplan check                      passed    passed    passed    passed
===================================  ========  ========  ========  ========

Both outlines also routed with zero overflow when the router was held to the
routing tracks. The wires that cross the column, counted at x = 60 um and
x = 700 um of the shorter outline, are these: 1 and 35 below RB0, 95 and 91
below RT, 42 and 91 above RT, 34 and 23 above RB1. At their busiest points the
gaps use about 70% of their horizontal tracks.

The pin comparison of the two placed outlines passes (66 west, 66 east and
22 south pins in place, 106 north pins at the same x and 57.12 um lower).
The early sign-off run passes its five checks on both placed outlines.

Costs and Open Points
=====================

The write port of RB1 is now about 500 um from the input register beside RT.
In one placement its write data path read -1.49 ns before timing repair,
through buffers sized for slew only. The timing repair of the clock tree
stage has to close it, and the later stages have not been run here.

The worst setup paths of both outlines after placement lie inside the rotator
lanes. The shorter outline's worst corridor region stands at 62.9% against
the 65% limit.

Not Checked
===========

Timing was read after placement only, before any timing repair. No detailed
route was run.
