==============================================
Run 012: Tree and Global Route Without Extras
==============================================

.. sectnum::

Runs
====

The layout scripts keep to OpenROAD's commands and options. Two settings of
the earlier runs were options of the router in use alone, a skew limit on the
tree builder and the option that keeps global routes on the tracks, and were
tried without. Both runs start from the base placement of run 011.

Result
======

The tree builder balanced the trees as well without the skew limit, and with
a shorter latency (2.81 to 2.97 ns by the builder's own count). Run 004 had
blamed the builder for the late registers behind the clock gates, but the
slow leaf of the SRAM hook-up had caused them. All register arrivals of clk
lay between 2.96 and 3.14 ns at the slow corner.

==========================  =============  =============
Figure after the tree       With limit     Without
==========================  =============  =============
Core mean arrival, ss (ns)  3.351          2.943
Balance buffers below mux   4              3
SRAM pins from mean (ns)    0.00 to +0.10  0.00 to +0.07
WNS func ss (ns)            +0.500         +0.513
Hold func ff (ns)           +0.101         +0.104
==========================  =============  =============

Without routes held to the tracks the global router routed the upper layers
off them where it found the die crowded. The detailed route then closed with
no violation, but with long detours:

==========================  =============  =============
Figure after routing        On tracks      Off tracks
==========================  =============  =============
WNS func ss (ns)            +0.324         -1.913
Hold func ff (ns)           +0.102         +0.127
Slew and load violations    0              87
==========================  =============  =============

Decision
========

The skew limit is dropped. The global route takes its router-only options
from the tool settings (``PNR_GLOBAL_ROUTE_ARGS``), which for the present
router must hold the option that keeps routes on the tracks.
