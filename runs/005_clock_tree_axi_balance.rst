=============================================
Run 005: Separate AXI Tree and Tree Balance
=============================================

.. sectnum::

Runs
====

Three runs of the clock tree stage on the same placement as run 004, each
with the SRAM clock pins left on the clock net and a skew limit of 0.15 ns on
the tree builder:

- A: the AXI clock mux left as it is.
- B: the mux's clk input (A1) taken off while the trees are built and joined
  again afterwards.
- C: as B, with a root buffer at each clock pin and clock buffers added below
  the mux until the two clocks' mean register arrivals met.

Result
======

In run A the AXI registers were still a branch of the clk tree, reached
through A1, while in the functional mode they are clocked from s_axi_aclk
through A0, which skips the whole upper tree. In run B the AXI registers got a
tree of their own (1,152 sinks), but it ended 1.4 ns before the core tree,
and every path between the domains is timed as synchronous. Hold repair then
paid for the gap. The figures below are at the slow corner unless marked.

==========================  ==========  ==========  ==========
Figure                      A           B           C
==========================  ==========  ==========  ==========
Core tree latency (ns)      4.40-4.52   3.97-4.13   3.76-3.83
AXI mean arrival (ns)       2.60        2.62        3.86
Core mean arrival (ns)      4.29        4.13        3.81
Hold before repair (ns)     -1.49       -1.64       -0.26
Hold buffers                535         572         93
WNS func ss after (ns)      +0.00       +0.00       +0.53
Cell area (um2)             398,839     398,988     377,516
==========================  ==========  ==========  ==========

In run A the SRAM clock pins landed 0.43 to 0.59 ns after a mean that still
counted the early AXI registers, and within 0.15 ns of the core registers.

Decision
========

The stage keeps the mux's clk input off while the trees are built, puts a
root buffer (clkbuf_16) in the first row above each clock pin, and adds
clkbuf_4 cells between the mux and the AXI tree for as long as each one brings
the mean arrivals at the slow corner closer. Six were needed here.
