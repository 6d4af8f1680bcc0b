=======================================
Run 006: Hold Repair in Both Modes
=======================================

.. sectnum::

Run
===

The placement of run 004, with the tree of run 005 C, timed afterwards in a
session that held both modes (func and shift) at both corners.

Result
======

Repair in the functional mode alone had left the scan shift mode short of
hold. The worst paths were the removal checks of the AXI reset synchronizers,
where scan_mode bypasses the synchronizers and s_axi_aresetn reaches RESET_B
with no cell between:

==============  ==========  ==========
Scene           Setup (ns)  Hold (ns)
==============  ==========  ==========
func, ss        +0.53       +0.35
func, ff        +3.69       +0.05
shift, ss       +15.10      -1.06
shift, ff       +17.69      -0.34
==============  ==========  ==========

Fix
===

Every stage from the clock tree on now reads both constraint files, each as a
mode, and times four scenes (each mode at ss_100C_1v60 and ff_n40C_1v95), so
that one repair sees the hold checks of both modes. Repair aims at 0.1 ns of
setup and hold margin at this stage. After it, with 101 hold buffers:

==============  ==========  ==========
Scene           Setup (ns)  Hold (ns)
==============  ==========  ==========
func, ss        +0.559      +0.443
func, ff        +3.689      +0.101
shift, ss       +13.500     +0.393
shift, ff       +17.689     +0.107
==============  ==========  ==========

The SRAM clock pins arrived between 0.03 ns before and 0.14 ns after the mean
register arrival of clk at the slow corner, and within 0.05 ns of it at the
fast corner. The architecture allows 0.3 ns.
