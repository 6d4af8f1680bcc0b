=====================================
Samarium-SPC Design Review
=====================================

.. sectnum::

Result
======

The plan was reviewed before design work began, against the requirements
and the plan alone. Each finding below was shown with a failing case. The plan was then corrected, and the
specification holds the corrected rules. A second reading of the plan found
cases S1 to S6, which are entered the same way.

Severity is serious where the block would give a wrong image, hang or fail
sign-off, and minor where a figure could not be judged. The last column names
the testbench run (``+test=NAME``), assertion or sign-off check that covers the
finding.

Findings
========

The findings of the first review are listed below.

====  =================================  ========  ====================================  ==========================
Case  Failing case                       Severity  Fix                                   Covered by
====  =================================  ========  ====================================  ==========================
R1    Pair 7 (pixel 15) and pair 15      serious   Pair m is read at 234 + m, one cycle  SRAM wrapper assertion in
      (pixel 31) are written and read               after its last write. Latency 267 at  every run; ``ramp``
      in one bank at one address in the             N = 20                                (pixels carry their index,
      same cycle when read at 233 + m                                                     back-to-back lines)
R2    A pixel of magnitude above 32767   serious   The gain correction halves the        ``fullscale``,
      clips in the rotator (30000,                  result, a fixed factor of the output  ``workload``
      30000 at 1/8 turn)                            scale
R3    A dim first pass and a bright      serious   The stored line is always shifted at  ``fullscale``,
      second pass saturate, and H was               the second line; later shifts follow  ``workload``
      never cleared                                 H, cleared for every line of its bin
R4    The first group after a core       serious   The first header after a core reset   ``core_reset``
      reset was discarded                           starts a group at pass 0
R5    An early header makes two read     serious   A broken line stops its schedule and  ``errors``
      schedules share the read ports                writes nothing, the next line keeps
      and rotators                                  its own schedule, the bin is flagged
                                                    incomplete
R6    A control-port reset zeroes the    serious   Line record captured at the header,   ``axi_reset``,
      motion terms of a line in flight              enable sampled at the group's first   ``enable``
                                                    header, lines of such a group flagged
R7    A reset of one domain makes the    serious   Request and acknowledge codes with 0  ``table_reset``,
      other see a phantom table request             as idle, cleared by either reset;     ``core_reset``
      or count                                      reset states cross through two-flop
                                                    synchronizers
R8    SRAM read pins cannot drive the    serious   West column gaps shared by what       Global route of the
      channels (27.6 fF limit)                      faces them; 2 um halos and a row of   shorter outline (overflow,
                                                    read buffers on every read face       dout capacitance); sign-off
                                                    (see S7)                              ``electrical``
R9    The datapath packs the corridor's  serious   Corridor folded at the centre-east    Floorplan check, density
      west half to 87%                              channel                               per region at most 65%
R10   The register file does not fit     serious   Register file in the corridor, only   Floorplan check and global
      its slot in the west-centre                   the port registers under the pins     route overflow map
      channel
R11   Drop from end-fed met5 straps      minor     Chip straps taken as pairs 3.2 um at  Sign-off ``ir`` with feed
      could not be computed                         180 um pitch                          points at both ends
====  =================================  ========  ====================================  ==========================

Second Reading
==============

The cases below held for the plan as written.

====  =================================  ========  ====================================  ==========================
Case  Failing case                       Severity  Fix                                   Covered by
====  =================================  ========  ====================================  ==========================
S1    A short line lets the next line    serious   The header after a broken line        ``errors`` (complete line
      take the buffer half and record               reuses its half and record entry;     A, broken line B, line C
      entry of a complete line that is              both advance only after a complete    at 267)
      still being read                              line
S2    A broken pass 0 leaves the         serious   Store and forced-shift rules count    ``errors`` (broken pass 0)
      previous group's image to be                  the complete lines of the bin, not
      added                                         its passes
S3    A broken line raises E without     serious   E and H change only when a complete   ``errors`` (broken pass 3
      shifting the stored pixels                    line begins to merge                  after H set)
S4    A core reset during a table        serious   Pending access kept in the control-   ``table_reset``
      access gives a false OKAY or no               port domain, completed with SLVERR
      response                                      on a core reset
S5    A 10% derate on the typical-only   serious   SRAM delays and checks derated by     Sign-off ``slack`` with the
      SRAM view does not cover the                  the standard cells' slow-to-typical   derates of the constraints
      slow corner                                   and fast-to-typical ratios
S6    Scan capture between the two       serious   ``scan_en`` left free in the          Sign-off ``slack`` in mode
      domains is never checked for hold             ``shift`` constraints                 ``shift``
====  =================================  ========  ====================================  ==========================

Later Change
============

The case below was found by the trial global route of the shorter outline,
after the first synthesis had corrected the planned size. The changed
floorplan was checked the same way.

====  =================================  ========  ====================================  ==========================
Case  Failing case                       Severity  Fix                                   Covered by
====  =================================  ========  ====================================  ==========================
S7    At about 25,300 cells the core is  serious   Gaps re-split by what faces them,     Global route of both
      1,371 um high, so the west column             rows in the gaps cut but one read-    outlines (0 overflow),
      leaves 67 um for four gaps in the             buffer row per read face, RB1         floorplan check (dout load,
      shorter outline: 903 overflows,               mirrored so its read data use the     buffer distance, density);
      RT read pins loaded to 60.75 fF               upper channel, north pins kept over   runs 002 and 003
                                                    the west channel
====  =================================  ========  ====================================  ==========================
