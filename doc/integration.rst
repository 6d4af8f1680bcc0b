=====================================
Samarium-SPC Integration Notes
=====================================

.. sectnum::

Block
=====

Samarium-SPC is delivered as a hard block, ``spc``, in two outlines built
from one netlist. The base outline is the default. The shorter outline
gives up a full-width strip along the north edge for the autofocus block and
is used only if that feature is approved for the tapeout. Both outlines have
the same ports, and all but the north ones stand at the same positions in
both.

The hand-off views of an outline are written by ``make handoff OUTLINE=base``
(or ``short``) into ``build/handoff/OUTLINE/`` and are not kept in the
repository. The files are listed below.

=====================  ==================================================
View                   File
=====================  ==================================================
Layout                 ``spc.gds``
Abstract               ``spc.lef``
Netlist                ``spc.v``
Timing                 ``spc_slow.lib``, ``spc_typical.lib``, ``spc_fast.lib``
Parasitics             ``spc_slow.spef``, ``spc_typical.spef``,
                       ``spc_fast.spef``
Constraints            ``spc_func.sdc``, ``spc_shift.sdc``
Sign-off summary       ``signoff_summary.json``
Checksums              ``MANIFEST.txt``
=====================  ==================================================

The three corners of the timing views and parasitics are given below. Each
corner's view and parasitics are written in a session that loads that
corner's cell library alone, so that no view takes delays of another corner.
The SRAMs have a typical view only, scaled by the derates of the
constraints, so timing through them is an estimate at every corner.

==========  ================  ====================
Corner      Cell library      Extraction rules
==========  ================  ====================
slow        ``ss_100C_1v60``  ``max``
typical     ``tt_025C_1v80``  ``nom``
fast        ``ff_n40C_1v95``  ``min``
==========  ================  ====================

The timing views are written from the functional constraints without their
driving cells, because a driving cell on a clock port would be counted into
every arc of the view. The netlist leaves out fill, decap and tap cells. The
sign-off summary holds the verdict and figures of the outline's sign-off,
with the bench's line and latency cycles, and is refused if the layout,
constraints or sources have changed since that sign-off. The checksums are
SHA-256, with the commit that the views were built from.

The layout figures in these notes are measured on the final layouts by
``make integration-figures OUTLINE=base`` (or ``short``), which writes its
tables to ``build/spc/OUTLINE/reports/``. Each figure names the run whose
layout it was measured on.

Outlines
========

Both outlines are rectangles whose origin is the south-west corner of the
die. The core is inset by 4.60 um on the west and east and by 8.16 um on the
south and north. Their sizes are given below (run 021).

=======================  =======================  =======================
Item                     Base                     Shorter
=======================  =======================  =======================
Die (um)                 2174.42 x 1406.24        2174.42 x 1351.84
Core (um)                2165.22 x 1389.92        2165.22 x 1335.52
Core origin (um)         (4.60, 8.16)             (4.60, 8.16)
Die area (um2)           3,057,756                2,939,468
=======================  =======================  =======================

The shorter outline is the base outline less a north strip of 20 rows
(54.40 um) across the full width. The macros and cells of the north part of
the block move down with the edge, so the shorter outline is a separate
layout and not a cut of the base one.

Signal pins
-----------

The signal pins are listed below by edge. A position is the range of pin
centres along the edge, from the die origin.

=====  =====  =====  ======================  =========================================
Edge   Pins   Layer  Centres (um)            Ports
=====  =====  =====  ======================  =========================================
West   66     met3   y 587.18 to 763.98      ``in_valid``, ``in_header``, ``in_data``
East   66     met3   y 587.18 to 763.98      ``out_valid``, ``out_header``,
                                             ``out_data``
South  22     met2   x 721.97 to 760.61      Clocks, resets, ``scan_*``
North  106    met2   x 661.71 to 758.31      ``s_axi_*`` except the clock and reset
=====  =====  =====  ======================  =========================================

The west, east and south pins have the same layer, shape and position in
both outlines. The north pins keep their layer, shape, order and x position
and stand 54.40 um lower in the shorter outline, at the die edge in each
case. Their shapes reach from y 1405.75 to 1406.24 um in the base outline and
from y 1351.35 to 1351.84 um in the shorter outline. The final layouts of
run 021 were compared pin by pin, and all 260 signal pins follow these rules.
The die and pins of each outline's revision 1.3 layout equal those of its
release 1.1 layout exactly (run 035, ``make compare-pins-release``).
The control port's wiring at chip level must therefore end 54.40 um lower
when the shorter outline is used, and the other signal wiring needs no
change.

Clocks and Resets
=================

Clock relation
--------------

``clk`` runs at 12.0 ns and ``s_axi_aclk`` at 24.0 ns. The chip must make
``s_axi_aclk`` at half the rate of ``clk`` from the same source, with its
rising edges on alternate rising edges of ``clk``. The block times every
path between the two clocks as a synchronous path and has no synchronizer on
data between the domains. The clock uncertainty of 0.36 ns (setup) and
0.05 ns (hold) is the only margin on those paths.

The constraints place the rising edges of both clocks at time zero at the
block's clock pins, so the chip must deliver the two pins with their rising
edges together. The two trees inside the block then reach their registers at
different mean times. That difference is the skew between the clocks that
the block's constraints assume, and it is already part of the block's own
timing. Any skew between the pins adds to it.

Insertion delays
----------------

The insertion delay is measured from the clock pin to the clock input of
each sink on the final layout, one corner at a time, with the parasitics
that sign-off extracted from that layout at the same corner. Each value lies
midway between the early and late arrival, which the 5% derates place on
either side of it. The sinks are the registers, the clock inputs of the
clock gates and the clock pins of the seven SRAMs.

The insertion delays of the base outline's layout of revision 1.3
(``build/spc/base``) are given below, as minimum, mean and maximum in ns
(run 035).

================================  =====  ======================  ======================  ======================
Sinks                             Count  Slow, ss 100C 1.60 V    Typical, tt 25C 1.80 V  Fast, ff -40C 1.95 V
================================  =====  ======================  ======================  ======================
``clk``, registers                5,737  3.426 / 3.507 / 3.667   1.934 / 1.974 / 2.083   1.294 / 1.320 / 1.389
``clk``, clock gates              52     1.679 / 2.620 / 3.183   0.963 / 1.476 / 1.815   0.648 / 0.985 / 1.200
``clk``, SRAM clock pins          14     3.320 / 3.466 / 3.651   1.869 / 1.944 / 2.051   1.238 / 1.289 / 1.344
``s_axi_aclk``, registers         128    3.454 / 3.481 / 3.540   1.895 / 1.913 / 1.955   1.260 / 1.274 / 1.303
Skew, mean register arrival              -0.026                  -0.061                  -0.046
of ``s_axi_aclk`` less ``clk``
================================  =====  ======================  ======================  ======================

The insertion delays of the shorter outline's layout of revision 1.3
(``build/spc/short``) are given below in the same form (run 035).

================================  =====  ======================  ======================  ======================
Sinks                             Count  Slow, ss 100C 1.60 V    Typical, tt 25C 1.80 V  Fast, ff -40C 1.95 V
================================  =====  ======================  ======================  ======================
``clk``, registers                5,737  3.540 / 3.665 / 3.965   1.984 / 2.062 / 2.248   1.324 / 1.373 / 1.477
``clk``, clock gates              52     1.832 / 2.848 / 3.576   1.046 / 1.606 / 2.023   0.697 / 1.062 / 1.323
``clk``, SRAM clock pins          14     3.530 / 3.720 / 3.971   1.957 / 2.071 / 2.221   1.295 / 1.361 / 1.446
``s_axi_aclk``, registers         128    3.733 / 3.758 / 3.803   2.035 / 2.051 / 2.072   1.354 / 1.365 / 1.378
Skew, mean register arrival              +0.093                  -0.011                  -0.008
of ``s_axi_aclk`` less ``clk``
================================  =====  ======================  ======================  ======================

Each SRAM clock pin is driven by the clock gate of its port, so its arrival
follows the gate's place in the tree, which the tree stage sets against the
mean register arrival (the Samarium-SPC Specification, section Clock
Structure). The control-port domain holds 128 registers and no clock gate,
since the motion terms and their gates are clocked by ``clk``. Its mean
register arrival lies within 0.1 ns of that of ``clk`` at every corner in
both outlines, and the block's own timing covers this skew.

The mean register arrivals agree with those of the sign-off timing within
3 ps. The clock gates stand early in each tree, ahead of the registers that
they gate, so their clock inputs are reached first. In functional mode
``s_axi_aclk`` reaches no SRAM.

Balancing the chip's trees
--------------------------

The port budgets of section 4 count from the mean register arrival of each
clock. At chip level each clock pin of the block should therefore be treated
as one sink with an insertion delay equal to the mean register arrival of
its clock at the corner being balanced. Because both pins must switch
together, the chip's tree should balance the two pins on the mean arrival of
``clk``. The registers of the control-port master should then receive their
edge later than those of the stream neighbours by the skew in the tables.

Resets
------

``rst_n`` and ``s_axi_aresetn`` are asynchronous and active low. Each may be
asserted alone. The Samarium-SPC Specification, section 9 (Clocks and
Resets), gives what a reset of one domain alone does. In functional mode each
reset pin reaches only the reset synchronizers, within 6.0 ns of the pin,
and has no hold requirement. The registers that one domain reads from the
other are cleared at the first clock edge after a reset pin falls, which
always comes before the two edges that release the reset, so no further
clock cycles are needed while a reset is held.

Port Budgets
============

Each budget is set at the block's pins and counts from the rising edge of
the port's clock at that clock's mean register arrival. An external maximum
is the time that the chip uses outside the block. The block then has the
rest of the clock period, and within it must also cover the setup
uncertainty of 0.36 ns and a late derate of 5% on its own cells and wires.
The minimum delays are 0.0 ns throughout. A neighbour's output must not
change before the clock edge, and a receiver of the block's outputs must
need no hold time after it.

The budgets in functional mode are listed below.

====================  =====================================  ===========  ========  =======  ================
Interface             Ports                                  Clock        External  Block    Block less
                                                                          (ns)      (ns)     uncertainty (ns)
====================  =====================================  ===========  ========  =======  ================
Input stream, west    ``in_valid``, ``in_header``,           ``clk``      5.4       6.6      6.24
                      ``in_data``
Output stream, east   ``out_valid``, ``out_header``,         ``clk``      6.0       6.0      5.64
                      ``out_data``
Control port inputs   ``s_axi_awvalid``, ``s_axi_awaddr``,   s_axi_aclk   9.6       14.4     14.04
                      ``s_axi_wvalid``, ``s_axi_wdata``,
                      ``s_axi_wstrb``, ``s_axi_bready``,
                      ``s_axi_arvalid``, ``s_axi_araddr``,
                      ``s_axi_rready``
Control port outputs  ``s_axi_awready``, ``s_axi_wready``,   s_axi_aclk   9.6       14.4     14.04
                      ``s_axi_bvalid``, ``s_axi_bresp``,
                      ``s_axi_arready``, ``s_axi_rvalid``,
                      ``s_axi_rdata``, ``s_axi_rresp``
Test                  ``scan_en``, ``scan_mode``,            ``clk``      4.8       7.2      6.84
                      ``scan_in``, ``scan_out``
====================  =====================================  ===========  ========  =======  ================

The input stream comes from the FFT block, which abuts the west edge. Its
outputs must reach the block's west pins within 5.4 ns of the clock edge,
which leaves the block 6.6 ns from its pins to its registers. The output
stream goes to the image writer across a channel. The block's outputs are
valid at its east pins within 6.0 ns of the clock edge, which leaves 6.0 ns
for the channel and the writer's input. The AXI master's outputs must reach
the north pins within 9.6 ns of the ``s_axi_aclk`` edge, and the block's
control port outputs are valid at those pins within 14.4 ns of it, which
leaves the master 9.6 ns.

The electrical conditions of the budgets are listed below.

=================================  ==========================================
Condition                          Value
=================================  ==========================================
Drive of each input                ``sky130_fd_sc_hd__buf_4``
Load of each output stream pin     25 fF at most
Load of every other output         10 fF at most
=================================  ==========================================

The image writer counts lines and has no handshake. A broken final-pass line
sends no merged line, and the status counters of the control port show it.

Constraints
===========

The block's own constraints give each port budget against the clock at the
register whose clock arrival is nearest the mean, through a helper that
integration does not have. The hand-off constraints are one file for each
mode that sources nothing. Each port delay in them is a number against the
clock edge at the block's clock port: the budget plus the reference
register's clock arrival for an input, and the budget less it for an
output. The arrival is the one that the timer takes for the check, late for
input ``-max`` and output ``-min`` and early for the other two. The numbers
hold only with propagated clocks, which the files set.

Each file holds the port delays and the SRAM derates of every corner. The
variable ``SIGNOFF_ROLE`` (slow, typical or fast, as a Tcl or environment
variable) selects one corner, as in the block's own constraints. Without it,
every ``-max`` delay takes the slow corner's arrival, every ``-min`` delay
the fast corner's, and the SRAM derates take the extremes of both. The
header of each file lists the reference registers and their arrivals.

An output delay also takes the clock reconvergence credit that the block's
timing gives the worst path to that output, since the launching register
shares part of its clock path with the reference register. The credit is
up to 0.33 ns in the final layouts of run 019 and was not measured again;
the hand-off check of run 022 compares the slack through every port. At the
chip level the shared path ends at the block's clock port, so output paths
of the block read up to that much worse there than in the block's own
timing.

``make handoff-check OUTLINE=base`` (or ``short``) times the final layout
with its own parasitics under the block's constraints and under the
hand-off constraints, in separate sessions at the slow and the fast corner.
The worst setup slack, the worst hold slack and the worst slack through
each port must agree to within 1 ps in both modes. The same target checks
that the abstract's pins match the outline's final layout and the other
outline's abstract as described in section 2, and that every view loads
with the kit's cells and SRAM views without an error or an unexplained
warning.

Control Port
============

The control port is AXI4-Lite with 12-bit addresses and no AWPROT or ARPROT.
The register map is in the Samarium-SPC Interface, section 3 (Registers).

From revision 1.1 the port answers SLVERR, with read data zero and no
effect, to an access of an unmapped address (0x020 to 0x0FC and 0x180 to
0x7FC) and to a write of a read-only register, and ID reads 0x53504302.
Software that probes the map by reading unmapped words must expect SLVERR.
Revision 1.2 keeps this behaviour cycle for cycle at lower power.
Revision 1.3 changes only what a reset of one domain does to the other
(the Samarium-SPC Specification, section Revisions) and keeps the die,
pins, port budgets and register map. Its layouts are ``build/spc/base``
and ``build/spc/short`` (run 035), and ``make handoff OUTLINE=base`` (or
``short``) writes their views.

Spare cells
-----------

Both outlines hold 23 clusters of spare cells for later metal-only changes
(the Samarium-SPC Specification, section 11, Spare Cells): 18 in the
corridor on a grid of tiles, and five beside the control port's registers,
placed after global placement: three at the groups of its transfer
registers, one at the read-data registers and one at the response register.
A corridor cluster has two ``inv_2``, two ``nand2_2``, two ``nor2_2``, one
each of ``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``buf_4``, ``buf_8`` and
``dfrtp_1``, a ``diode_2`` on each of those outputs and one tie cell; the
first four control-port clusters hold two of each kind, the response
cluster one. A script finds them by name: cluster ``spare_xCyR`` (tile column
and row) or ``spare_p0`` to ``spare_p4``, cells ``CLUSTER_KIND_N``, tie net
``CLUSTER_low``. In revision 1.3 all 324 spares of each outline are free
(run 035). The shorter outline also leaves two patch lanes empty for a later
change in metal: a met4 lane at x 759.54 to 762.54 um from y 867.68 to
1346.68 um, and a met3 lane at y 1344.68 to 1346.68 um from x 759.54 to
1009.24 um.

The spare flops are not on the scan chains and their clocks are tied low. A
change that uses one must give it a clock from a leaf of its domain's tree.

Power
=====

The supply nets are ``vccd1`` and ``vssd1``. The block's met5 straps are its
supply pins. They run in pairs across the full width of the die, 3.2 um wide
with 3.6 um between the straps of a pair, on the chip's 180 um strap pitch.
The chip must place the block so that its strap tracks fall at the y
positions below from the block's origin, and the chip's met5 straps on those
tracks then merge with the block's.

The strap centres of both outlines are listed below (run 021).

======  ===============  ===============  ====================  ====================
Pair    ``vccd1`` (um)   ``vssd1`` (um)   Base                  Shorter
======  ===============  ===============  ====================  ====================
1       86.70            93.50            present               present
2       266.70           273.50           present               present
3       446.70           453.50           present               present
4       626.70           633.50           present               present
5       806.70           813.50           present               present
6       986.70           993.50           present               present
7       1166.70          1173.50          present               present
8       1346.70          1353.50          present               none
======  ===============  ===============  ====================  ====================

Every strap spans the die from x 0.00 to 2174.42 um. In the shorter outline
the chip's eighth pair has no block strap. Its ``vccd1`` strap (y 1345.10 to
1348.30 um) lies inside the block's outline, so the chip must end that strap
at the block's west and east edges.

The block keeps the static drop within 3% of the 1.80 V supply (54 mV) on
each rail, with feed points only at the west and east ends of every strap
and each SRAM counted at 6 mW. That 3% is the block's share of the chip's
drop budget, since the chip grid's own drop adds to it. The drops reached are
given below for the revision 1.3 layouts (run 035).

=========================  ==============  ==============
Rail                       Base            Shorter
=========================  ==============  ==============
``vccd1``                  1.00%           1.26%
``vssd1``                  1.13%           1.27%
=========================  ==============  ==============

The workload power of the revision 1.3 layouts at the typical corner, which
the drop analysis takes, is given below by class (run 035). All of it is
drawn from ``vccd1`` and returned on ``vssd1``. Revision 1.1 took 129.49 mW
(base) and 130.50 mW (shorter); the chip's power budget for the block can
be lowered by as much.

====================================  ==========  ==========
Class (mW)                            Base        Shorter
====================================  ==========  ==========
SRAM, 6 mW each                       42.00       42.00
SRAM clock pins                       17.31       17.31
SRAM, other                           0.18        0.18
Flip-flop clock pins                  14.59       14.59
Flip-flops, other                     7.59        7.57
Clock tree                            9.02        9.26
Data path                             9.10        9.45
Repair buffers and inverters          12.16       13.66
Port buffers                          0.13        0.14
Total                                 112.07      114.15
====================================  ==========  ==========

Signals use met1 to met4 only. met5 above the block carries nothing but the
supply straps.

Test
====

``scan_mode`` high selects test mode, in which the control-port domain is
clocked from ``clk`` and the reset synchronizers are bypassed. ``scan_en``
high shifts the eight chains from ``scan_in[i]`` to ``scan_out[i]``. Shift
runs at 40.0 ns, and in shift mode all inputs and outputs have an external
budget of 16.0 ns from the ``clk`` edge. No chain inverts its data.

The chains are listed below (run 035). Each stays within one clock domain.
The chains are stitched by location in each outline, so the flops of a chain
differ between the outlines, but the lengths and ports are the same in both.
All scan ports are on the south edge.

=====  ==============  ======  ===============  ================
Chain  Domain          Flops   ``scan_in`` at   ``scan_out`` at
                                x (um)           x (um)
=====  ==============  ======  ===============  ================
0      Core            819     721.97           747.73
1      Core            820     723.81           749.57
2      Core            819     725.65           751.41
3      Core            820     727.49           753.25
4      Core            819     729.33           755.09
5      Core            820     731.17           756.93
6      Core            820     733.01           758.77
7      Control port    128     734.85           760.61
=====  ==============  ======  ===============  ================

The chains hold all 5,865 flip-flops. A shift of the longest chain takes 820
cycles.

Estimates
=========

The SRAM macros have a typical view only. The constraints scale its delays to
the slow and fast corners by the standard cells' ratios, so a figure that
depends on the SRAM's timing at those corners is an estimate. In these notes
that covers the following:

* the SRAM clock pin rows of section 3 at the slow and fast corners, which
  take the typical view's pin load at all corners,
* the setup and hold slack at the slow and fast corners of paths that start
  or end at an SRAM, which lie inside the block.

The die and core sizes, pin and strap positions, chain lengths and the
register insertion delays do not depend on the SRAM view. The drop figures of
section 7 count each SRAM at a fixed 6 mW, which is an allowance and not a
figure of the view.
