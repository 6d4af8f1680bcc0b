==========================================
Run 011: First Full Sign-off, Base Outline
==========================================

.. sectnum::

Run
===

The base outline at commit 05aaf28 with the placement of that time, taken
through the clock tree, routing, ECO and finish stages to
``build/spc/base/final.def`` and ``final.gds``, then ``signoff run
signoff/spc.toml`` with the project's configuration as it stood. The tree was
built with the skew limit and the global route held to the tracks (run 012
explains both). The whole run took 26 minutes.

Result
======

25 checks passed and five failed. Timing, clocks, routing, antennas,
placement, grid, drop, LVS and the equivalence checks all passed. The figures
of the run are these.

==========================  ==============
Figure                      Value
==========================  ==============
Setup slack, func ss        +0.572 ns
Hold slack, func ff         +0.122 ns
Clock slew at tt            114 ps
Port skew, worst            0.282 ns
Cell area                   378,586 um2
Placed cells                35,110
Wire length                 1,604,757 um
Router violations           0
Static drop                 1.19 % (pins)
Power                       130 mW
==========================  ==============

The failures and their causes:

- drc, 19 markers of npc.2, every one at the edge of a sky130_fd_sc_hd__and2_0
  beside another cell. Placement repair had sized 145 gates down to and2_0.
- electrical, 133 SRAM address and mask pins over the SRAM's own 0.04 ns slew
  limit (worst 0.350 ns at ss). The configuration has no
  ``[[timing.macro_pin]]`` entry for them yet.
- structure, the 2 constant response bits and 4 unread address bits of the
  control port, which need ``[[allow]]`` entries, and 8 scan outputs with two
  drivers each. The scan stitch moves each port to its chain's buffer but
  leaves the synthesized tie-off buffer on the old net, which keeps the port's
  name, so the written netlist drives each ``scan_out`` twice.
- crossings, the two resets into their synchronizers, with no
  ``[[crossing]]`` entries.
- record, no row in ``runs/signoff.csv`` yet.

The antenna check passed with a note that the SRAM inputs were not checked,
because the configuration names the kit's SRAM LEF, which has no antenna gate
area, in place of the run-time copy that the layout was made with.

Fix
===

The clock tree stage replaces every and2_0 by and2_1, which has the same
outline, and the later stages keep and2_0 out of repair. The configuration
entries are proposed to the project (run 013 checks them). The scan output
drivers need a change to the scan stitch.
