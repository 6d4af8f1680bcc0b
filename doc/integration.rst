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

The hand-off views of each outline are listed below. They are rebuilt by
``make handoff`` and are not kept in the repository.

=====================  ==============================================
View                   File
=====================  ==============================================
Layout                 ``build/handoff/OUTLINE/spc.gds``
Abstract               ``build/handoff/OUTLINE/spc.lef``
Timing                 ``build/handoff/OUTLINE/spc_CORNER.lib``
Netlist                ``build/handoff/OUTLINE/spc.v``
Parasitics             ``build/handoff/OUTLINE/spc_CORNER.spef``
Constraints            ``constraints/spc_func.sdc``, ``spc_shift.sdc``
=====================  ==============================================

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
