# Samarium-SPC

Samarium-SPC is the subaperture phase corrector and coherent merge of a
spotlight SAR processor. It takes coarse subimages from the FFT block on its
west edge in bit-reversed order, rotates every pixel by its curvature,
motion and residual phase in two CORDIC lanes, and adds the sixteen
subapertures of each group of four range bins into block-floating-point
partial images. Each merged range line leaves on the east edge with its line
exponent. The block is one flat level, `spc`, in sky130hd at 83.3 MHz, with
about 24,600 cells and seven 512x32 SRAMs, and it is implemented in two
outlines from one netlist. Spare-cell clusters allow later changes in metal
alone.

![Base outline of revision 1.2](doc/images/spc_base.png)

## Targets and results

Revision 1.2 lowers the workload power with clock gates on every SRAM port,
every motion term and each line-record entry, and keeps the function of
revision 1.1 cycle for cycle at every port. Both outlines are laid out again
from its netlist with the die, pins, spare cells and patch lanes of release
1.1. The table gives the targets against run 033, which built and signed off
both outlines (`signoff run --release`), and run 032, which measured release
1.1's power. `runs/runs.csv` gives each run's commit. Timing and power
figures of paths through the SRAMs rest on their typical-only model, derated
as the constraints say, and are estimates.

| Target | Specification | Base outline | Shorter outline | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (`--release`, 30 checks) | PASS (`--release`, 31 checks) | 033 |
| Workload power, typical corner | <= 115.0 mW | 113.37 mW (129.49 in 1.1) | 113.53 mW (130.50 in 1.1) | 032, 033 |
| Setup / hold slack, func ss / ff | >= 0 | +0.775 / +0.114 ns | +0.250 / +0.045 ns | 033 |
| Worst hold slack, any mode and corner | >= 0 | +0.114 ns | +0.045 ns | 033 |
| Static drop, worst rail | <= 3% | 1.15% | 1.40% | 033 |
| DRC / LVS / antennas | 0 / clean / 0 | 0 / clean / 0 | 0 / clean / 0 | 033 |
| Die area | <= 3,060,000 / 2,941,711 um2 | 3,057,756 um2 | 2,939,468 um2 | 033 |
| Die and pins against release 1.1 | equal | equal | equal | 033 |
| Utilization with spares and ties | 42% / 48%, each +-1 | 42.84% | 48.28% | 033 (check_final) |
| SRAM hold slack, ss / ff | >= 0 | 0.528 / 0.202 ns | 0.512 / 0.198 ns | 033 |
| SRAM port clocks against their selects | no edge beyond | equal to the selects | equal to the selects | 033 (power analysis) |
| Spare clusters, spares free | every corridor point within 300 um | 23, 324 | 23, 324 | 033 (check_final) |
| Throughput / latency (bench) | 257 / <= 274 cycles | 257 / 267 | same RTL | 033 |
| Control-port traces against release 1.1 | equal | 12 of 12 runs equal | same RTL | 033 |
| Coverage, lines / branches | >= 90% | 99.2% / 98.7% | same RTL | 033 |
| Mutants | bars of the sign-off check | 50 of 50 caught, 2 proved equivalent | same RTL | 033 |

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

Done for revision 1.2: the power analysis of release 1.1 by class, unit and
clock gate with the SRAM ports' selects and a gate-activity check (run 032);
the savings plan in the specification (section Power) with its review
(design review, cases G1 to G5 and R1 to R6); the RTL with gates on the
SRAM ports, the motion terms and the line record, which passes the locked
testbench unchanged, equivalence, coverage and the mutant bars; a check
that compares every port of every bench run cycle by cycle with the RTL of
release 1.1, and the case of a write followed after long gaps by a read of
that word; the tree stage planned for the new gates (each beside its pin,
balanced against the registers, late stream-port leaves moved up); both
outlines laid out again and signed off with `--release` (run 033), with the
project's checks, the hand-off views and both full hand-off checks, and the
pictures (`doc/images/spc_base.png` above and `doc/images/spc_short.png`).

Open and weaknesses:

* The shorter outline's west input registers arrive 0.438 ns before the
  mean register arrival at the slow corner, against 0.5 ns; its power lies
  1.47 mW under the goal.
* The control-port registers of the base outline come 0.43 ns after the
  core registers at the slow corner (0.11 ns in release 1.1); the block's
  timing covers it, and the motion terms' gates are not moved up the tree.
* The enable-loaded registers that remain ungated take 1.0 mW on their
  clock pins, and the repair buffers 12.9 mW; neither was changed.
* An SRAM write clock may come up to 0.5 ns after the mean register
  arrival (read clocks 0.3 ns); the shorter outline's RB1 write clock is
  0.35 ns late at the tree stage.
* The port traces are compared in the four-state simulator at rising edges
  only; sign-off runs the bench in Verilator.
* The patch lanes and spare plan are those of release 1.1; no change in
  metal has been made on the layouts of revision 1.2.
* A spare flop that an ECO uses needs a branch of its domain's clock tree
  (design review V4).
* Timing through the SRAMs rests on their typical-only views.

## Using the repository

The test command, which continuous integration runs, is:

    make test

It runs the model's self-test and checks that the committed cases are what
the model writes, the testbench under sign-off with coverage and mutants, the
four-state reset check, the port traces of every bench run against the RTL
of release 1.1 (taken from the repository's history, so the checkout must be
a full clone), the SRAM port gate case, synthesis, equivalence of the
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
| `make port-traces` | Every bench run's port traces against the RTL of release 1.1 |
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
