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
measured, with the run that made it (`runs/runs.csv` gives each run's commit). Timing and power figures rest on the
SRAM's typical-only model (derated as the constraints say) and are estimates
for the SRAM paths.

| Target | Specification | Base outline | Shorter outline | Run |
|---|---|---|---|---|
| Sign-off verdict (`signoff run`) | SIGNOFF PASS | PASS | PASS | 019 |
| Core clock, setup slack at ss 1.60 V 100 C (func) | 12.0 ns, slack >= 0 | +0.556 ns | +0.631 ns | 019 |
| Scan shift at 40.0 ns, setup slack at ss | slack >= 0 | +11.854 ns | +12.467 ns | 019 |
| Hold slack, worst mode and corner (ff) | >= 0 | +0.112 ns | +0.104 ns | 019 |
| TNS, every mode and corner | 0 | 0 | 0 | 019 |
| Uncertainty setup / hold, 5% OCV | 0.36 / 0.05 ns | in the SDC | in the SDC | 019 (sdc check) |
| Port budgets (in 5.4, out 6.0, AXI 9.6 ns, test 40%) | met | met | met | 019 (slack, sdc) |
| Clock slew at typical | <= 150 ps | 107 ps | 127 ps | 019 |
| Static IR drop, vccd1 / vssd1, end-fed met5 straps, 6 mW per SRAM | <= 3% | 1.95% / 1.98% | 2.02% / 2.07% | 019 |
| Signal layers | met1 to met4 | met1 to met4 | met1 to met4 | 019 (routing) |
| DRC / LVS / antennas / router violations | 0 | 0 / clean / 0 / 0 | 0 / clean / 0 / 0 | 019 |
| Throughput (FIGURE line_cycles) | one line per 257 cycles | 257 | 257 | bench, 019 |
| Latency (FIGURE latency_cycles) | <= 274 cycles | 267 | 267 | bench, 019 |
| Outline aspect ratio | about 1.6:1 | 1.57 | 1.64 | check_final |
| Utilization of the free area, final layout | 42% / 48% | 40.23% (open) | 47.77% | check_final, 019 |
| SRAM read pins buffered within 50 um | every pin | 224 of 224 | 224 of 224 | check_final, 019 |
| Pins of the shorter outline against the base | equal, north moved down | | pass (260 pins) | compare_pins |
| Scan shift through eight chains, final layout | pass | pass | pass | scan-sim, 019 |
| Coverage, lines and branches | >= 90% | pass | pass | 019 |
| Mutants caught | 85% / 70% | pass (1 survivor) | pass | 019 |
| Cells (synthesized) | about 36,000 planned, ceiling 72,000 | 25,270 | same netlist | 001 |
| Power on the workload | reported | 129.6 mW | 131.5 mW | 019 |
| Die | | 2204.78 x 1406.24 um | 2204.78 x 1349.12 um | 019 |

## Status

The RTL is frozen at commit f8a1f8d; later RTL changes need a reason from
a report, a review or a failing test, recorded in `runs/`. The rotator depth
is 20 iterations, the legal value nearest the planned size, and the planned
size is corrected to about 25,300 cells (run 001).

Both outlines pass the sign-off command from the same frozen netlist: each
whole `signoff run` gives SIGNOFF PASS (run 019). The shorter outline holds
its ports to that netlist, and the equivalence check proves its logic equal
to it.

The design is not signed off as a whole, because one of the project's own
checks of the final layouts stays open (`signoff/pending`): utilization of
the free area is 40.23% in the base outline against 42%. The shorter
outline's west column needs 83.18 um of gaps (runs 002 and 003), which sets
its height and, through the one-eighth strip, the base height. The shorter
outline reaches 47.77% against 48%.

One mutant survives in `spc_reorder` (the pixel beat in the read-schedule
start): the schedule it starts belongs to a broken line, which writes
nothing, so no output shows it; a test with a line stopped at the
schedule-start beat was added and does not catch it. Timing of paths through
the SRAMs rests on their typical-only views, derated by the standard cells'
slow-to-typical ratio (2.16) and fast-to-typical ratio (0.57), and is an
estimate. Flat timing across a hierarchy does not apply, since the block is
one level.

## Using the repository

The test command, which continuous integration runs, is:

    make test

It runs the model's self-test and checks that the committed cases are what
the model writes, the testbench under sign-off with coverage and mutants, the
four-state reset check, synthesis, equivalence of the netlist with the RTL,
the base outline through placement with its checks, the early sign-off of
the placed database, the floorplan check, the scan shift simulation and the
rebuild check. Each check that the project writes also runs on a bad input on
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
