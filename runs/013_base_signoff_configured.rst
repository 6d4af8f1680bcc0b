===================================================
Run 013: Full Sign-off With the Proposed Settings
===================================================

.. sectnum::

Run
===

The base outline at commit 2da4235, rebuilt from its placement with the
and2_0 cells replaced, the tree without a skew limit and the global route
held to the tracks. ``signoff run`` then ran on a scratch copy of
``signoff/spc.toml`` that adds the settings proposed to the project: the
run-time SRAM LEF under ``[[macro]]``, the SRAM address and mask pins under
``[[timing.macro_pin]]``, the two resets under ``[[crossing]]``, the unused
response and address bits under ``[[allow]]``, and supply sources at the west
and east ends of every met5 strap. The run took 22 minutes.

Result
======

28 checks passed. DRC came out clean, so the 19 npc.2 markers of run 011
were all the and2_0 cells. Structure still failed on the 8 scan outputs with
two drivers each, and record on the missing row of ``runs/signoff.csv``.

The slack per mode and corner is given below.

=================  ===========  ===========
Mode, corner       Setup (ns)   Hold (ns)
=================  ===========  ===========
func, ss           +0.561       +0.370
func, tt           +3.565       +0.185
func, ff           +4.150       +0.110
shift, ss          +13.872      +0.486
shift, tt          +17.565      +0.236
shift, ff          +18.150      +0.126
=================  ===========  ===========

The other main figures:

==========================  ==============
Figure                      Value
==========================  ==============
Clock slew at tt            103 ps (at most 150)
Port skew, clk, ss          0.095 ns (at most 0.5)
Port skew, AXI, ss          0.036 ns (at most 0.72)
Mean clock arrival, ss      3.029 ns (clk), 3.188 ns (AXI)
Static drop, vccd1          1.71 % (at most 3)
Static drop, vssd1          1.75 % (at most 3)
Cell area                   380,027 um2
Placed cells                34,993
Wire length                 1,602,442 um
Router violations           0
DRC markers                 0
==========================  ==============

With feed points only at the ends of the straps the drop rose from 1.19 %
(run 011, fed over the whole strap) to 1.75 %. The worst point is a buffer in
the south strip at x = 201 um.
