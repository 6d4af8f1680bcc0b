==================================================================
Run 036: Release 1.3 from a Fresh Clone
==================================================================

.. sectnum::

Run
===

A fresh clone of commit 6f77423 was made with an empty build folder, and
``make -j2 signoff`` was run once in it. It synthesized the RTL of revision
1.3, laid out both outlines, ran the sign-off command on both layouts and
then the project's checks of them. The make ended with exit 0 after 20
minutes, with two runs side by side on 15 cores and the layouts at 8
threads a stage.

Results
=======

Both final DEFs came out byte for byte as in run 035:

=======  ================================================================
Outline  Final DEF (sha256, first 16 digits)
=======  ================================================================
Base     352e1283d019942b
Shorter  b5d18ad7ea17d113
=======  ================================================================

The sign-off command gave SIGNOFF PASS on both, with the record compared
(29 and 30 checks; ``lock`` was not applicable where the clone stood and
passes in the working copy), and the project's layout checks, the power
analysis, the worst-path summary and their bad-input runs passed. The
hand-off checks are not part of this make; they pass in run 035.
Continuous integration (``HOME= bash .ci/run``) passed on another fresh
clone of the same commit. Release 1.3 is commit 6f77423.
