==================================================================
Run 035: Revision 1.3, Resets of One Domain Alone
==================================================================

.. sectnum::

Cause
=====

The line record was written from the input register, one ``clk`` edge
after the pins had sampled the header. At that edge the entries took the
motion terms and CONTROL.ENABLE, and the reorder unit took ENABLE into
``group_processed`` and ``line_scheduled``. The control-port reset cleared
those registers asynchronously through ``axi_rst_n``, and the core's view of
that reset asserted asynchronously too, so a reset falling in the ``clk``
cycle after a header reached that line: zero terms and the incomplete flag
on a final pass, or a whole group ignored at its first header. The same
structure let any flop of one domain sample a flop that the other domain's
reset was clearing, at a time unrelated to its clock. In the control port
this covered the table outcome (``state``, ``response_error``,
``table_request``) and the read data, which sampled the asynchronous
``core_in_reset``, the acknowledge and the core's counters.

Fix
===

Revision 1.3 (commit 3bc887a) lets each reset change the other domain's
view only at a clock edge, and clears every register that the other
domain reads from such a clocked copy (the Samarium-SPC Specification,
section Clocks and Resets):

* ``spc_reset_sync`` has a clocked output, asserted at the first clock
  edge after the pin falls and released with the chain. Each domain's view
  of the other domain's reset is that output, and the core has a clocked
  copy of its own reset from a synchronizer of its own
  (``u_core_reset_clocked``).
* CONTROL and the 1,024 motion-term flops are clocked by ``clk`` behind
  their 32 gates and written at both ``clk`` edges of the ``s_axi_aclk``
  cycle after the write's edge, with the same value. With the core's view
  of the control-port reset clearing them one edge after the pin falls,
  the record written one edge after the header holds the registers as they
  stood at the header's edge.
* STATUS, the counters, EXPONENTS, the group state, the table access steps
  and the acknowledge are cleared by the core's clocked reset, so the
  acknowledge follows the macro's write exactly and OKAY means applied.

Testbench
=========

The ``table_reset`` run now also holds 21 trials: ``s_axi_aresetn`` falls a
quarter cycle into each cycle from h-3 to h+3 of a final-pass header, a
pass-7 header and a group's first header, held low for 1 to 6 cycles, and
each merged line's data is matched against five reference groups with the
terms zero from passes 1, 7, 8, 15 or none. The outcomes:

==================  ===================  ===================================  ===========
Header              Positions            Release 1.2                          Revision 1.3
==================  ===================  ===================================  ===========
Pass 15             h-3 to h, h+2, h+3   pass                                 pass
Pass 15             h+1                  flag set, zero terms on pass 15      pass
Pass 7              h+1                  zero terms from pass 7               pass
Pass 0 (first)      h+1                  no merged line, LINES_OUT 4 short,   pass
                                         STATUS.ACTIVE 0
Every other                              pass                                 pass
==================  ===================  ===================================  ===========

The release 1.2 column comes from the same bench run on the RTL of commit
5a5ecdd, which ``make port-traces`` repeats each time (run ``table_reset``
MENDED: release 1.2 fails the bench there, this RTL passes). The other
eleven runs give the same port traces as release 1.2, edge for edge.

In the same run, a table access that the core finished just before a core
reset now ends in OKAY when the reset falls in the last ``clk`` cycle
before its response (four of the 160 trials, 5.125 and 5.625 cycles after
the acceptance), and the bench requires the write to be in the table and
the read data to be right there. Release 1.2 answered those with SLVERR.

Reset crossings
===============

Sections 2 and 3 of the fault cannot show in a zero-delay run, so
``scripts/reset_crossings.tcl`` lists, on the synthesized netlist in
functional mode, every flop, clock gate and SRAM of one domain whose
inputs reach a flop that the other domain's reset clears asynchronously.
Release 1.2 (``make reset-crossings-bad``):

==================================================  =======  ==============  ====
Register                                            Domain   Foreign reset   Bits
==================================================  =======  ==============  ====
``u_phase.g_entry[*].offset``, ``.rate``            core     s_axi_aresetn   128
``u_phase.entry_processed``, ``entry_incomplete``   core     s_axi_aresetn   4
``u_phase.rt_write_address``, ``_data``, ``_mask``  core     s_axi_aresetn   45
``u_phase.rt_write_enable``                         core     s_axi_aresetn   1
``u_phase.rt_read_address``, ``rt_read_table``      core     s_axi_aresetn   10
``u_phase.table_acknowledge``                       core     s_axi_aresetn   2
``u_regs.status_clear_last``, ``status_sticky``     core     s_axi_aresetn   8
``u_reorder.group_processed``, ``line_scheduled``   core     s_axi_aresetn   2
``u_reorder.group_saw_reset``                       core     s_axi_aresetn   1
``u_regs.state``, ``response_error``                control  rst_n           4
``u_regs.table_request``                            control  rst_n           2
``u_regs.s_axi_rdata``                              control  rst_n           32
==================================================  =======  ==============  ====

That is 239 elements in 20 registers, besides five synchronizer stages
(``u_regs.core_reset_seen`` counts as a third stage). Revision 1.3: none,
besides the four stages of the two view chains. The check stops without a
verdict on a missing netlist or library, unmapped cells, a flop that no
clock reaches and a netlist without registers, and passes a small clean
netlist (``tests/reset_crossings_bad.sh``). It was written for this run and
was not reviewed beyond those cases. Glitches of the asynchronous reset
inside one domain are not in its scope.

Layout
======

Both outlines were laid out again from the netlist of revision 1.3 (25,030
cells at synthesis, 5,865 registers) with the flow of commit 5a0509f. Five
faults stopped a stage or sign-off on the way:

=========================================================  ==============================================
Fault seen                                                 Change
=========================================================  ==============================================
Sign-off ``crossings``: a first stage feeding two flops    The core's clocked reset from a synchronizer
(``u_core_reset.stage_first``)                             of its own
Tree stage, base: PI2 read clock 1.091 ns after the mean;  Clock-net buffers legalized and held FIRM
the repair had moved a tree buffer about 500 um            through the stage's repair
Held to the end, the shorter outline's third ECO round     Held through the tree stage's repair alone
left two hold-buffer nets at the west edge unrouted
Finish, shorter outline: the met3 patch lane not found,    Lane box normalized
since cluster p2 now stands west of p1
Sign-off ``electrical``, shorter outline: hold delay       Trim takes drive-2 delay buffers for them
cells of drive 1 at 0.577 and 0.552 ns of slew
=========================================================  ==============================================

The results of ``signoff run --release``:

=====================================  ===================  ===================
Figure                                 Base                 Shorter
=====================================  ===================  ===================
Verdict                                SIGNOFF PASS         SIGNOFF PASS
Power, typical corner (mW)             112.07 (113.37)      114.15 (113.53)
Setup / hold, func ss / ff (ns)        +0.268 / +0.114      +0.273 / +0.116
Cell area (um2)                        378,568              389,540
Coverage, lines / branches             99.2% / 98.4%        same RTL
Mutants caught                         100%                 same RTL
Mean register arrival, aclk less clk   -0.027 ns (ss)       see integration notes
=====================================  ===================  ===================

Figures in parentheses are release 1.2's (run 033). Timing and power
through the SRAMs rest on their typical-only view and are estimates. The
control-port registers now come slightly before the core's at the slow
corner in the base outline, where they came 0.43 ns after them in release
1.2: the motion terms and their gates moved to the core clock.

Open
====

* The shorter outline's workload power is 0.85 mW under the goal of
  115.0 mW. It rose 0.62 mW over release 1.2, part of it from the 32
  motion-term gates that now run on ``clk``; the repair buffers vary by
  about 1 mW between builds.
* Setup slack at ss fell from +0.775 to +0.268 ns in the base outline. The
  worst paths are inside the rotators' CORDIC stages, which revision 1.3
  does not change; the repair gives the slack back for power.
* The delay-cell choice of the trim rests on placement estimates of three
  cells, not on a measurement of each library delay.
