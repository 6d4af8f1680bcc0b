==============================
Run 022: Release 1.0
==============================

.. sectnum::

Run
===

A fresh clone of commit bce15b4 was made with an empty build folder, and
``make -j2 signoff`` was run once in it. It synthesized the netlist from the
frozen RTL, built both outlines to GDS side by side, ran the whole sign-off
command on each, and then the project's checks of the final layouts. The
make call ended with exit 0 after 3,041 s (51 minutes) on 15 cores.

``signoff run --release`` was run on both configurations side by side, on
the layouts of run 021 in the project's own build at commit 470412e, whose
changes from bce15b4 are to documents only. Those layouts have the same
netlist and final DEFs as this run's.

Result
======

The verdicts are listed below.

=====================================  ==============  ==============
Run                                    Base            Shorter
=====================================  ==============  ==============
``make signoff``, sign-off command     SIGNOFF PASS    SIGNOFF PASS
                                       (30 checks)     (31 checks)
``signoff run --release``              SIGNOFF PASS    SIGNOFF PASS
                                       (30 checks)     (31 checks)
Project checks of the final layouts    pass            pass
=====================================  ==============  ==============

The record check compared each run with ``runs/signoff.csv`` of run 021 and
passed. The netlist and both final DEFs are byte for byte those of run 021;
the GDS files have the same sizes and differ in 2,984 bytes from the
library header's date field on, which was not examined further. The sign-off
figures are those of run 021: setup slack
at ss in ``func`` +0.267 and +1.028 ns, hold slack at ff +0.125 and +0.123 ns,
die area 3,057,756 and 2,939,468 um2, static drop 2.87% and 2.00% on the
worse rail, utilization 41.56% and 48.11%. The bench gives one line every
257 cycles and a latency of 267 cycles in both.

Hand-off Views
==============

``make handoff`` and ``make handoff-check`` were run for both outlines in the
same clone, so the views and their manifests name commit bce15b4 and the
layouts of this run. The checks passed: the stand-alone constraints give the
project's worst setup and hold slack to 1 ps at the slow and fast corners in
both modes, each abstract's pins equal its final DEF and the shorter
abstract's north pins stand 54.40 um lower, and every view loads in the
timer and the router. The manifests begin as below, base first::

  commit bce15b4
  da63f699177f8544348d70c291eb44d5fcf106b04de389ec66664d3a173fb594  spc.gds
  7535995d03cf373bc1fcb222e087045b356c93ff73535b04f31726a7a817326d  spc.lef
  6386b4f1ce7010d136cb4f9a3c6568aa7d6fbd9d24b2887a87091defabfcb0e2  spc.v

  commit bce15b4
  499a37e8cb3980ccfe9b8dc175b954547d709f671e4c8fbeceabf56342bad11e  spc.gds
  ad65dc58486762acb1051de8d8c95c16c2d24318160770968deaa9ad011924d0  spc.lef
  d49cf9cecb99f1af60b2c9056950d807511a244d4fa484cd2c0f949c32ee17e4  spc.v

The lines of each sign-off run's result, from the ``--release`` runs, are
kept in ``signoff/reports/spc.txt`` and ``spc_short.txt``.

Not Checked
===========

The views were loaded only in this machine's timer and router. The typical
corner of the stand-alone constraints was written but not compared.
