====================================
Run 007: Antenna Repair by Diodes
====================================

.. sectnum::

Run
===

The routing stage on the placement of commit ee1481a (20 rotator iterations),
with antenna repair restricted to diodes, both after global routing and in
the detailed router, and up to three further rounds of diode repair and
detailed routing.

Result
======

Global routing found 394 antenna violations and 357 diodes went in. After the
detailed route and three more rounds, 47 nets still broke the rule and the
stage stopped. Of these, 45 ended at SRAM inputs on met4: the din0 pins of the
four partial-image macros (41) and four address pins. A typical line of the
antenna report:

::

  u_reorder.u_rb0.u_macro/addr0[2]   met4   side area ratio 5295.20, allowed 3030.08

An SRAM input has a gate area of 0.06 um2, so about 190 um of met4 breaks the
side-area rule, and each sky130_fd_sc_hd__diode_2 raises the allowed ratio by
only a few hundred. The met4 pins cannot be bridged either, since a jump over
met4 would need met5.

Fix
===

Antenna repair runs with all of its cures, as the flow's command gives it
(iterations 5, ratio margin 30). On the same routes that took 260 jumpers on
319 nets, 94 diodes, 3 repeaters and 84 gate loads, and the check came out
clean. A gate load is a sky130_fd_sc_hd__buf_1 whose input is added to the net
near the SRAM pin, with its output left open. It adds gate area without a
stage of delay on the merge unit's write path. The final netlist therefore
holds cells named antload* with unconnected outputs.
