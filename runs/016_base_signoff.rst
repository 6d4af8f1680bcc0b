=================================
Run 016: Base Outline Signed Off
=================================

.. sectnum::

Run
===

The base outline at commit d1bfbde, built from its placement with ``make gds
OUTLINE=base``, then ``signoff run signoff/spc.toml``, with the configuration
holding the settings of run 013. The stages from the placed database to the
GDS took 1 minute 53 seconds at 8 threads, and the sign-off run 27 minutes.
The hand-off views were written with ``make handoff OUTLINE=base`` (20 s).

Result
======

Every check but record passed (29), and record failed only because
``runs/signoff.csv`` has no row yet. Those figures are the ones to record.
The slack per mode and corner:

=================  ===========  ===========
Mode, corner       Setup (ns)   Hold (ns)
=================  ===========  ===========
func, ss           +1.174       +0.419
func, tt           +3.660       +0.211
func, ff           +4.225       +0.116
shift, ss          +13.535      +0.463
shift, tt          +17.660      +0.226
shift, ff          +18.225      +0.116
=================  ===========  ===========

The layout's other figures:

=============================  ==============
Figure                         Value
=============================  ==============
Mean clock arrival, ss         3.038 ns (clk), 3.010 ns (AXI)
Clock slew at tt               104 ps (at most 150)
Port skew, clk, ss             0.129 ns (at most 0.5)
Port skew, AXI, ss             0.043 ns (at most 0.72)
Worst SRAM address pin slew    0.428 ns at ss (at most 0.5)
Worst SRAM read pin load       22.5 fF (at most 27.56)
Static drop, vccd1 and vssd1   1.92 % and 1.96 % (at most 3)
Cell area                      380,643 um2
Placed cells                   34,856
Utilization of the core        78.6 % (cells, taps and macros)
Wire length                    1,601,245 um
Router violations              0
DRC markers                    0
Power                          130 mW (74 mW in the SRAMs)
=============================  ==============

The flow's own figures (setup / hold, ns) after routing and after the ECO
were these. The ECO repaired hold at the fast corner and changed nothing
else.

==============  ================  ================
Scene           After route       After ECO
==============  ================  ================
func, ss        +1.089 / +0.416   +1.089 / +0.418
func, ff        +3.831 / +0.096   +3.831 / +0.123
shift, ss       +13.343 / +0.420  +13.344 / +0.489
shift, ff       +17.831 / +0.082  +17.831 / +0.133
==============  ================  ================

The SRAM timing rests on the typical-only model with the constraints'
derates, so its paths are estimates.
