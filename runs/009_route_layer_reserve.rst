=======================================
Run 009: Global Route Capacity Reserve
=======================================

.. sectnum::

Runs
====

Global routing of the clocked base design of run 006 with different
capacity reserves on met1 to met4, then two full routes of the scratch build
of run 008 with the reserve of 0.15, 0.10, 0.05 and 0.05 and with none.

Result
======

The global route alone gave the following, with routes held to the tracks.
The edges counted are those over the reduced capacity. Each had free tracks.

======================  ===========  ==========  ===========
Reserve met1 to met4    Edges over   Tracks      Setup, ss
======================  ===========  ==========  ===========
0.30 0.20 0.10 0.10     409          494         +0.279 ns
0.15 0.10 0.05 0.05     95           109         +0.272 ns
none                    0            0           +0.332 ns
======================  ===========  ==========  ===========

With the reserve of 0.15 the detailed route closed, but a net of the north
strip above RB1 (net732, 568 um between its pins) was routed 1,870 um, west
along the strip, down the west strip and back east through the channel above
RT. Its load broke the slew limit (0.73 ns at ss), and the ECO's new buffers
were routed the same way (1.34 ns). Without the reserve the same net took the
direct route.

==========================  ===========  ===========
Figure after routing        Reserve      None
==========================  ===========  ===========
WNS func ss (ns)            +0.977       +1.076
Hold ff (ns)                +0.109       +0.106
Slew violations after ECO   2            0
Router violations           0            0
==========================  ===========  ===========

Decision
========

No capacity is held back. The corner of the north strip and the west channel
below the control-port pins is the crowded place of the base floorplan, and
any reserve there sends nets round RB1.
