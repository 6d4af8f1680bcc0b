# Samarium-SPC

Samarium-SPC is the subaperture phase corrector and coherent merge of a
spotlight SAR processor. It takes coarse subimages from the FFT block on its
west edge in bit-reversed order, rotates every pixel by its curvature,
motion and residual phase in two CORDIC lanes, and adds the sixteen
subapertures of each group of four range bins into block-floating-point
partial images. Each merged range line leaves on the east edge with its line
exponent. The block is one flat level, `spc`, in sky130hd at 83.3 MHz, with
about 25,000 cells and seven 512x32 SRAMs, and it is implemented in two
outlines from one netlist. Spare-cell clusters allow later changes in metal
alone.

![Base outline of revision 1.3](doc/images/spc_base.png)

## Targets and results

Revision 1.3 changes what a reset of one domain does to the other: the line
record takes the control registers as they stand at the edge that samples
the header, and no flop of one domain samples a flop that the other
domain's reset clears asynchronously. Every other outcome at the ports is
that of revision 1.2, cycle for cycle. Both outlines are laid out again from
its netlist with the die, pins, spare cells and patch lanes of release 1.1.
The table gives the targets against run 035, which built and signed off
both outlines (`signoff run --release`). `runs/runs.csv` gives each run's
commit. Timing and power figures of paths through the SRAMs rest on their
typical-only model, derated as the constraints say, and are estimates.

| Target | Specification | Base outline | Shorter outline | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (`--release`, 30 checks) | PASS (`--release`, 31 checks) | 035 |
| Workload power, typical corner | <= 115.0 mW | 112.07 mW (113.37 in 1.2) | 114.15 mW (113.53 in 1.2) | 035 |
| Setup / hold slack, func ss / ff | >= 0 | +0.268 / +0.114 ns | +0.273 / +0.116 ns | 035 |
| Worst hold slack, any mode and corner | >= 0 | +0.114 ns | +0.116 ns | 035 |
| Static drop, worst rail | <= 3% | 1.13% | 1.27% | 035 |
| DRC / LVS / antennas | 0 / clean / 0 | 0 / clean / 0 | 0 / clean / 0 | 035 |
| Die area | <= 3,060,000 / 2,941,711 um2 | 3,057,756 um2 | 2,939,468 um2 | 035 |
| Die and pins against release 1.1 | equal | equal | equal | 035 |
| Utilization with spares and ties | 42% / 48%, each +-1 | 41.43% | 48.47% | 035 (check_final) |
| SRAM hold slack, ss / ff | >= 0 | 0.887 / 0.316 ns | 0.541 / 0.205 ns | 035 |
| SRAM port clocks against their selects | no edge beyond | equal to the selects | equal to the selects | 035 (power analysis) |
| Spare clusters, spares free | every corridor point within 300 um | 23, 324 | 23, 324 | 035 (check_final) |
| Throughput / latency (bench) | 257 / <= 274 cycles | 257 / 267 | same RTL | 035 |
| Control-port reset at each cycle from h-3 to h+3 of a header | specified outcome | 21 of 21 positions | same RTL | 035 |
| Flops sampling a flop that the other domain's reset clears | none | none (release 1.2: 239) | same RTL | 035 |
| Port traces against release 1.2 | equal | 11 of 12 runs equal; `table_reset` fails on 1.2 and passes here | same RTL | 035 |
| Coverage, lines / branches | >= 90% | 99.2% / 98.4% | same RTL | 035 |
| Mutants | bars of the sign-off check | 30 of 30 caught, control 20 of 20 (2 proved equivalent) | same RTL | 035 |

## Release 1.3

Release 1.3 is commit 6f77423. `signoff run --release` gave SIGNOFF PASS
on `spc` and `spc_short` (run 035). From a fresh clone of it with an empty
build folder, `make -j2 signoff` synthesized the RTL, laid out both
outlines, ran the sign-off command on each (SIGNOFF PASS) and then the
project's checks of them, with exit 0 in 20 minutes, and both final DEFs
came out byte for byte as signed off (run 036). The scripts and patch of the
metal-only ECO of revision 1.1, which the layouts of revisions 1.2 and 1.3
no longer need, stay in `eco/release_1_1/` outside the build, and run at
commit a76fae5.

## Release 1.2

Release 1.2 is commit 5a5ecdd. `signoff run --release` gave SIGNOFF PASS on
`spc` and `spc_short` (run 033), with the workload power at 113.37 and
113.53 mW against the goal of 115.0 mW. From a fresh clone of f811e16, which
differs from the release only in the hand-off check's netlist comparison,
with an empty build folder, `make -j2 signoff` synthesized the RTL, laid out
both outlines, ran the sign-off command on each (SIGNOFF PASS) and then the
project's checks of them, with exit 0 in 27 minutes, and both final DEFs
came out byte for byte as signed off (run 034). Releases 1.0 and 1.1 build
from their own commits, below.

## Release 1.1

Release 1.1 is commit a76fae5 (run 031): from a fresh clone of it with an
empty build folder, `make -j2 signoff` took the RTL and bench of release
1.0 from the history, rebuilt both outlines' base layers, made the
metal-only ECO of revision 1.1 on each, ran the sign-off command on both ECO
layouts (SIGNOFF PASS) and then the project's checks of them, with exit 0 in
42 minutes; all four final DEFs came out byte for byte as signed off.
`signoff run --release` gave SIGNOFF PASS on `spc_eco` (run 029) and
`spc_short_eco` (run 030). The ECO flow, its patch and its configurations
stay at that commit, which still builds release 1.1.

## Release 1.0

Release 1.0 is commit bce15b4, signed off in both outlines (runs 021 and
022): from a fresh clone of it with an empty build folder, `make -j2
signoff` rebuilt both outlines to GDS, ran the sign-off command on each and
then the project's checks of the final layouts with exit 0, and `signoff run
--release` gave SIGNOFF PASS on both configurations. That commit still builds
release 1.0 as it was.

## Status

Done for revision 1.3: the line record and every register that one domain
reads from the other changed so that each reset of one domain alone gives a
specified outcome at any time (specification, sections Clocks and Resets
and Revisions; design review R6 and S4); the control-port reset swept over
the cycles h-3 to h+3 of three kinds of header in the `table_reset` run,
which release 1.2 fails at h+1; `make reset-crossings`, which lists each
flop of one domain that samples a flop cleared asynchronously by the other
domain's reset (239 in release 1.2, none now); the port traces compared
with release 1.2; the six rules of the interface and specification that a
reader could not find; both outlines laid out again and signed off with
`--release` (run 035), with the project's checks, the hand-off views and
both full hand-off checks, and the pictures (`doc/images/spc_base.png`
above and `doc/images/spc_short.png`).

Open and weaknesses:

* The shorter outline's workload power lies 0.85 mW under the goal, and
  its port skew at the registers is 0.491 ns against 0.5 ns. Its repair
  buffers take 13.7 mW and vary by about 1 mW between builds.
* Setup slack at ss is +0.27 ns in both outlines (+0.78 ns in the base
  outline of release 1.2); the worst paths are in the rotators.
* The base outline's utilization is 41.43%, within 0.43 points of the
  lower edge of its band.
* The enable-loaded registers that remain ungated and the repair buffers
  were not changed for power.
* An SRAM write clock may come up to 0.5 ns after the mean register
  arrival (read clocks 0.3 ns).
* The trim's choice of a stronger delay cell rests on placement estimates
  for three cells.
* The port traces are compared in the four-state simulator at rising edges
  only; sign-off runs the bench in Verilator. The reset-crossing check
  covers functional mode and the netlist after synthesis, not glitches of
  a reset inside one domain.
* The patch lanes and spare plan are those of release 1.1; no change in
  metal has been made on the layouts of revisions 1.2 and 1.3.
* A spare flop that an ECO uses needs a branch of its domain's clock tree
  (design review V4).
* Timing through the SRAMs rests on their typical-only views.

## Using the repository

The test command, which continuous integration runs, is:

    make test

It runs the model's self-test and checks that the committed cases are what
the model writes, the testbench under sign-off with coverage and mutants, the
four-state reset check, the port traces of every bench run against the RTL
of release 1.2 (taken from the repository's history, so the checkout must be
a full clone), the SRAM port gate case, synthesis, the reset-crossing check
of the netlist and of release 1.2's, equivalence of the
netlist with the RTL, the base outline through placement with its checks,
the early sign-off of the placed database, the floorplan check, the scan
shift simulation, the worst-path summary and the rebuild check. Each check
that the project writes also runs on a bad input on which it must fail.

Other targets:

| Command | Result |
|---|---|
| `make synth` | Netlist in `build/spc/synth/` |
| `make gds OUTLINE=base` (or `short`) | Floorplan to GDS in `build/spc/OUTLINE/` |
| `make signoff` | Both outlines, the sign-off command on each, then the project's checks of them |
| `make handoff OUTLINE=base` | GDS, LEF, netlist, Liberty and SPEF per corner, stand-alone SDC per mode, sign-off summary and checksums in `build/handoff/OUTLINE/` |
| `make handoff-check OUTLINE=base` | Stand-alone SDC against the project's constraints, abstract pins, loading of every view |
| `make compare_pins` | Pins of the shorter outline against the base |
| `make compare-pins-release` | Die and pins of each outline against release 1.1's |
| `make power-analysis OUTLINE=base` | Power by class, unit and clock gate, SRAM port selects and the gate-activity check, from sign-off's power report |
| `make port-traces` | Every bench run's port traces against the RTL of release 1.2 |
| `make reset-crossings` | Flops of one domain that sample a flop cleared asynchronously by the other domain's reset, in `build/spc/reset_crossings/` |
| `make integration-figures OUTLINE=base` (or `short`) | Clock insertion delays at three corners, supply straps, pins and scan chains of the final layout, in `build/spc/OUTLINE/reports/` |
| `make cases` | Testbench cases regenerated from the reference model |
| `make rebuild-check` | Stages that rerun after date and content edits, with the tools stubbed |
| `make paths` | Worst setup path at ss and worst hold path at ff of each outline, from the sign-off reports |
| `make sram-hold OUTLINE=base` | Hold check and slack into each SRAM at the slow and fast corners |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

A stage is rebuilt when the content of a file that it reads changes, not its
date. The hash of each input, built files included, is kept under
`build/content/` and rewritten only when the content changes, so a fresh
checkout over a restored `build/` rebuilds nothing, and a stage that writes
the same result as before does not start the next one. `REBUILD_BY=date`
returns to plain file dates.

## Tools

The project needs the sign-off command `signoff` (1.6d), which judges every
result, and the synthesis, place-and-route, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst) with their versions. Everything
that names those tools lives in `tools/`. The flow also uses OpenROAD,
KLayout, Magic, Netgen and Verilator as installed, the sky130A PDK at
`$PDK_ROOT`, and Python 3 with pytest.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench, four-state check, scan shift bench, SRAM model |
| `tests/` | Cases, bad inputs of the project's checks, port trace top, SRAM gate case |
| `model/` | Bit-exact reference model and case generator |
| `tests/cases/` | Cases written by the model (generated, do not edit) |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Floorplan, power grid, scan, spare cells, placement, clock tree, routing, GDS and hand-off scripts |
| `scripts/` | Floorplan check, pin comparison, scan netlist, clock insertion, layout summary, power analysis, port traces, stand-alone SDC and hand-off checks |
| `signoff/` | Sign-off configurations, locked limits, pending items |
| `runs/` | Run table and records |
| `tools/` | Tool commands, synthesis script, versions |
| `eco/release_1_1/` | Metal-only ECO of revision 1.1, kept outside the build; it runs at commit a76fae5 |
