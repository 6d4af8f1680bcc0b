==================================================================
Run 034: Release 1.2 from a Fresh Clone
==================================================================

.. sectnum::

Run
===

A fresh clone of commit f811e16 was made with an empty build folder, and
``make -j2 signoff`` was run once in it. It synthesized the RTL of revision
1.2, laid out both outlines, ran the sign-off command on both layouts and
then the project's checks of them. The make ended with exit 0 after 27
minutes, with two runs side by side on 15 cores and the layouts at 8
threads a stage.

Results
=======

Both final DEFs came out byte for byte as in run 033, whose stages ran at 6
and 8 threads:

=======  ================================================================
Outline  Final DEF (sha256, first 16 digits)
=======  ================================================================
Base     8bc50957114d1072
Shorter  84f8462bdcca6556
=======  ================================================================

The sign-off command and the project's checks gave:

=========================================  ==================  ==================
Check                                      Base                Shorter
=========================================  ==================  ==================
``signoff run`` (record compared)          SIGNOFF PASS, 29    SIGNOFF PASS, 30
Power (mW)                                 113.37              113.53
Floorplan check, utilization               42.84%              48.28%
Spares free                                324 of 324          324 of 324
Scan shift, eight chains                   0 errors            0 errors
SRAM hold slack, ss / ff (ns)              0.528 / 0.202       0.512 / 0.198
Pins against the base outline              passed              passed
Die and pins against release 1.1           passed              passed
Power analysis, gate-activity check        passed              passed
=========================================  ==================  ==================

The four-state reset check, the worst-path summary and the bad-input runs
of the integration figures, the power analysis and the SRAM hold check
passed as well. The ``lock`` check was not applicable where the clone
stood; it passes in the working copy (run 033). The hand-off check is not
part of this make; it passes at commit 5a5ecdd, which changes only its
netlist comparison (run 033). Release 1.2 is commit 5a5ecdd.
