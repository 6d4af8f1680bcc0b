==============================================
Run 017: Sign-off of Both Outlines
==============================================

.. sectnum::

Run
===

Both outlines were rebuilt from the frozen netlist of commit f8a1f8d (25,270
cells at 20 rotator iterations) with the flow of commit 827d7ed, which keeps
the test clock mux one cell through the tree stage, and each was judged by a
whole ``signoff run`` with ``--record``. The two runs went side by side at
seven cores each and took about 28 minutes.

Before this run the scan shift simulation of the shorter outline's final
layout had failed on chains 6 and 7 (1,008 errors each, every bit). The tree
builder had copied the control-port clock mux three times while its ``clk``
input was taken off, and the copies never got that input, so their registers
had no clock in scan shift. The base had no copies. With the mux held as it
is, both final layouts shift all eight chains.

Result
======

The base outline gave SIGNOFF PASS (29 checks passed, frozen, rebuilt,
levels, faults and record not applicable in a recording run). The shorter
outline passed the same 29 checks and failed ``frozen``::

  FAIL  frozen  1 of 2 items passed
    fail logic: 5841 changes: scan_out[0] (its cell or an input differs) ...

The logic comparison against the synthesized netlist counted every flip-flop
that the scan swap turns into its scan twin and every scan connection, which
is stitched by location in each outline. The configuration now holds only the
ports to the frozen netlist, and leaves the logic to the equivalence check,
which proved the shorter outline's final netlist equal to the same
synthesized netlist (``equiv`` passed in this run). Run 018 repeats the
shorter outline's sign-off with that configuration.

The main figures of the two runs are listed below.

==============================  ===============  ===============
Figure                          Base             Shorter
==============================  ===============  ===============
Setup slack, func ss (ns)       +0.615           +0.505
Setup slack, shift ss (ns)      +12.344          +12.656
Hold slack, func ff (ns)        +0.115           +0.104
Hold slack, shift ff (ns)       +0.115           +0.104
Clock slew at tt (ps)           105              122
Port skew, worst (ns)           0.439            0.532
Static drop, worst rail (%)     2.04             1.95
Power (mW)                      129.7            129.6
Cell area (um2)                 378,465          377,249
Placed cells                    35,239           34,884
Wire length (um)                1,611,918        1,636,231
Router violations               0                0
DRC markers                     0                0
LVS faults                      0                0
Antenna violations              0                0
Die (um)                        2204.78 x        2204.78 x
                                1406.24          1349.12
==============================  ===============  ===============

TNS is zero in every mode and corner of both outlines. Paths that touch the
SRAMs rest on their typical-only views, derated as the constraints say, and
are estimates. The figures were written to ``runs/signoff.csv``.

The project's own checks of the final layouts gave the results below.

================================  ===============  ===============
Check                             Base             Shorter
================================  ===============  ===============
Utilization of the free area      40.30%           45.91%
Scan shift, eight chains          pass             pass
Pin comparison with the base                       pass
Read pins with a load past 50 um  2 (53 um)        2 (55 um)
================================  ===============  ===============

Utilization falls short of 42% and 48% because the shorter outline's west
column needs 83.18 um of gaps, which sets its height and, through the
one-eighth strip, the base height, and the growth allowed for after
placement came out smaller than the 5% assumed. Both stay listed in
``signoff/pending``, as do the four read pins.
