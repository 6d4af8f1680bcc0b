=====================================
Run 001: First Synthesis and Rotator Depth
=====================================

Synthesis of the complete RTL, flat, at the slow corner (ss, 1.60 V,
100 C) with the functional constraints, at three rotator depths. The
package copy with ``CORDIC_ITERATIONS`` changed was read in place of
``rtl/spc_pkg.sv``, and each unit was counted in a run that keeps each module
as a group of cells. SRAM macros are not counted.

The cells per unit are listed below.

===============  =============  =============  =============
Unit             14 iterations  18 iterations  20 iterations
===============  =============  =============  =============
u_reorder        423            426            415
u_phase          4,555          4,592          4,550
u_rotator0       5,555          6,442          6,847
u_rotator1       5,512          6,343          6,830
u_merge          2,083          2,187          2,085
u_regs           4,171          4,149          4,157
Wrappers         95             98             101
Top level        167            191            174
Flat total       22,561         24,241         25,270
Registers        5,113          5,621          5,855
===============  =============  =============  =============

No legal depth comes near the planned 36,000 cells. The rotator lanes came
out at about 6,800 cells each against the planned 11,000, and the merge unit
and reorder buffer at half their estimates. Depth 20 is the nearest, so
``CORDIC_ITERATIONS`` is set to 20 and the planned size is corrected to about
25,300 cells. Nothing was added or removed to approach the old figure. The
outline follows the corrected size, since it is derived from the placed cell
area (about 265,000 um2 of standard cells against the 470,000 um2 that the
plan assumed). The locked ceiling of 72,000 cells is not approached.

The rebuilt netlist at depth 20 (``make synth``) has 25,277 cells and 5,855
registers. The synthesis estimate of the layout meets 12.0 ns with 0.27 ns to
spare. Timing by fan-out alone, before any repair, is 1.58 ns short on the
rotator iteration adders, which synthesis builds as ripple chains::

  Endpoint u_rotator1.g_iteration[18].x_q[21]$_DFF_P_/D, slack -1.5775
  Startpoint u_rotator1.g_iteration[17].g_angle.angle_q[13]$_DFF_P_/CLK

Placement with repair is the first real judgement of these paths (run 002).
Equivalence of the netlist with the RTL passes (exit 0, about 19 s).

Latency at depth 20 is 267 cycles (bound 274), as the testbench measures.
