==================================
Run 015: Buffered Tie Nets
==================================

.. sectnum::

Run
===

The base outline of run 014 (commit 8618abf, read buffers kept, no electrical
repair at global route), checked by ``signoff run signoff/spc.toml`` with the
proposed settings now in the configuration. The run was stopped during DRC
and LVS, after every other check had reported, because the layout had to be
built again (below).

Result
======

26 checks passed. Structure passed now that the scan stitch removes the old
scan output drivers. Electrical failed at the slow corner in both modes:

::

  fail slew/func/ss_100C_1v60: 8 pins over; worst load_slew16646/A 0.5216 ns
       (at most 0.5), load_slew16645/X 0.5201 ns (at most 0.5)

The eight pins lie on a chain of three buf_2 cells, 275 um apart up the
channel between the west and centre columns, that carries the tie-low output
of one sky130_fd_sc_hd__conb_1 in the south strip to the two buffers that
drive s_axi_bresp[0] and s_axi_rresp[0] at the north edge. The flow's own
timing reported a slew of 0.03 ns there, because it propagates no transition
on a constant net, so no margin in the ECO could have caught it. Sign-off
times the net's slew regardless of the constant.

Fix
===

The clock tree stage now removes every buffer behind a tie cell and gives
each tie load a tie cell of its own, one site away from it. On this placement
that took out 2 buffers and added 37 tie cells. The two constant outputs are
then driven by port buffers fed from ties beside them. The rebuilt layout is
the one of run 016.

The ECO stage's margins (10% on slew, 15% on load) stay: on the nets that the
flow can time, the extraction here reads lighter than sign-off's.
