==============================================
Run 018: Shorter Outline, Frozen Ports
==============================================

.. sectnum::

Run
===

The shorter outline's layout of run 017, unchanged, judged again by a whole
``signoff run signoff/spc_short.toml`` after its ``[frozen]`` table was
changed to hold the ports to the synthesized netlist and to leave the logic
to the equivalence check. The run took about 25 minutes and compared its
figures with the row that run 017 recorded.

Result
======

SIGNOFF PASS, with 31 checks passed and rebuilt, levels and faults not
applicable::

  PASS  frozen       ...
  PASS  equiv        ...
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS spc_short: 31 passed; not applicable: rebuilt, levels, faults

The slack per mode and corner is listed below.

=================  ===========  ===========
Mode, corner       Setup (ns)   Hold (ns)
=================  ===========  ===========
func, ss           +0.504       +0.557
func, tt           +3.502       +0.226
func, ff           +4.122       +0.104
shift, ss          +12.656      +0.574
shift, tt          +17.502      +0.226
shift, ff          +18.122      +0.104
=================  ===========  ===========

The static drop is 1.87% on vccd1 and 1.95% on vssd1, with feed points only
at the west and east ends of every met5 strap. DRC, LVS, antennas and routing
are clean, as in run 017.

The project's own checks of this layout are those of run 017: the pin
comparison and the scan shift simulation pass, and utilization (45.91%) and
two read pins stay open in ``signoff/pending``.
