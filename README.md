# Samarium-SPC

Samarium-SPC is the subaperture phase corrector and coherent merge of a
spotlight SAR processor. It takes coarse subimages from the FFT block on its
west edge in bit-reversed order, rotates every pixel by its curvature,
motion and residual phase in two CORDIC lanes, and adds the sixteen
subapertures of each group of four range bins into block-floating-point
partial images. Each merged range line leaves on the east edge with its line
exponent. The block is one flat level, `spc`, in sky130hd at 83.3 MHz, with
about 25,300 cells and seven 512x32 SRAMs, and it is implemented in two
outlines from one frozen netlist.

![Base outline, routed](doc/images/spc_base.png)

## Targets and results

The table gives each target of the specification against the figure
measured, with the run that made it (`runs/runs.csv` gives each run's
commit). Run 022 is the release run, whose netlist and final DEFs are byte
for byte those of run 021. Timing and power figures of paths through the SRAMs rest on their
typical-only model, derated as the constraints say, and are estimates.

| Target | Specification | Base outline | Shorter outline | Run |
|---|---|---|---|---|
| Sign-off verdict (`signoff run`, and `--release`) | SIGNOFF PASS | PASS (30 checks) | PASS (31 checks) | 022 |
| Die area | <= 3,060,000 / 2,941,711 um2 | 3,057,756 um2 | 2,939,468 um2 | 022 |
| Die | about 1.6:1 | 2174.42 x 1406.24 um | 2174.42 x 1351.84 um | 022 |
| Core aspect ratio | 1.5 to 1.75 | 1.558 | 1.621 | 022 (check_final) |
| Utilization of the free area, final layout | 42% / 48%, each +-1 | 41.56% | 48.11% | 022 (check_final) |
| Core clock, setup slack at ss 1.60 V 100 C (func) | 12.0 ns, slack >= 0 | +0.267 ns | +1.028 ns | 022 |
| Setup slack at tt / ff (func) | >= 0 | +3.267 / +3.997 ns | +3.377 / +4.048 ns | 022 |
| Scan shift at 40.0 ns, setup slack at ss | >= 0 | +12.324 ns | +12.579 ns | 022 |
| Hold slack at ss / tt / ff (func) | >= 0 | +0.552 / +0.254 / +0.125 ns | +0.349 / +0.190 / +0.123 ns | 022 |
| Hold slack at ss / tt / ff (shift) | >= 0 | +0.567 / +0.254 / +0.125 ns | +0.349 / +0.190 / +0.123 ns | 022 |
| TNS, every mode and corner | 0 | 0 | 0 | 022 |
| Uncertainty setup / hold, 5% OCV | 0.36 / 0.05 ns | in the SDC | in the SDC | 022 (sdc) |
| Port budgets (in 5.4, out 6.0, AXI 9.6 ns, test 40%) | met | met | met | 022 (slack, sdc) |
| Clock slew at typical | <= 150 ps | 121 ps | 108 ps | 022 |
| Static IR drop, vccd1 / vssd1, end-fed met5 straps, 6 mW per SRAM | <= 3% | 2.82% / 2.87% | 1.96% / 2.00% | 022 |
| Signal layers | met1 to met4 | met1 to met4 | met1 to met4 | 022 (routing) |
| DRC / LVS / antennas / router violations | 0 | 0 / clean / 0 / 0 | 0 / clean / 0 / 0 | 022 |
| Throughput (FIGURE line_cycles) | one line per 257 cycles | 257 | 257 | bench, 022 |
| Latency (FIGURE latency_cycles) | <= 274 cycles | 267 | 267 | bench, 022 |
| SRAM read pins buffered within 50 um | every pin | 224 of 224 | 224 of 224 | 022 (check_final) |
| Pins of the shorter outline against the base | equal, north moved down | | pass (260 pins) | 022 (compare_pins) |
| Scan shift through eight chains, final layout | pass | pass | pass | 022 (scan-sim) |
| Four-state reset check | pass | pass | same netlist | 022 (xcheck) |
| Coverage, lines and branches | >= 90% | 99.2% / 98.3% | same | 022 |
| Mutants caught | 85% / 70% | pass (1 survivor) | same | 022 |
| Cells (synthesized) | about 36,000 planned, ceiling 72,000 | 25,270 | same netlist | 001 |
| Power on the workload | reported | 130.0 mW | 131.3 mW | 022 |
| Hand-off views, stand-alone SDC equal to the project's | to 1 ps | pass | pass | 022 (handoff-check) |

## Release 1.0

Release 1.0 is commit bce15b4. From a fresh clone of it with an empty build
folder, `make -j2 signoff` rebuilt both outlines to GDS, ran the sign-off
command on each and then the project's checks of the final layouts, in 51
minutes with exit 0 (run 022). Both outlines gave SIGNOFF PASS, and
`signoff run --release` gave SIGNOFF PASS on both configurations, on the
layouts of run 021, which have the same netlist and final DEFs. The
hand-off views of both outlines were built and checked in the same clone
(`make handoff`, `make handoff-check`). Later commits change documents only.

## Status

Both outlines are signed off from the same frozen netlist: each whole
`signoff run` gives SIGNOFF PASS (runs 021 and 022), the project's own checks of the
final layouts pass (floorplan targets, pin comparison, scan shift through
all eight chains, four-state reset check, SRAM hold slack), and
`signoff/pending` is empty. The RTL is frozen at commit f8a1f8d, and the
netlist resynthesized from it is the same file as in runs 001 to 022.

The outline was sized again in run 020 from the final cell area of run 019.
The base outline lands at 41.56% of the free area rather than 42.0%, within
the specification's tolerance: the shorter outline's west column needs its
85.90 um of gaps, which fixes the height, and only the west strip and the
west channel had room to give width (Samarium-SPC Specification, section
11, Floorplan).

One mutant survives in `spc_reorder` (the pixel beat in the read-schedule
start): the schedule it starts belongs to a broken line, which writes
nothing, so no output shows it; a test with a line stopped at the
schedule-start beat was added and does not catch it. Timing of paths through
the SRAMs rests on their typical-only views, derated by the standard cells'
slow-to-typical ratio (2.16) and fast-to-typical ratio (0.57) for delays and
setup, with hold checks at the typical value, and is an estimate. The base
outline's static drop (2.87% on vssd1) is the figure nearest its limit.

## Using the repository

The test command, which continuous integration runs, is:

    make test

It runs the model's self-test and checks that the committed cases are what
the model writes, the testbench under sign-off with coverage and mutants, the
four-state reset check, synthesis, equivalence of the netlist with the RTL,
the base outline through placement with its checks, the early sign-off of
the placed database, the floorplan check, the scan shift simulation, the
worst-path summary and the rebuild check. Each check that the project writes also runs on a bad input on
which it must fail.

Other targets:

| Command | Result |
|---|---|
| `make synth` | Netlist in `build/spc/synth/` |
| `make gds OUTLINE=base` (or `short`) | Floorplan to GDS in `build/spc/OUTLINE/` |
| `make signoff` | Both outlines rebuilt and signed off |
| `make handoff OUTLINE=base` | GDS, LEF, netlist, Liberty and SPEF per corner, stand-alone SDC per mode, sign-off summary and checksums in `build/handoff/OUTLINE/` |
| `make handoff-check OUTLINE=base` | Stand-alone SDC against the project's constraints, abstract pins, loading of every view |
| `make compare_pins` | Pins of the shorter outline against the base |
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
| `model/` | Bit-exact reference model and case generator |
| `tests/cases/` | Cases written by the model (generated, do not edit) |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO, GDS and hand-off scripts |
| `scripts/` | Floorplan check, pin comparison, scan netlist, corner ratios, clock insertion, layout summary, stand-alone SDC and hand-off checks |
| `signoff/` | Sign-off configurations, locked limits, pending items |
| `runs/` | Run table and records |
| `tools/` | Tool commands, synthesis script, versions |
