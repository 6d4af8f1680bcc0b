=============================================
Run 004: First Clock Tree on the Base Outline
=============================================

.. sectnum::

Run
===

The clock tree stage on the base placement of commit aab6928 (18 rotator
iterations), with the tree builder's own settings and clkbuf_4, 8 and 16. The
fourteen SRAM clock pins were taken off the clock net before the tree and each
was joined afterwards to the leaf net of the core tree whose buffer stood
nearest. Setup and hold were then repaired at ss_100C_1v60 and ff_n40C_1v95 in
the functional mode.

Result
======

Timing was met after repair, but the tree itself was not usable. The
register arrivals of clk at the slow corner fell into two groups, about 1.1 ns
apart:

============================  ==========  =========
Group                         Registers   Arrival
============================  ==========  =========
Ungated and AXI               4,226       2.6 to 3.7 ns
Behind the clock gates        1,395       4.7 to 4.8 ns
============================  ==========  =========

The SRAM hook-up caused most of it. Only 59 leaf nets drove register clock
pins alone, so the nearest one was up to 1,049 um from its SRAM pin, and one
leaf took three SRAM pins and several clock gates. That buffer (clkbuf_4) then
drove 0.27 pF at a slew of 1.24 ns, which delayed every gate behind it. The
AXI registers came off the clk tree through the test input of the AXI clock
mux, and s_axi_aclk itself drove only the mux.

The figures below are those of the stage's last report.

==================  ==========
Figure              Value
==================  ==========
WNS, func, ss       +0.37 ns
Hold, worst corner  +0.05 ns
Hold buffers        263
Cell area           376,817 um2
==================  ==========

Decision
========

The SRAM clock pins stay on the clock net, so that the tree builder places
them as sinks like the registers (run 005 checks their arrival). The AXI
domain needs a tree of its own below the mux.
