=====================================
Samarium-SPC Design Review
=====================================

.. sectnum::

Result
======

The plan was reviewed before design work began, against the requirements
and the plan alone. Each finding below was shown with a failing case. The plan was then corrected, and the
specification holds the corrected rules. A second reading of the plan found
cases S1 to S6, which are entered the same way. Case S7 came from the first
trial route, and cases F1 to F7 from a review of the implementation after
both outlines had been signed off once.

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
      (pixel 31) are written and read              after its last write. Latency 267 at  every run; ``ramp``
      in one bank at one address in the            N = 20                                (pixels carry their index,
      same cycle when read at 233 + m                                                    back-to-back lines)
R2    A pixel of magnitude above 32767   serious   The gain correction halves the        ``fullscale``,
      clips in the rotator (30000,                 result, a fixed factor of the output  ``workload``
      30000 at 1/8 turn)                           scale
R3    A dim first pass and a bright      serious   The stored line is always shifted at  ``fullscale``,
      second pass saturate, and H was              the second line; later shifts follow  ``workload``
      never cleared                                H, cleared for every line of its bin
R4    The first group after a core       serious   The first header after a core reset   ``core_reset``
      reset was discarded                          starts a group at pass 0
R5    An early header makes two read     serious   A broken line stops its schedule and  ``errors``; ``requests``
      schedules share the read ports               writes nothing, the next line keeps   (table reads timed after
      and rotators                                 its own schedule, the bin is flagged  final passes broken after
                                                   incomplete                            232 to 234 pixel beats)
R6    A control-port reset zeroes the    serious   Line record takes the registers as    ``axi_reset``, ``enable``;
      motion terms of a line in flight             they stand at the edge that samples   ``table_reset`` (a control-
                                                   the header; the registers that the    port reset in each cycle
                                                   core reads change only at clk edges,  from three before to three
                                                   also at a reset; enable sampled at    after a header);
                                                   the group's first header, lines of    ``make reset-crossings``
                                                   such a group flagged
R7    A reset of one domain makes the    serious   Request and acknowledge codes with 0  ``table_reset``,
      other see a phantom table request            as idle, cleared by either reset;     ``core_reset``
      or count                                     reset states cross through two-flop
                                                   synchronizers
R8    SRAM read pins cannot drive the    serious   West column gaps shared by what       Global route of the
      channels (27.6 fF limit)                     faces them; 2 um halos and a row of   shorter outline (overflow,
                                                   read buffers on every read face (see  dout capacitance);
                                                   S7)                                   sign-off ``electrical``
R9    The datapath packs the corridor's  serious   Corridor folded at the centre-east    Floorplan check, density
      west half to 87%                             channel                               per region at most 65%
R10   The register file does not fit     serious   Register file in the corridor, only   Floorplan check and global
      its slot in the west-centre                  the port registers under the pins     route overflow map
      channel
R11   Drop from end-fed met5 straps      minor     Chip straps taken as pairs 3.2 um at  Sign-off ``ir`` with feed
      could not be computed                        180 um pitch                          points at both ends
====  =================================  ========  ====================================  ==========================

Second Reading
==============

The cases below held for the plan as written.

====  =================================  ========  ====================================  ==========================
Case  Failing case                       Severity  Fix                                   Covered by
====  =================================  ========  ====================================  ==========================
S1    A short line lets the next line    serious   The header after a broken line        ``errors`` (complete line
      take the buffer half and record              reuses its half and record entry;     A, broken line B, line C
      entry of a complete line that is             both advance only after a complete    at 267)
      still being read                             line
S2    A broken pass 0 leaves the         serious   Store and forced-shift rules count    ``errors`` (broken pass 0)
      previous group's image to be                 the complete lines of the bin, not
      added                                        its passes
S3    A broken line raises E without     serious   E and H change only when a complete   ``errors`` (broken pass 3
      shifting the stored pixels                   line begins to merge                  after H set)
S4    A core reset during a table        serious   Pending access kept in the control-   ``table_reset`` (a core
      access gives a false OKAY or no              port domain, completed with SLVERR    reset at each half cycle
      response                                     on a core reset; the acknowledge is   of a pending access);
                                                   cleared at a clk edge, so OKAY means  ``make reset-crossings``
                                                   the access took effect
S5    A 10% derate on the typical-only   serious   SRAM delays and checks derated by     Sign-off ``slack`` with
      SRAM view does not cover the slow            the standard cells' slow-to-typical   the derates of the
      corner                                       and fast-to-typical ratios            constraints
S6    Scan capture between the two       serious   ``scan_en`` left free in the          Sign-off ``slack`` in mode
      domains is never checked for hold            ``shift`` constraints                 ``shift``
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
      1,371 um high, so the west column            rows in the gaps cut but one read-    outlines (0 overflow),
      leaves 67 um for four gaps in the            buffer row per read face, RB1         floorplan check (dout
      shorter outline: 903 overflows,              mirrored so its read data use the     load, buffer distance,
      RT read pins loaded to 60.75 fF              upper channel, north pins kept over   density); runs 002 and 003
                                                   the west channel
====  =================================  ========  ====================================  ==========================

Review of the Implementation
============================

The cases below were found in the landed project after run 019 (F1 to F7)
and in the builds of the base layers of revision 1.1 (F8 to F12). Each is
shown by the run or test in the last column.

====  =================================  ========  ====================================  ==========================
Case  Failing case                       Severity  Fix                                   Covered by
====  =================================  ========  ====================================  ==========================
F1    SRAM hold checks derated by 1.10   serious   Hold checks keep the typical value    Sign-off ``slack`` and
      at every corner, which makes its             (-0.056 ns) at every corner; the      ``sdc`` at ss and ff, ff
      negative hold values easier                  fast cells' ratio, which the          run 021
                                                   sign-off command refuses as a
                                                   relief, is covered by the slack at
                                                   ff
F2    Run records give figures but no    minor     Worst setup path at ss and worst      ``make paths``; runs 020
      paths                                        hold path at ff in each deciding      and 021
                                                   run, with the stage that dominates
F3    Stages rebuilt by file dates, so   serious   Each stage depends on content stamps  ``make rebuild-check`` and
      a new checkout redoes them all               of its inputs                         ``rebuild-check-bad``
      and an edit with an old date is
      missed
F4    Tree, route and ECO stages repeat  minor     One sourced file of modes, corners    ``duplicates`` on flow/
      their corner and mode set-up                 and cell rules
F5    Hand-off constraints source the    serious   One stand-alone file per mode, port   ``make handoff-check``
      sign-off helper by its install               delays resolved to numbers            (equal worst slack to 1 ps
      path and a file that is not                                                        at ss and ff)
      handed off
F6    Integration notes put the input    minor     Budgets stated at the pins;           Integration Notes,
      budget at the registers and give             insertion delays per corner given in  sections 3 and 4; ``make
      no insertion delays                          the notes                             integration-figures``
F7    The outline missed 42% by 1.8      serious   Outline sized from run 019's final    Floorplan check of the
      points and lacks a die-area goal             cell area: 85.90 um of west column    final layouts, sign-off
                                                   gaps in the shorter outline, base     ``goals``; runs 020, 021
                                                   511 rows high, core 19.32 um
                                                   narrower, soft blockages over the
                                                   east column's strips
F8    The global router leads nets of    serious   Nets over 300 um and over twice       Open for the shorter
      the shorter outline round RT:                their pins' half perimeter plus       outline. Run 027: 24 + 3
      two-pin nets 90 to 750 um apart              200 um are routed again by the        nets mended in the route
      came out 1.7 to 2.5 mm long, and             detailed router alone within their    and repair rounds; the
      four broke the slew limit (1.56              pins' box in every route and repair   mend stage took eight
      ns against 0.5)                              round; a mend stage after the last    more from 1.6 to 1.7 mm
                                                   round does the same for nets of two   down, but their new
                                                   or three pins over 1.3 times their    wires left the RT read
                                                   half perimeter plus 100 um            path 25 ps short and six
                                                                                         pins over the slew limit.
                                                                                         The base outline has none
F9    A stage fails on one route         serious   Closing rounds: antenna repair, then  Route logs of run 027:
      violation or antenna that the                from the second round the violating   the shorter outline's
      router's passes do not clear                 nets routed again from the global     route and first repair
                                                   route, up to six rounds; the ECO      round closed in two and
                                                   route likewise, up to four            three rounds
F10   Repair after the mend pushes its   serious   A trim stage after the mend adds no   Run 028: trim log and
      buffers up to 250 um along the               repair buffers: drivers of pins over  sign-off of the shorter
      full rows beside the macros, and             0.44 ns are resized where the placer  outline's base layers
      the flow's extraction reads the              keeps every cell within 20 um, a      (``slack`` and
      RT read path 70 ps and the slews             long net of two or three pins whose   ``electrical`` pass)
      up to 12% better than sign-off               driver cannot grow gets one buffer
                                                   on its route, and timing is repaired
                                                   by sizing alone to 0.08 ns
F11   The shorter outline's base layers  serious   In the shorter outline a setup        Runs 029 (49.71%) and 030
      stand at 49.71% of the free area             repair of buffer moves alone comes    (47.86%): final-layout
      with spares and ties, over the               first at the tree stage, which plans  check (``make check_final
      49% ceiling: its slew repair left            the slew buffers anew (153 against    OUTLINE=short``)
      987 buffers (312 in the base) and            761); the sign-off command sets no
      its cells are sized 6,969 um2                limit on this figure
      larger
F12   The revision 1.1 ECO does not      serious   Two patch lanes in the shorter        Run 029 (route and eleven
      route in the shorter outline: its            outline's base layers, held free      trials); run 030 (route
      wires between register groups                from the route stage to the finish    closed with no closing
      find too few free tracks at the              (met4 east of ``spare_p1``, met3      round, ``spc_short_eco``
      west channel's south mouth and               above the core)                       signed off)
      the corner above it, and routed
      alone still short each other
====  =================================  ========  ====================================  ==========================

Review of Revision 1.1
======================

Revision 1.1 adds spare cells to the base layers and makes the control
port's change in metal. The plan of that revision was read against the
requirements before the base layers were built (cases E1 to E4), and the
revised specification was then given to a reviewer who had not seen the
project, with only the requirements beside it (cases V1 to V10).

====  =================================  ========  ====================================  ==========================
Case  Failing case                       Severity  Fix                                   Covered by
====  =================================  ========  ====================================  ==========================
E1    RTL changed before the base        serious   Base layers built from the RTL of     Runs 025 (base layers
      layers are built, so they hold               release 1.0 taken from the            signed off from the 1.0
      1.1 already and the patch is                 repository's history, signed off      RTL) and 026 (45 spares
      empty                                        before the RTL changes                used, 71 nets rerouted)
E2    The base-layer comparison sees     serious   Held wiring layers listed in          Sign-off ``frozen`` and
      cells, places and fill, not the              ``[frozen]``: li1, via4 and met5; a   ``make eco-mask-check`` in
      wiring below met1                            diode on every spare output, so       run 026 (13 nets' contacts
                                                   every spare pin has its contact; the  excepted, li1 mask equal)
                                                   ECO route keeps each pin on its
                                                   base-layer contact
E3    The tie stage removes buffers      serious   Spare gates, tie cells and tie nets   Floorplan check of the
      with tied inputs and gives each              kept from repair and the tie stage;   final layouts (spare
      tied input its own tie cell                  one tie cell per cluster; spare       contents and ties),
                                                   flops without scan                    ``check_floorplan_spares``
E4    Hand-off and final-layout checks   serious   ECO layouts in folders and sign-off   Final-layout checks, hand-
      read the base layers and ship                names of their own, which those       off views and netlist
      1.0's function                               targets read                          check of base_eco, run 024
V1    The spare cells change the flow    minor     Release 1.0 stays buildable from its  Runs 022 and 023
      of the frozen netlist, so 1.1 is             commit; the base layers of 1.1 are a
      not metal-only against 1.0's                 new set of masks, signed off before
      masks                                        the change, and the ECO is
                                                   metal-only against them
V2    The ECO is compared with base      serious   The final DEF checksums of the        ``make base-layers-check``
      layers rebuilt in the same run,              signed-off base layers are committed  and
      so a drifting rebuild passes                 and checked before the ECO starts     ``base-layers-check-bad``
V3    The tie stage strips the spare     serious   Tie nets kept from repair, so the     Floorplan check of the
      flops' inputs from their                     stage leaves whole clusters on their  final base layers, run 023
      cluster's tie net                            tie cells
V4    A spare flop used by an ECO is on  minor     Open: a state change must clock the   Patch report of run 024
      no scan chain and needs a branch             spare flop from a leaf of its         (no flop used)
      of the clock tree                            domain's tree and leaves it off the
                                                   chains; revision 1.1 uses none
V5    A patch from the resynthesized     serious   The patch is a module of its own,     ``make patch``; the ECO
      netlist uses kinds the clusters              synthesized onto the spare kinds      stage stops on a kind with
      do not hold                                  alone                                 no free spare
V6    Few spares lie near the control    minor     Five clusters placed after global     Run 026: the base
      port, so patch wires are long                placement at the control port's       outline's ECO passes
                                                   register groups, off the pin rows;    ``electrical`` and
                                                   the patch in five parts, repeaters    ``slack`` (run 024 had 77
                                                   and copies of weak drivers            pins over slew)
V7    One patch applied by net names to  serious   Patch ports bind to register pins by  Sign-off ``equiv`` and
      two layouts whose nets differ                RTL register names, which both        ``lvs`` of each ECO
                                                   outlines keep; the old D nets are     layout, run 024
                                                   found from the pins
V8    Equivalence and bench pass on      serious   New bench checks seen to fail on the  Run 024 (10 of 12 runs
      nothing if the RTL or the ECO                1.0 RTL; the ECO's changes counted    fail on the 1.0 RTL; 51
      does not change                              by the held-layer comparison          nets rerouted)
V9    Antenna repair of rerouted nets    serious   The ECO route mends antennas by       Sign-off ``antenna`` and
      adds diode cells                             bridges to upper layers only, and     ``frozen``, run 024 (the
                                                   each spare output has its diode       shorter outline's route
                                                                                         keeps one violation)
V10   CI checks the spares before they   minor     Clusters are placed in the placement  ``make check_floorplan``
      exist                                        stage before global placement, so     and
                                                   the placed DEF that CI checks holds   ``check_floorplan_spares``
                                                   them                                  in CI
====  =================================  ========  ====================================  ==========================

Review of the Patch Lanes
=========================

The patch lanes of the shorter outline and the buffering pass of its
clock-tree stage (the Samarium-SPC Specification, section 11, Spare Cells,
and section 13, Clock Structure) were given to a reviewer with only the
requirements and the revised specification beside them.

====  =================================  ========  ====================================  ==========================
Case  Failing case                       Severity  Fix                                   Covered by
====  =================================  ========  ====================================  ==========================
P1    Lane places not defined well       serious   The table gives each lane's edges     Run 030: lane boxes in the
      enough to build or check: which              from the clusters' cells and its      route log, tracks counted
      cluster, which edge, how many                tracks; clusters named by their       on the final DEF
      tracks                                       register groups
P2    Lane 1 could lie on a met4 stripe  serious   The lanes of run 030 lie clear of     Run 030 (stripe and lane
      and hold no track                            the stripes; a script check is not    places in the
                                                   made, so a moved cluster needs the    specification); not
                                                   places read again                     checked by a script
P3    Metal written into the lanes       serious   The flow has no metal fill; fill      Run 030: the ECO route
      after the finish removes them                cells carry li1 and rails only, and   closes with no closing
                                                   only the ECO routes after the finish  round
P4    No run shows that the lanes serve  serious   The shorter outline is built again    Run 030: ``spc_short``
                                                   with them and its ECO signed off      and ``spc_short_eco``
                                                                                         signed off
P5    A long lane wire from a base       serious   The ECO route mends antennas by       Sign-off ``antenna`` of
      register breaks the antenna rule             bridges; sign-off judges them         ``spc_short_eco``, run 030
P6    The buffering pass of the tree     minor     The specification names the moves     Run 030: cell area at the
      stage is not defined well enough             (removal and insertion of buffers)    tree stage in the run
      to check                                     and the corners and modes             record
P7    The extra pass could take spares   minor     Spares and ties cannot be touched by  Floorplan check of run
      off their tie nets                           repair                                030: 324 of 324 spares
                                                                                         free in the base layers
P8    Later revisions find the lanes in  question  The specification says the lanes      Specification, section
      use, and the base outline's                  serve revisions on these base         11; the base outline's
      no-lanes case rests on an older              layers; the base outline's ECO is     ECO built again in run 030
      run                                          built again with the present flow
====  =================================  ========  ====================================  ==========================

Review of Revision 1.2
======================

The power plan of revision 1.2, with its clock gates and the revised clock
structure (the Samarium-SPC Specification, sections Power, Clock Structure
and Revision 1.2), was given to a reviewer with only the requirements, the
revised specification and the interface specification. Cases G1 to G5 were
found in the plan before the review, cases R1 to R6 by the review. Runs 033
and 034 are the revision's layouts and its release run.

====  =================================  ========  ====================================  ==========================
Case  Failing case                       Severity  Fix                                   Covered by
====  =================================  ========  ====================================  ==========================
G1    Port 0 gated by its select alone   serious   Each port-0 gate opens for one more   Bench runs on RTL and
      keeps the last write registered,             edge after every write; the flop is   netlist (sign-off
      and the macro then flags any                 set by the core reset                 ``bench``, ``gatesim``);
      later read of that word as a                                                       ``make sram-gate-case``,
      collision (TABLE word 63, RB                                                       seen to fail with the
      pairs 127 and 255)                                                                 select alone
G2    The bench checks the control port  minor     Every port of every bench run is      ``make port-traces``,
      by handshake only, so a response             compared cycle by cycle with the      seen to fail on a write
      one cycle late passes                        RTL of release 1.1                    response one cycle late
G3    Gating the motion terms per byte   minor     One gate per 32-bit term, byte merge  Run 033: utilization
      lane removes their byte merge and            kept; area estimated per saving       of both outlines
      takes both outlines below their
      utilization bands
G4    A gate-enable mutant that no port  minor     A survivor is listed only when the    Sign-off ``mutants``: no
      can see would be listed while the            mutant bars fail; an open enable is   survivor
      release allows nothing open                  found by the gate-activity check
G5    Class figures overlap, and the     minor     Estimates per instance from the       ``scripts/power_analysis.py``,
      large repair inverters take only             power check's instance table          run 032
      1.57 mW
R1    Within 0.6 ns of skew, a port-1    rejected  None: the macro model judges a        Sign-off ``gatesim`` on
      read edge could come before the              collision at port 1's falling edge,   the final netlists
      port-0 edge that clears a held               half a period after both rising
      write                                        edges, and release 1.1 had the same
                                                   window
R2    6 mW per SRAM counted beside the   rejected  None: sign-off adds the 6 mW of the   Sign-off ``power`` and
      view's clock-pin power, and the              limits to each macro's Liberty        ``ir``, runs 032 and 033
      drop might take one and not the              power and takes that total for the
      other                                        drop analysis alike
R3    The gate-activity allowance of     serious   The allowance is the core reset's     ``tests/power_analysis_bad.sh``,
      four reset edges fails a correct             cycles on the workload with three     seen to fail on a port
      layout, and a missing edge after             more, and a port-0 clock with fewer   clock on every cycle and
      a write passes                               edges than its selects and bursts     on one without its edge
                                                   fails                                 after each write
R4    The line-record gate's enable      minor     Sign-off times every gate's enable    Sign-off ``slack`` of
      has no stated timing budget                  (gating setup and hold) at both       run 033 
                                                   corners
R5    The RB1 port-0 gate has no row     minor     A gate over a macro goes out through  Tree-stage report of run
      beside its pin                               the nearest face that has rows, and   033: every SRAM clock pin
                                                   the tree stage fails any SRAM clock   within 0.3 ns;
                                                   pin more than 0.3 ns from the mean    sign-off ``electrical``
R6    The shorter outline's area         rejected  None: the headroom counts from the    Floorplan check of runs
      headroom is 5,800 um2, not 7,100             floorplan check's 47.86% of release   030 and 033
                                                   1.1 (run 030); 47.7% is the cell
                                                   area of an older table
====  =================================  ========  ====================================  ==========================

