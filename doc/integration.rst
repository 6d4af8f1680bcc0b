=====================================
Samarium-SPC Integration Notes
=====================================

.. sectnum::

Block
=====

Samarium-SPC is delivered as a hard block, ``spc``, in two outlines built
from one frozen netlist. The base outline is the default. The shorter outline
gives up a full-width strip along the north edge for the autofocus block and
is used only if that feature is approved for the tapeout. Both outlines have
the same west, east and south pins at the same positions, and the same north
pins in the same order and x positions, moved down with the edge.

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

Clocks and Resets
=================

``s_axi_aclk`` must be made at half the rate of ``clk`` from the same source,
with its rising edges on alternate rising edges of ``clk``. The block times
every path between the two clocks as a synchronous path, so the chip's clock
trees must keep the two arrivals at the block pins within the skew that the
block's constraints assume (the insertion delays are given with the timing
views). The block has no synchronizer on data between the domains.

``rst_n`` and ``s_axi_aresetn`` are asynchronous and active low. Each may be
asserted alone. The specification, section "Clocks and Resets", gives what a
reset of one domain alone does.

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
up to 0.33 ns in the final layouts of run 019. At the chip level the shared
path ends at the block's clock port, so output paths of the block read up to
that much worse there than in the block's own timing.

``make handoff-check OUTLINE=base`` (or ``short``) times the final layout
with its own parasitics under the block's constraints and under the
hand-off constraints, in separate sessions at the slow and the fast corner.
The worst setup slack, the worst hold slack and the worst slack through
each port must agree to within 1 ps in both modes. The same target checks
that the abstract's pins match the outline's final layout and the other
outline's abstract as described in section 1, and that every view loads
with the kit's cells and SRAM views without an error or an unexplained
warning.

Streams
=======

The input stream comes from the FFT block, which abuts the west edge. Its
outputs must arrive within 5.4 ns of the clock at the block's registers. The
output stream goes to the image writer across a channel, with 6.0 ns left for
the channel and the writer's input, and a load of at most 25 fF per pin. The
image writer counts lines and has no handshake. A broken final-pass line
sends no merged line, and the status counters of the control port show it.

Control Port
============

The control port is AXI4-Lite with 12-bit addresses and no AWPROT or ARPROT.
The register map is in the interface document, section 3.

Power
=====

The supply nets are ``vccd1`` and ``vssd1``. The block's met5 straps are its
supply pins. They are horizontal pairs 3.2 um wide on the chip's 180 um
pitch, so the chip's met5 straps on the same tracks merge with them. The
block keeps the static drop within 3% of the supply on each rail with feed
points only at the west and east ends of every strap. That 3% is the block's
share of the chip's drop budget, since the chip grid's own drop adds to it.
Each SRAM is counted at 6 mW.

Signals use met1 to met4 only. met5 above the block carries nothing but the
supply straps.

Test
====

``scan_mode`` high selects test mode: the control-port domain is clocked from
``clk`` and the reset synchronizers are bypassed. ``scan_en`` high shifts the
eight chains from ``scan_in[i]`` to ``scan_out[i]``. The chains are listed with
their lengths in the run records. Shift runs at 40.0 ns.
