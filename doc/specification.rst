=====================================
Samarium-SPC Specification
=====================================

.. sectnum::

Design
======

Samarium-SPC is the subaperture phase corrector and coherent merge of a
spotlight SAR processor. It receives coarse subimages from the FFT block on
its west edge, rotates every pixel by its curvature, motion and residual
phase, and adds the sixteen subimages of each group of four range bins into
four partial images held in block floating point. When the final subaperture
of a range bin arrives, the merged range line leaves on the east edge with
its line exponent. A control port (AXI4-Lite) holds the motion terms, the
residual table, control and status.

The block is one flat level, ``spc``, in sky130hd. It runs on a core clock
of 12.0 ns and an AXI4-Lite clock of 24.0 ns made from the same source. It
contains seven ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.

The units are listed below in data-flow order.

==================  ====================  ===============================================  ============
Unit                Module                Function                                         Macros
==================  ====================  ===============================================  ============
Reorder buffer      ``spc_reorder``       Input register, line sequence, bit-reversed to   RB0, RB1
                                          natural order, read schedule
Phase generator     ``spc_phase``         Line record, quadratic recursion per lane,       RT
                                          motion terms, residual table
Rotator lanes       ``spc_rotator``       CORDIC rotation and gain correction, two         none
                                          instances
Merge unit          ``spc_merge``         Block-floating-point accumulate, output          PI0 to PI3
Register file       ``spc_regs``          AXI4-Lite slave, registers, table access         none
Wrappers            ``spc_sram``,         Macros, clock gates, test clock mux, reset       all seven
                    ``spc_clock_gate``,   synchronizers
                    ``spc_clock_mux``,
                    ``spc_reset_sync``
==================  ====================  ===============================================  ============

Stream Formats
==============

Both streams carry a beat of 64 bits per cycle with a valid and a header
flag. There is no back-pressure. A line is one header beat followed by 256
pixel beats, each holding two pixels (lanes). A pixel is 16-bit I in bits
15:0 and 16-bit Q in bits 31:16, two's complement. Lane 0 is bits 31:0 of
the beat and lane 1 bits 63:32.

The input header carries the fields below. Other bits are ignored.

============  ========  ==================================================
Field         Bits      Meaning
============  ========  ==================================================
range_bin     11:0      Range bin of the line
curvature     47:16     Curvature coefficient c, signed 32 bits
============  ========  ==================================================

The output header carries the fields below. Other bits are zero.

============  ========  ==================================================
Field         Bits      Meaning
============  ========  ==================================================
range_bin     11:0      Range bin of the merged line
exponent      15:12     Line exponent E
incomplete    16        The line lacks part of a pass, or its group saw a
                        control-port reset
============  ========  ==================================================

Input order
-----------

The FFT block delivers each line in bit-reversed order. Pixel beat j (0 to
255) carries pixel bitrev9(2j) on lane 0 and pixel bitrev9(2j) + 256 on lane
1, where bitrev9 reverses the nine bits of its argument. Pixels are numbered
k = 0 to 511 in natural azimuth order.

Output order
------------

The output line is one header beat followed by 256 pixel beats without gaps.
Beat m (0 to 255) carries pixel 2m on lane 0 and pixel 2m + 1 on lane 1, in
natural order.

Line Sequence
=============

Groups and passes
-----------------

The FFT block sends, for each group of four range bins, the sixteen
subapertures in turn, normally as subaperture 0 of bins 0 to 3, then
subaperture 1 of bins 0 to 3, and so on. The block does not rely on that
order.

* The merge group of a line is ``range_bin[11:2]`` and its bin is
  ``range_bin[1:0]``.
* A header whose merge group differs from the current one starts a new
  group, and so does the first header after a core reset. A new group clears
  every pass count and incomplete flag at once. The exponents, headroom flags
  and complete-line counts of all four bins are cleared when the group's first
  written line begins to merge, so EXPONENTS shows the previous group's values
  until then.
* The pass of a line is the number of earlier headers of its bin in the
  current group. Every header counts, including that of a broken, dropped or
  ignored line. The pass selects the subaperture's motion terms, a[pass] and
  b[pass].
* The processing enable (CONTROL.ENABLE) is sampled at the first header of a
  group. A group that starts while enabled is processed to its end, whatever
  the enable does later. A group that starts while disabled is ignored to its
  end: it writes nothing and sends nothing. Its lines still count in
  LINES_IN and set BROKEN, OVERPASS and STRAY.
* A line of pass 16 or more is dropped and sets STATUS.OVERPASS.
* The line of pass 15 is the final pass of its bin. When it is complete and
  its group is processed, the merged line of its bin is sent east.

Complete and broken lines
-------------------------

A line is complete when its header is followed by exactly 256 pixel beats in
consecutive cycles. It is broken when ``in_valid`` is low in a cycle before
its 256th pixel beat (a gap), or when a header arrives before its 256th pixel
beat (an early header, which also starts the next line).

* A broken line changes nothing in the partial images, the exponents or the
  headroom flags, because the fault is always seen before the line's first
  merge cycle. Its read schedule stops when the fault is seen.
* A broken line sets STATUS.BROKEN and marks its bin incomplete for the rest
  of the group.
* A broken line of pass 15 sends no merged line. The image writer then sees
  one line fewer, and LINES_OUT shows it.
* The next line runs on its own schedule. The reorder buffer half and line
  record entry of a broken line are reused by the next header, so a broken
  line never overwrites a complete line that is still being read. Halves and
  entries advance only after a complete line.
* A pixel beat outside a line (after the 256th pixel beat or before any
  header) is ignored and sets STATUS.STRAY.
* Idle cycles between lines are allowed and have no effect.

Order of complete lines within a bin
------------------------------------

The block-floating-point rules below count the complete lines of a bin in
the current group, not the passes, so that a broken line neither adds an
image from an earlier group nor changes the weight of earlier passes. Let n
be the number of earlier complete, processed lines of the bin in the group.
The line with n = 0 is the bin's first line, and n = 1 its second.

Reorder Buffer
==============

RB0 and RB1 are two banks. Pixel k is stored in bank ``k[0] ^ k[8]`` at
address ``{half, k[8:1]}``, where half is the buffer half of the line. The
two pixels of one beat always fall in different banks, and so do pixels 2m
and 2m + 1, which share the address ``{half, m}``. Each bank therefore takes
one write (port 0) and one read (port 1) per cycle.

Natural pair m is read 234 + m cycles after the line's first pixel beat
entered the input register. The latest arrival of either pixel of pair m is
at beat 233 + m (reached at pairs 7 and 15), so a pair is read at least one
cycle after its last write and never in the cycle of a write to the same
word. The read schedule is set by the header's arrival, not by the data, so a
short line never stalls the pipeline. The SRAM wrapper asserts that no cycle
writes port 0 and reads port 1 at one address.

Phase
=====

The phase is a 32-bit unsigned fraction of a turn (2^32 is one turn), and all
phase arithmetic is modulo 2^32. For pixel k, u = k - 256 (from -256 to
255), pass s and range bin r the phase is::

  phase(k) = c*u*u + a[s] + b[s]*u + R[r[11:8]][k[8:4]]   (mod 2^32)

c is the header's curvature coefficient (signed), a[s] and b[s] are the
motion offset and rate registers of subaperture s (a[s] unsigned, b[s]
signed), and R is the residual table. Products are taken as signed integers
and reduced modulo 2^32. The pixel is multiplied by exp(-j*2*pi*phase/2^32).

c, r, s, a[s] and b[s] are captured into a line record at the header, with
the registers as they stand at the ``clk`` edge that samples the header at
the west pins. The record is two entries deep, so a register write or a
control-port reset after that edge never changes a line already in the
block. The record is written from the input register one edge later. The
control registers therefore change one ``clk`` edge after the
``s_axi_aclk`` edge at which a write takes effect, and a control-port reset
clears them at the first ``clk`` edge after it asserts.

Lane 0 handles pixels k = 2m (u from -256 in steps of 2) and lane 1 pixels
k = 2m + 1 (u from -255 in steps of 2). The recursion uses only adders and
exactly reproduces the formula above, because all terms are reduced modulo
2^32.

The residual table RT holds 512 words at address ``{r[11:8], k[8:4]}``: 16
range-bin groups of 256 bins by 32 azimuth blocks of 16 pixels. Both pixels
of a pair lie in one block, so RT is read once every eight pairs.

Rotator
=======

Each lane rotates its pixel (I, Q) by the angle t = (-phase) mod 2^32, a
fraction of a turn. The rotation is bit exact as follows, with N =
``CORDIC_ITERATIONS`` (20; legal from 14 to 20), F = 4 guard bits and all
right shifts arithmetic (rounding toward minus infinity).

Quadrant stage.
  q = ((t + 2^29) mod 2^32) >> 30, a value from 0 to 3.
  z0 = t - q*2^30, taken as a signed 32-bit value (from -2^29 to 2^29 - 1).
  (x, y) = (I, Q) for q = 0, (-Q, I) for q = 1, (-I, -Q) for q = 2 and
  (Q, -I) for q = 3, as 17-bit signed values.
  X0 = x * 2^F and Y0 = y * 2^F, in a 22-bit signed datapath.

Iteration i, from 0 to N - 1.
  A[i] = round(atan(2^-i) / (2*pi) * 2^32), the table ``ATAN_TABLE`` in
  ``spc_pkg``.
  If z_i >= 0: X' = X - (Y >> i), Y' = Y + (X >> i), z' = z - A[i].
  Otherwise: X' = X + (Y >> i), Y' = Y - (X >> i), z' = z + A[i].

Gain correction.
  G = 19898, which is round(2^16 / (2 * K)) with K the CORDIC gain
  (1.6467602). G is the same for every legal N.
  I_out = (X_N * G + 2^19) >> 20 and Q_out = (Y_N * G + 2^19) >> 20.

The gain correction halves the result. A fixed factor of one half is part
of the output scale, so a full-scale pixel at any angle (magnitude up to
46,341) leaves the rotator below 2^14.5 and never clips. No saturation is
applied. The datapath never overflows its 22 bits, since the magnitudes of
X and Y stay below K * 46,341 * 2^4.

Merge and Block Floating Point
==============================

Partial images
--------------

PI0 and PI1 hold the even and odd pixels of bins 0 and 1, PI2 and PI3 those
of bins 2 and 3, each at address ``{bin[0], m}``. A word holds I in bits 15:0
and Q in bits 31:16. Every cycle of a line reads (port 1) and writes (port 0)
the two macros of its bin, one per lane. The write-back of pair m comes two
cycles after its read, at the same address. The same address is read next
by the next line of the same bin, at least 255 cycles after the write-back,
so there is no read-after-write hazard.

Exponent and headroom
---------------------

Each bin has an exponent E (4 bits) and a headroom flag H. Both are updated
once for each complete, processed line of the bin, when that line begins to
merge, so a broken line leaves them unchanged. For the bin's line with n
complete predecessors in the group:

=======  =========================  ======================  ==================
n        Stored line is shifted     New exponent            Written value
=======  =========================  ======================  ==================
0        not read                   E = 0                   incoming pixel
1        always, by one             E = E + 1               sum
2 to 15  only if H is set           E = E + H               sum
=======  =========================  ======================  ==================

H is cleared when the line begins to merge and set if any value written by
that line has a magnitude of I or Q of 2^14 or more. E never exceeds 15.

The merge of one pixel (each of I and Q alike) is:

1. The incoming rotator output v is shifted right by the new E with
   rounding: v' = (v + 2^(E-1)) >> E for E > 0, and v' = v for E = 0. This
   happens before the merge operand register.
2. The stored value p is shifted right by one (p >> 1) if the line shifts,
   else taken as it is.
3. The sum is (p or p >> 1) + v' in 17 bits, saturated to the range -32768 to
   32767. Each pair in which any of the four sums saturates adds one to
   SATURATIONS and sets STATUS.SATURATED.
4. The written value is v' for n = 0, else the saturated sum.

From the second line on both operands are below 2^14 in magnitude, so the
sum fits in 16 bits and saturation cannot occur. The saturation logic is
kept as a guard.

A merged value times 2^(E+1) is the coherent sum of the rotated input
pixels of the bin, where the factor 2 is the rotator's fixed half. Sixteen
full-scale passes in phase end at E = 4 or 5 (E = 4 when no rotated
component reaches about 17,480).

Output
------

The final-pass line of a bin sends the values it writes east, as one header
beat followed by 256 pixel beats in consecutive cycles. The header carries
the range bin of that line, the new E and the incomplete flag. The incomplete
flag is set if any line of the bin in the group was broken, or the group saw
a control-port reset at or before the final line's header. Each merged line
adds one to LINES_OUT.

Latency and Throughput
======================

Latency is counted from the cycle in which the first pixel beat of the
final-pass line is at the west pins to the cycle in which the first merged
pixel beat is at the east pins. The output header leaves one cycle earlier.
The budget below has one rotator iteration per pipeline stage.

=========================================================  =================
Step                                                       Cycles
=========================================================  =================
Input register                                             1
Reorder, first pixel beat to first natural pair readable   234
Reorder read (address register, SRAM, output register)     2
Phase generator                                            3
Rotator: quadrant, N iterations, gain correction (2)       N + 3
Merge input register (partial-image read issued)           1
Exponent shift and merge operand register                  1
Merge cycle                                                1
Output register at the east edge                           1
Total                                                      247 + N
Bound                                                      274
=========================================================  =================

At N = 20 the latency is 267 cycles. It is the same for every line. The
block accepts a line every 257 cycles (one header and 256 pixel beats), and
merged lines of one group leave as often as their final passes arrive, so at
most every 257 cycles.

Clocks and Resets
=================

The clocks and resets are listed below.

=================  ===========================  ==============================
Signal             Period or kind               Domain
=================  ===========================  ==============================
``clk``            12.0 ns; 40.0 ns in shift    Stream path, macros, status
``s_axi_aclk``     24.0 ns                      Control port and registers
``rst_n``          Asynchronous, active low     Core domain
``s_axi_aresetn``  Asynchronous, active low     Control-port domain
=================  ===========================  ==============================

The chip makes ``s_axi_aclk`` at half rate from the source of ``clk``, with
its rising edges on alternate rising edges of ``clk``. Every path between the
domains is therefore timed as a synchronous path and no data synchronizer is
used. Signals passed between the domains are levels held for at least one
``s_axi_aclk`` period, or request and acknowledge codes, never one-cycle
pulses of ``clk``.

Each reset is asserted asynchronously and released through a two-flop
``spc_reset_sync`` in its own domain. Each domain also has a reset
synchronizer of the other domain's reset, which gives it the other domain's
reset state. That state asserts at the first of its own clock edges after
the reset pin falls and is released two of its own clock edges after the pin
rises.

No flop of one domain samples a flop that the other domain's reset clears
asynchronously. The registers that the core reads (CONTROL, the motion
terms, their write flags, the STATUS clear mask, the table request and the
direction of the transfer) are cleared by the core's view of the control-port reset. The
core registers that the control port reads (STATUS, LINES_IN, LINES_OUT,
SATURATIONS, EXPONENTS, the group state and the table access with its
acknowledge) are cleared by a clocked copy of the core reset from a
synchronizer of its own, which asserts at the first ``clk`` edge after
``rst_n`` falls and is released two ``clk`` edges after it rises, as the rest
of the core is. Both change only just after a ``clk`` edge, so every path
between the domains stays a timed synchronous path at a reset too.

Core reset alone
  Clears the stream pipeline, the line sequence (so the next header starts a
  group at pass 0), every pass count, exponent and headroom flag, the core
  status bits and the core counters (LINES_IN, LINES_OUT, SATURATIONS), and
  holds ``out_valid`` low. The registers, the residual table and the partial
  images keep their contents. Input beats are ignored while the core is in
  reset. A merged group in progress is lost. CORE_RESETS in the control-port
  domain counts the core resets asserted while the control port is out of
  reset, and keeps its value across them. A core reset that asserts within
  three ``s_axi_aclk`` cycles after either reset is released may not be
  counted.

Control-port reset alone
  Returns the registers to their reset values (processing disabled, motion
  terms zero) and holds every AXI ready low. A group in progress runs to its
  end, and its merged lines whose final-pass header arrives at or after the
  reset carry the incomplete flag. The residual table keeps its contents.

No port accepts a transfer while the logic behind it is in reset.

Residual table access
---------------------

A control-port access to RT is passed to the core domain by a request code
and returned by an acknowledge code (2 bits each). The request code steps
1, 2, 3, 1 and so on, and 0 means idle, so a code cleared by a reset never
matches a pending request. The core serves a request when the request code
is not 0 and differs from its acknowledge code, and then copies it. Both
codes are cleared by either reset. An access that is pending when the core
enters reset, or that arrives while the core is in reset, completes with
SLVERR. A write interrupted by a core reset may or may not have been applied.
The control port sees a core reset at its first edge after ``rst_n`` falls.
An access that the core finished before the reset, whose response is raised
at that edge, therefore ends with OKAY and has taken effect. The acknowledge
and the table access steps are cleared by the clocked copy of the core
reset, so the acknowledge is given exactly when the write reached RT or the
read data is held.

The core applies a table write on port 0 in a cycle in which port 1 does not
read, and a table read on port 1 in a cycle in which the prefetch does not
read. A line therefore sees either the old or the new word, never a mixture.

Test
====

The scan modes are ``func`` and ``shift``. In ``shift`` mode ``scan_mode``
is high and ``clk`` runs at 40.0 ns. ``spc_clock_mux`` feeds the control-port
domain from ``clk`` when ``scan_mode`` is high, and ``scan_mode`` bypasses
each reset synchronizer. The flip-flops are replaced by sky130 scan
flip-flops after the floorplan and stitched into eight chains by location
after global placement, each chain within one functional clock domain.
Clock gates are ``sky130_fd_sc_hd__sdlclkp`` with SCE on ``scan_en``, so
every gate passes the clock in shift. The rotators, phase generator and merge
unit each have an idle gate that stops them while no line is in flight. Each
SRAM port, each motion term and each line-record entry has a gate of its own
in the RTL (section Power). Synthesis infers gates for the remaining register
enables of eight bits or more where its estimate of the enable's timing
allows, which in revision 1.2 gives two gates for 23 bits.

Floorplan
=========

Outline
-------

The outline is a rectangle about 1.6:1, long west to east, sized so that
standard cells fill 42% of the area that the macros and their halos leave
free. Utilization on that definition is reported by the floorplan check,
which accepts 41% to 43% for the base outline and 47% to 49% for the shorter
one on the final layout. Fill and decap cells are not counted, taps are.

The cell area that sizes the core is that of the final base layout of run
019, which includes the growth after placement that run measured (386,870
um2 placed, 1.4% more at the end). Each macro keeps 703.10 x 420.54 um with
its halos, and the east column's outer halos lie outside the core.

===============================================  ==============
Item                                             Value
===============================================  ==============
Standard cells and taps, run 019 final layout    392,212 um2
Free area for 42.0%                              933,838 um2
Macros with halos, inside the core               2,061,366 um2
Core area for 42.0%                              2,995,204 um2
===============================================  ==============

The height is set by the shorter outline. Its west column stacks three
macros (1249.62 um) and needs at least 83.18 um of gaps (see Macros below).
The north gap above RB1 carried 35 wires on 37 tracks at its fullest cut in
the shorter outline of run 020 (95%), so the shorter core takes one row more:
491 rows (1335.52 um), with 85.90 um of gaps. The north strip is the whole
number of rows nearest one eighth of the base outline's free area: 948,118 /
8 = 118,515 um2 is 20.1 rows of the core's width, so the strip is 20 rows
(54.40 um). The base core is therefore 511 rows (1389.92 um) high.

The width then follows from the area, 2,995,204 / 1389.92 = 2154.9 um,
against 2184.54 um for three macro columns with the strip and channels of
run 019. The routed layouts of runs 019 and 020 were cut every 10 um across
each strip and channel, and the wires crossing each cut were counted against
its tracks (``scripts/gap_wires.py``). Only the west strip (31% to 33% of its
tracks used at the median cut) and the west channel (44% to 61%) had room.
The west strip gives 13.80 um and the west channel 5.52 um, for a core of
2165.22 um. A west channel narrowed by 10.12 um overflowed by 922 at global
route in the shorter outline, so no more width is taken, and the base
outline lands near 41.4% rather than 42.0%.

==============================  =============  =============  ==============
Item                            Run 019        Base           Shorter
==============================  =============  =============  ==============
West strip (um)                 40.02          26.22          26.22
West channel (um)               60.26          54.74          54.74
Centre-east channel (um)        34.96          34.96          34.96
Core (um)                       2184.54 x      2165.22 x      2165.22 x
                                1389.92        1389.92        1335.52
Die (um)                        2204.78 x      2174.42 x      2174.42 x
                                1406.24        1406.24        1351.84
Die area (um2)                  3,100,450      3,057,716      2,939,468
Aspect ratio of the core        1.57           1.56           1.62
Free area (um2)                 974,975        948,118        830,330
Utilization at 392,212 um2      40.2%          41.4%          47.2%
==============================  =============  =============  ==============

The die area of the base outline must not exceed 3,060,000 um2. The shorter
outline's limit is that less the north strip across the die's width,
3,060,000 - 2174.42 x 54.40 = 2,941,711 um2.

The die adds 4.60 um on the west and east and 8.16 um on the south and north
for the pins, less than before on the west and east so that the die stays
within its limit below. The south margin is three rows, so that the core starts on the
die's row grid and the south macro row and RB0 stand on the routing grid with
the least strip under them. West, east and south pins stand at the same
positions in both outlines. North pins keep their order and x positions and
move down by the strip.

Macros
------

The macros stand in three columns. Their slots are listed below. The north
row of the centre and east columns and RB1 move down with the north edge in
the shorter outline.

======  =========================  ===========  ==================================
Macro   Slot                       Orientation  Faces
======  =========================  ===========  ==================================
RB0     West column, south         MX           Write port up into the lower
                                                channel, read data down
RT      West column, middle        R180         Read data down into the lower
                                                channel, write port up
RB1     West column, north         MX           Write port up into the north gap,
                                                read data down into the upper
                                                channel
PI0     Centre column, south       R180         Port 0 at the corridor
PI1     East column, south         MX           Port 0 at the corridor
PI2     Centre column, north       MY           Port 0 at the corridor
PI3     East column, north         R0           Port 0 at the corridor
======  =========================  ===========  ==================================

The three macros of the west column (1249.62 um) leave 140.30 um in the base
and 85.90 um in the shorter outline. Each macro's top edge stands 0.8 um
above a boundary of the 6.9 um global routing cells, so a gap between two
macros of the column takes values 6.9 um apart.

Each gap holds its 2 um halos, one row of read buffers where read pins face
it, and the wires that cross it between the west strip and the corridor. The
crossing wires were counted on the routed shorter layout of run 019 at the
fullest cut line of each gap (``scripts/gap_wires.py``), and each gap keeps
at least a quarter of its met1 and met3 tracks free there. A channel of 25.06
um between RB0 and RT used 93% of its tracks in run 020 and left slews of up
to 3.39 ns on RB0's write pins after detailed routing.

========================  ========  ========  ============  ========  ====================================
Gap                       Base      Shorter   Wires, run    Tracks,   Holds
                                              019 shorter   run 019
========================  ========  ========  ============  ========  ====================================
Below RB0                 10.80     10.80     24            48        2 um halo, one row of read buffers
Between RB0 and RT        31.96     31.96     91            141       Write port of RB0, read data of RT,
                                                                      wires to the corridor
Between RT and RB1        87.16     31.96     93            141       Write port of RT, read data of RB1,
                                                                      wires to the corridor
Above RB1                 10.38     11.18     30            37        Write port of RB1 and, at its east
                                                                      end, wires of the north pins; no
                                                                      rows
========================  ========  ========  ============  ========  ====================================

The gap above RB1 holds RB1's write port and, at its east end, the north
pins' wires. At 8.46 um it used 81% of its tracks in run 019 and 95% in run
020, so the shorter outline's extra row goes to it.

Every face with read pins keeps a 2 um halo and one row of read buffers, with
a ``buf_4`` beside each read pin, so each read bit is buffered within 50 um
of its pin and loads the pin with under 5 fF against its 27.56 fF limit. Other
faces keep 10 um halos. The channels between facing macros carry soft
placement blockages, except the north 120 um of the west channel, which holds
the control port's registers under the north pins. So do the strips between
the east column and the south and north core edges: the east column stands
flush with the core's east edge, and logic there could reach the corridor
only round a macro.

Corridor
--------

The logic corridor lies between the south and north rows of the centre and
east columns (521.86 um high in the base and 466.66 um in the shorter
outline) and continues into the west column beside RT. The placer spreads the
phase generator, both rotator lanes, the merge unit and the register file
over it. The density of every 100 um region of the corridor stays at or below
65% after global placement (run 021: 57.6% worst in the base, 58.0% in the shorter
outline). The merge unit sits where the four port 0 corners of the partial
image macros meet the corridor, at the mouth of the channel between the
centre and east columns.

Pins
----

The input stream enters on the west edge, the output stream leaves on the
east edge, the control port enters on the north edge over the west channel,
and clocks, resets and scan enter on the south edge at the south end of the
west channel. Signals use met1 to met4.

Spare Cells
-----------

Spare cells let a later revision change the logic in metal alone. They are
placed in clusters of 23 cells before global placement, packed along a
row past its taps and fixed, so that the placer spreads the logic round
them. The core is cut into 8 x 5 tiles, and each tile gets one cluster on the
allowed row point nearest its centre. A cluster may stand in a row that is
one and a half clusters long, 40 um or more from the soft blockages over the
channels between facing macros and 20 um or more from the top and bottom
faces of every macro. The clusters therefore stand in the corridor, where
the rotator lanes, the phase generator, the merge unit and most of the
register file lie, and keep out of the passages that carry the wires round
the macros. In a trial that also put clusters into the west strip, the west
channel and the north strip, the shorter outline's global route overflowed
at the mouths of the west channel, where the control port's wires enter,
while the same trial with the clusters in the corridor alone routed with no
overflow. Every corridor row point lies within 300 um (the sum of the x and
y distances) of a cluster, and every other row point within 1,250 um (the read-data row under RB0 runs to the core's west edge, 1,211 um from the nearest cluster).

The control port's transfer registers (state, access address, write flag
and response) stand apart from the corridor, at the north end of the west
channel, in the north strip and in the corridor beside the channel. A change
to the register file is the likeliest revision, and the west channel leaves
few tracks for patch wires to the corridor: a trial ECO route of the
revision 1.1 patch from those registers to the nearest corridor clusters
needed 26 nets across the edge of that area, which had 17 free tracks.
Five control-port clusters therefore stand among the control port's
registers. They are placed once global placement has placed the registers:
k-means on the transfer registers' places (k = 3, started at registers evenly
spread in x + y) gives three group centres, the median place of the 32
read-data registers a fourth and the response register a fifth, and each
cluster is packed from the row point nearest its centre, the first four
outside the rows under the control port's pins. The read-data and response
registers' inputs are driven by small gates of the read multiplexer and the
response logic, and a patch gate on such a net must stand within about
50 um of its driver to keep the slew limit at the slow corner; the nearest
clusters stood 60 and 85 um away (run 025). Those rows, 80 um
down from the core's north edge and 20 um either side of the pin row, carry
the pins' wires into the core; with a cluster there, trial ECO routes of the
patch left 20 to 60 violations among the nets that leave it (run 025). Each
of the first four control-port clusters holds two of each kind: the revision
1.1 patch needs about a dozen gates beside a group of registers, more than
one cluster holds, and with one of each kind it was split over clusters up
to 450 um apart, whose nets broke the slew limit (run 024). The response
cluster holds one of each kind, since it stands where the pins' wires are.

Each corridor cluster holds the cells below, with a ``diode_2`` on the
output of each spare; the first four control-port clusters hold twice the
count of each kind and one tie cell. Every cell pin is
li1 and each connection to it lands through an mcon, so the diodes give
every spare output its contact and met1 in the base layers. An ECO then
reuses the contacts of the base layers and leaves li1 unchanged, and the
diode guards the net that a used spare drives against antennas.

=========================  ========  =====  ========================================
Cell                       Corridor  Port   Use
=========================  ========  =====  ========================================
``inv_2``                  2         4      Inversion, polarity fixes
``nand2_2``, ``nor2_2``    2 + 2     4 + 4  Any two-input function
``a21oi_2``, ``o21ai_2``   1 + 1     2 + 2  And-or and or-and terms, mux decode
``mux2_2``                 1         2      Selection, enables
``buf_4``                  1         2      Wires up to 300 um, slew repair
``buf_8``                  1         2      Longer wires
``dfrtp_1``                1         2      State, with asynchronous reset
``diode_2``                12        24     One on each spare output
``conb_1``                 1         1      Tie cell of the cluster
=========================  ========  =====  ========================================

Every spare input, the flop's D, clock and reset included, is held low by
its cluster's one tie cell, and every output drives only its diode, on a net
of its own named ``SPARE_out``. The flop is thus held in reset. The spare flops are plain ``dfrtp_1`` without scan, so they are
on no chain, and the floorplan check counts only scan flops on chains. The
gates and tie cells cannot be touched by repair, timing recovery or the tie
stage of the clock-tree step, which gives every other tie load its own tie
cell. The flops are left free, since the tree builder stops at a flop that
cannot be touched.

Names let an ECO script find the spares by query. The cluster of tile column
c and row r is ``spare_xCyR`` and the control port's clusters are
``spare_p0`` to ``spare_p4`` (``spare_p4`` at the response register). A cluster's cells are ``CLUSTER_KIND_N`` (for
example ``spare_x4y2_nand2_2_1``), its tie cell ``CLUSTER_tie`` and its tie
net ``CLUSTER_low``. A spare is free while all its inputs are on its
cluster's tie net and its output drives its diode alone.

The spares count in the utilization of both outlines. The placed base layers
of run 025 gave the figures below, which the floorplan check reports.

==============================  =============  =============
Item                            Base           Shorter
==============================  =============  =============
Clusters in the corridor        18             18
Clusters at the control port    5              5
Spare cells, diodes, ties       671            671
Area (um2)                      3,836          3,836
Share of the free area          0.40 point     0.46 point
Farthest corridor point (um)    253.6          240.0
Farthest other point (um)       1210.9         1210.9
==============================  =============  =============

A revision of the register file joins the three groups of transfer
registers, so its wires between them cross the west channel's south mouth
and the corner where the channel meets the rows above PI2. In the shorter
outline the wires of the base layers left too few free tracks at both, and
the ECO of revision 1.1 did not route there (run 029). The route stage of
the shorter outline therefore keeps two patch lanes free of wiring. Each is
found from the clusters as listed below. The lanes are routing obstructions
until the finish stage, which removes them, so the final layout leaves them
empty for an ECO. The base outline holds no lanes, since its ECO routed
without them (run 026).

=====  =====  ========================================  ==================
Lane   Layer  Extent                                    Size
=====  =====  ========================================  ==================
1      met4   From 1 um east of the east edge of        3.0 um wide, 3
              ``spare_p1``'s cells, from the bottom of  met4 tracks
              ``spare_p0``'s row to the top of lane 2
2      met3   In the strip between the core's north     2.0 um high, 2
              edge and the die's, from 1 um above the   met3 tracks
              core, from lane 1 to the west edge of
              ``spare_p2``'s cells
=====  =====  ========================================  ==================

The clusters are named by the group of registers they serve: ``spare_p0``
at the low address bits, ``spare_p1`` at the high address bits at the north
end of the west channel and ``spare_p2`` at the state registers in the rows
above PI2. In the layouts of run 030 lane 1 lies between x 759.54 and
762.54 um, clear of the met4 stripes at 738.04 to 742.94 um and 786.57 to
791.47 um. The lanes serve revisions made on these base layers; wires of a
second revision on top of revision 1.1 find them in use.

Power Grid
==========

The supply nets are ``vccd1`` and ``vssd1``. The grid has met1 rails along
the rows, met4 stripe pairs (1.6 um wide, 1.7 um apart) in the channels
between the macro columns and at a pitch near 50 um over the corridor, and
met5 strap pairs (3.2 um wide, 3.6 um apart) at a 180 um pitch across the
whole block, on the tracks of the chip's straps. Straps that cross an SRAM
connect to its met4 supply pins by via4. The met5 straps are the block's
supply pins. The read-data rows beside the west column's SRAMs start at the
core's west edge, so that their rails meet the west strip's stripe pair as
well as the west channel's: fed from the channel alone, the row under RB0
dropped 3.5% at its west end, 700 um from the channel, in the shorter outline
of run 023. Static drop is analyzed with feed points only at the west and
east ends of every strap, with 6 mW for each SRAM, against 3% per rail.

Clock Structure
===============

Each clock enters on the south edge at the south end of the west channel and
drives a ``clkbuf_16`` root buffer in the first row above its pin. The core
tree of ``clk`` reaches the registers of the core domain and the clock
gates, and the 1,024 motion-term flops behind their 32 gates. Each SRAM
clock pin is driven by its port's gate alone (section Power). The tree of
the control-port domain starts at the test clock mux and reaches its 128
registers.

An SRAM port's gate is a leaf of the register tree, so its pin would arrive
one gate delay after the registers that launch into the SRAM, and the hold
margin into the macro would shrink by as much. Each gate is therefore placed
within 60 um of the clock pin that it drives in x and in y before the trees
are built, out through the nearest face of the macro that lies inside the
core, and is kept in that place and size by the repairs. A gate that the
legalizer leaves more than 150 um from its pin, where no row lies near it
(beside the upper end of RB1 on the core's west edge), gets drive strength
4, since at strength 2 that pin's slew reached 0.503 ns against its limit of
0.5 ns (run 033). Once the trees are
built, any tree buffer between a gate and its pin is removed, and the gate's
clock input is moved one tree level up for as long as that brings the SRAM
pin nearer the mean register arrival of ``clk`` at the slow corner; a tree
buffer left without a load is removed. The moves are made again after the
timing repair, and after the leaves of the stream ports' registers are
moved up the tree where they come more than 0.15 ns after the mean (the west
input registers of the shorter outline came 0.59 ns late). Every SRAM read
clock must then lie within 0.3 ns of that mean at the slow and fast corners,
and every write clock from 0.3 ns before to 0.5 ns after it, or the stage
fails. A write port launches nothing, so a later write clock costs only hold
margin on the port's inputs, which hold repair restores and the SRAM hold
check measures. Buffers are added
below the mux until the mean register arrivals of the two clocks at the slow
corner are closest, since every path between the domains is timed as a
synchronous path. The mux is kept as one cell, so that in scan mode every
control-port register is clocked from ``clk``.

The figures of the base outline's tree stage in run 021 are listed below
(slow corner, placement wires). The insertion delays of the routed layouts
are given in the Samarium-SPC Integration Notes, section 3.

=============================================  ======================
Item                                           Value
=============================================  ======================
Clock buffers (clkbuf_16 / 8 / 4)              211 / 166 / 69
Buffers below the AXI clock mux                2
Mean register arrival, clk / s_axi_aclk        3.01 / 3.09 ns
SRAM clock pins from the mean arrival          -0.02 to +0.17 ns
=============================================  ======================

Port registers are kept near the mean arrival, so that the port budgets,
which count from the mean clock arrival, hold at both corners. The
constraints are read again once the trees are built, and timing is then
repaired at the slow and fast corners in both modes. In the shorter outline
a setup repair that may only remove and insert buffers comes first, at the
same corners and modes, since the repair there took back its buffering step
and kept the placement's slew buffers: 2.3% more cell area at this stage
than a new plan of them (run 030).

Power
=====

Power is judged on the testbench's workload run over its whole length
(34,947 cycles of ``clk``) at the typical corner, with 6 mW for each SRAM,
against the limit of 115.0 mW. The figures of release 1.1 are listed below
from sign-off's power check of its two layouts (run 032). Classes are sums of
instances from the check's instance table, summed by
``scripts/power_analysis.py``, and add up to the total.

====================================  ==========  ==========
Class (mW)                            Base        Shorter
====================================  ==========  ==========
SRAM, 6 mW each                       42.00       42.00
SRAM clock pins                       32.22       32.22
SRAM, other                           0.18        0.18
Flip-flop clock pins                  16.48       16.47
Flip-flops, other                     7.57        6.94
Clock tree                            9.61        10.05
Data path                             9.11        9.10
Repair buffers and inverters          12.20       13.43
Port buffers                          0.12        0.12
Total                                 129.49      130.50
====================================  ==========  ==========

The SRAM's view charges 13.8 pJ on every edge of each clock pin, whether the
port is selected or not, so each pin takes 2.30 mW while its clock runs.
Every port clock ran on all 34,947 cycles, while the ports are selected in
far fewer, as the table below gives. Of the 5,855 flip-flops, 4,188 were
behind the four idle gates and 15 gates that synthesis had inferred for the
line record. The 1,022 motion-term flops that carry values (offset and rate,
16 of each, written only from the control port) loaded through a feedback
``a22o`` on every ``s_axi_aclk`` edge and took 2.01 mW on their clock pins.
The rotators' flops take 15.7 mW and load on every cycle of a line.

=====  ===================  ===================  =====================
Macro  Port 0 selected      Port 1 selected      Saving if gated (mW)
=====  ===================  ===================  =====================
RB0    32,768 (128 bursts)  32,768 (128 bursts)  0.29
RB1    32,768 (128 bursts)  32,768 (128 bursts)  0.29
RT     64 (64 bursts)       4,104                4.33
PI0    16,384 (64 bursts)   15,360               2.51
PI1    16,384 (64 bursts)   15,360               2.51
PI2    16,384 (64 bursts)   15,360               2.51
PI3    16,384 (64 bursts)   15,360               2.51
=====  ===================  ===================  =====================

Savings
-------

Revision 1.2 makes the savings below, each at its cause in the report. The
estimates are from the same instance table; cell area is at synthesis.

=============================================  ===========  ============
Saving                                         Power (mW)   Area (um2)
=============================================  ===========  ============
SRAM port clock gates                          -14.9        +500
Motion-term gates, one per 32-bit term         -1.9         +640
Line-record gates, one per entry               -0.0         -2,100
Total, estimate                                -16.8        -960
=============================================  ===========  ============

SRAM port clock gates
  The wrapper ``spc_sram`` clocks port 1 only in cycles with a read, and
  port 0 in cycles with a write and in the cycle after each write. The macro
  keeps port 0's registered write until the next edge of ``clk0`` and then
  treats any port 1 read of that word as a collision, so the one more edge
  clears it. The flop that holds the previous cycle's write is set by the
  core reset, so the gate is open while the core is in reset and for one
  edge after it. The extra edges cost one edge per write burst (128 in RB,
  64 in RT and in each PI). The 14 gates and 7 flops add about 500 um2.
Motion-term gates
  Each of the 32 terms has a gate opened by a write of that term. The byte
  strobes still select the bytes written, so the byte merge stays. The 32
  gates add 640 um2.
Line-record gates
  The two line-record entries (216 flops) load on a header beat of their own
  slot. In release 1.1 synthesis had gated them with 15 inferred gates and
  kept their multiplexers. With the RTL of revision 1.2 its estimate of the
  enable's timing left those gates out, which would have cost 0.7 mW, so the
  RTL now gates each entry. The multiplexers go, which frees about 2,100 um2.

With these, the workload power is estimated at 112.7 mW in the base outline
and 113.7 mW in the shorter, if the clock tree and the repair buffers stay
as in release 1.1. Cell area falls by about 960 um2, which is within the
headroom of each utilization band (about 7,400 um2 in the base outline and
7,100 um2 in the shorter before 41% and 47%). The layouts of revision 1.2
took 113.37 mW (base) and 113.53 mW (shorter) at sign-off, with the SRAM
clock pins at 17.31 mW, and their cell area rose by 10,000 and 3,500 um2
with the new trees and repairs, to 42.84% and 48.28% (run 033).

Left as they are:

* The enable-loaded registers that remain ungated take 0.86 mW on their clock
  pins in the core domain and 0.14 mW in the control-port domain, spread over
  some 30 registers of 32 bits or fewer.
* The repair inverters of sizes 8 and 12 take 1.57 mW in all, so resizing
  them saves at most about 1.5 mW, at the slew that they were placed for.

Checks
------

For each layout ``scripts/power_analysis.py`` lists the power by class and
by unit, the flops behind each clock gate with the cycles in which it is
enabled, and the cycles and bursts in which each SRAM port is selected. Its
gate-activity check fails a layout in which an SRAM clock pin has more edges
than its port's selected cycles, plus one edge per write burst on port 0 and
four edges for the reset. An enable held open, which no port sees, is found
there and in the total. The port traces of every testbench run are
compared cycle by cycle with those of release 1.2 (section Revisions).

Revisions
=========

Revision 1.0 is the first release, signed off in both outlines from one
netlist. Revision 1.1 changes the control port's responses (the
Samarium-SPC Interface, section 2) and the ID value, and is made in metal
only on layouts whose base layers hold the spare cells. Revision 1.2 lowers
the workload power with clock gates (section Power) and is a new layout of
all layers in both outlines, with the same die, pins, spare cells and patch
lanes as revision 1.1. Revision 1.3 changes what a reset of one domain does
to the other (section Clocks and Resets) and is again a new layout of both
outlines with the same die and pins.

Revision 1.3
------------

In revision 1.3 the line record takes the control registers as they stand
at the ``clk`` edge that samples the header at the west pins, and no flop of
one domain samples a flop that the other domain's reset clears
asynchronously. The outcomes that differ from revision 1.2 are listed below.
Every other outcome at the ports is the same cycle for cycle, and the
traces of every testbench run are compared with those of revision 1.2.

====================================  ==================  ==================
Case                                  Revision 1.2        Revision 1.3
====================================  ==================  ==================
Control-port reset falling in the     Zero terms and the  Terms held at the
``clk`` cycle after a header          incomplete flag;    header, no flag;
                                      a first header's    the group is
                                      group is ignored    processed
Write of OFFSET, RATE or CONTROL      New value           Old value
taking effect at the edge that
samples a header at the west pins
TABLE access finished by the core,    SLVERR              OKAY, applied
core reset asserting in the last
``clk`` cycle before its response
STATUS.CORE_RESET after ``rst_n``     At once             At the first
falls                                                     ``s_axi_aclk`` edge
STATUS, counters and EXPONENTS after  At once             At the first
``rst_n`` falls, as read                                  ``clk`` edge
====================================  ==================  ==================

The registers that the core reads are written one ``clk`` edge after the
``s_axi_aclk`` edge at which a write takes effect, so the 1,024 motion-term
flops and CONTROL moved to the core clock. The two clocked reset copies add
three flops.

Revision 1.2
------------

Revision 1.2 keeps the function of revision 1.1 cycle for cycle at every
port: the east stream, with its latency of 267 cycles, and the control
port's responses. It adds the clock gates of section Power and no other
logic. The testbench of revision 1.1 runs unchanged on it, and the trace of
every port in every testbench run is compared cycle by cycle with that of
the RTL of revision 1.1. Both outlines are laid out again from the
synthesized netlist of revision 1.2. The metal-only ECO flow of revision
1.1, which works on the base layers of revision 1.0, is kept with that
release and is not part of revision 1.2's build; a metal-only change of
revision 1.2 would use the same spare cells and patch lanes.

Revision 1.1
------------

Revision 1.1 changes the control port only. An access of an unmapped address
and a write of a read-only register are answered with SLVERR, read data zero
and no effect, where revision 1.0 answered OKAY. An upset address bit on the
chip's control interconnect then reaches the processor as an error and is not
lost as an OKAY. ID reads 0x53504302 in place of 0x53504301. TABLE accesses
keep their responses. The rules are given in the Samarium-SPC Interface,
section 2.

The change adds decode logic and no register, so that it can be made in the
layout as a metal-only ECO on spare gates.

Metal-only changes
------------------

A metal-only change keeps every cell of the base layers in its place, adds,
removes and resizes none, and re-wires spare cells into the logic. The masks
below are held. The ECO may change the contacts from the cells' li1 pins to
met1 and the signal layers above them, because every spare pin is li1 and
each connection to it lands through an mcon.

===================================================  =======================
Layers                                               ECO
===================================================  =======================
nwell, diff, tap, poly, implants, licon1             Held
li1 (cell pins and internal wiring)                  Held
mcon, met1, via, met2, via2, met3, via3, met4        May change
via4, met5 (supply straps only)                      Held
===================================================  =======================

The base layers of revision 1.1 are built from the RTL of revision 1.0 with
the spare cells, and signed off before the RTL changes, so that the patch
holds the whole change. The patch is derived from the RTL change once and
is the same for both outlines. It is written as five small modules, each
built beside one group of the control port's registers: six inverters that
read the low address bits once each, the page decode beside them in the
corridor, the read-data fix beside the two low read-data registers, the high
address decode at the north end of the west channel, and the state decode
and the response in the north strip. The last two groups lie either side of
the corner where the control port's wires enter the core, whose tracks are
nearly full, so the parts are cut such that two wires alone cross it; the
write flag reaches the west channel on a buffered copy that already runs
through the corner. Each part is synthesized onto the spare kinds alone.

In each outline the gates are mapped onto free spares by a script:

* Each part's gates take spares of the clusters within 60 um of the median
  place of the registers that the part joins, or within 120 um, 240 um and
  so on where none is left. A gate on a register's D input, or on the net
  that drives it now, has that register's place as its own centre.
* A gate goes onto a spare of its own kind or onto one that computes the
  same function with inputs joined: a ``nor2`` on an ``a21oi`` with A1 and
  A2 together, a ``nand2`` on an ``o21ai`` likewise, an inverter on a
  ``nand2`` or a ``nor2``. Such a stand-in counts 40 um of wire in the
  choice.
* The choice minimizes the patch nets' half perimeters and, for each pin on
  a register's signal, the distance to the nearest pin or wire of that
  register's net or of a copy of it behind buffers and pairs of inverters,
  80 um more where the copy's driver has a drive of 2 or less. The pin is
  then joined to that copy.
* A load more than 60 um from its source is driven by a free ``buf_4``, or a
  ``buf_8`` where the farthest load is more than 150 um away, within 60 um
  of the source (90 um or 120 um where none is left), whose input joins the
  source net; beyond 300 um a ``buf_4`` feeds a ``buf_8`` within 150 um of
  it. A ``nor2_2`` rises in 0.5 ns into some 25 fF at the slow corner, and a
  ``buf_4`` drove 650 um of wire in 0.64 ns (run 025).
* The slew of every touched net is then estimated on a global route at the
  slow corner, and the patch loads of a net over 0.35 ns move to a repeater
  beside its driver, where one is free and nearer to the driver than the
  loads. Otherwise a gate of the base layers that drives them is copied onto
  a free spare of its kind beside the loads, with its inputs joined to the
  gate's input nets, and the loads move to the copy: the ``o21ai_0`` that
  drives the response register rose in 0.56 ns into one patch gate 13 um
  away (run 026).

Only the nets whose pins change are routed again, with every other wire held
as fixed metal. Each touched net is guided by its global route and by the
box round its pins, 15 um wider, on met1 to met4, since the global router
reads the held wires as blocked cells and sent nets 150 um long round a
macro, 2.6 mm, where the detailed router finds free tracks (run 024).

Every pin of a touched net keeps the contact that it had in the base
layers, whichever net it was on, since the router may land only there. The
router places some of them 15 to 150 nm from their old places, or as the
rotated form of the same via, inside the same li1 pin. The li1 mask is then
unchanged, which an XOR of the li1, licon1, poly and diffusion layers of the
two GDS files shows, but the sign-off comparison of held layers counts each
such contact as an li1 change, and those nets are listed in its exceptions
with that reason.
