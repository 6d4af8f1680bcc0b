=====================================================
Run 008: First Sign-off of Slack, Limits and Clocks
=====================================================

.. sectnum::

Run
===

The base outline of commit ee1481a taken through every stage to GDS in a
scratch build, then ``signoff run --only slack,electrical,clocks`` on it, with
a scratch copy of the configuration that adds the run-time SRAM LEF, the SRAM
address and mask pins under ``[[timing.macro_pin]]`` and the supply sources.

Result
======

Slack and clocks passed. Electrical failed on one item:

::

  fail port_buffers: 34 ports meet logic with no buffer or pad between:
       s_axi_araddr[10], s_axi_araddr[11], s_axi_araddr[2], s_axi_araddr[3], ...

Placement buffers only the inputs whose nets break a limit, and repair counts
a single gate at a port as good enough, so 34 control-port inputs reached a
gate directly.

==========================  ==========
Figure                      Value
==========================  ==========
Setup slack, worst (ns)     +1.229
Hold slack, worst (ns)      +0.114
Clock slew at tt (ps)       97
Port skew, clk, ss (ns)     0.146 (limit 0.5)
Port skew, AXI, ss (ns)     0.074 (limit 0.72)
==========================  ==========

Fix
===

The clock tree stage now starts by putting a sky130_fd_sc_hd__buf_4 next to
every port whose net meets anything but one buffer (inputs) or whose driver is
not a buffer (outputs). The buffers are marked dont_touch so that later repair
keeps them. 169 to 227 ports get one, depending on the placement.
