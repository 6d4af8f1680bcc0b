==================================================================
Run 031: Release 1.1 from a Fresh Clone
==================================================================

.. sectnum::

Run
===

A fresh clone of commit a76fae5 was made with an empty build folder, and
``make -j2 signoff`` was run once in it. It took the RTL and bench of
release 1.0 from the repository's history, synthesized both netlists,
built both outlines' base layers, checked their DEF checksums against
``eco/base_layers.sha256``, made the revision 1.1 ECO on each, ran the
sign-off command on both ECO layouts and then the project's checks of
them. The make ended with exit 0 after 42 minutes, with two runs side by
side on 15 cores.

Layouts
=======

Every final DEF came out byte for byte as in runs 029 and 030:

=====================  ================================================================
Layout                 Final DEF (sha256)
=====================  ================================================================
Base, base layers      d8118e7abbd37319d9ecf41b518f03759d0a3ad0ce55c92b66f0064d3718d4c8
Shorter, base layers   0744d0a3e558d2d893e602554690e2ca257fe19f52a5949feebd88c9bd478e03
Base, ECO              356c7b1221395fad9a99da6b881c2c4b38dcd64ae52e8ca8b2bd04c2364e0f56
Shorter, ECO           da51c8116bea3fe12e98a4f8badfc0491d06082cfb50e9cdc02de380b6c892c8
=====================  ================================================================

The sign-off command and the project's checks gave, on the two ECO layouts:

=========================================  ==================  ==================
Check                                      Base, ECO           Shorter, ECO
=========================================  ==================  ==================
``signoff run`` (record compared)          SIGNOFF PASS, 30    SIGNOFF PASS, 30
Setup / hold slack, worst (ns)             +0.222 / +0.115     +0.347 / +0.053
Wire length (um)                           1,677,200           1,658,700
Power (mW)                                 129.49              130.50
Base-layer checksum                        equal               equal
Floorplan check, utilization               41.78%              47.86%
Spares free                                279 of 324          280 of 324
Scan shift, eight chains                   0 errors            0 errors
SRAM hold slack, ss / ff (ns)              0.499 / 0.168       0.714 / 0.237
Pin comparison                             passed              passed
=========================================  ==================  ==================

The four-state reset check, the worst-path summary and the bad-input runs
of the base-layer, integration-figure and SRAM hold checks passed as well.
The ``lock`` check was not applicable where the clone stood; it passes in
the working copy (runs 029 and 030).
Release 1.1 is commit a76fae5.

Fault Found on the Way
======================

The first attempt, from commit fcba41d, stopped after synthesis: from an
empty build folder make took the plain flow's rules for the shorter
outline's ECO folder and ran its floorplan, which refuses that outline
name. The chain from an ECO layout down to its base layers' floorplan uses
the final DEF's rule and its content stamp twice, and make's rule search
refuses a chain that uses a pattern rule twice, so it fell back to the
flow's rules. Until then the ECO layouts had only been built over existing
base layers. Commit a76fae5 builds both outlines' base layers in a make of
their own first (``make signoff`` and ``make eco-layouts``), and this run
is of that commit.
