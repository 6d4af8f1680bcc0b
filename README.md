# Samarium-SPC

Samarium-SPC is the subaperture phase corrector and coherent merge of a
spotlight SAR processor. It takes coarse subimages from the FFT block on its
west edge in bit-reversed order, rotates every pixel by its curvature,
motion and residual phase in two CORDIC lanes, and adds the sixteen
subapertures of each group of four range bins into block-floating-point
partial images. Each merged range line leaves on the east edge with its line
exponent. The block is one flat level, `spc`, in sky130hd at 83.3 MHz, with
about 25,300 cells and seven 512x32 SRAMs, and it is implemented in two
outlines from one netlist. Spare-cell clusters in the base layers allow
later changes in metal alone.

![Base outline after the revision 1.1 ECO, with the spare cells it uses marked](doc/images/spc_base.png)

## Targets and results

Revision 1.1 changes the control port's responses (SLVERR for unmapped
addresses and read-only writes, ID 0x53504302) and is made as a metal-only
ECO on base layers that hold spare cells. The table gives the targets
against the runs of that revision: run 025 built the base layers of both
outlines from the RTL of release 1.0 and signed off the base outline's, run
026 made the ECO on them, run 027 built everything again from committed
files, run 029 signed off the base outline's ECO layout again with a
revised testbench and found why the shorter outline's ECO did not route and
its base layers missed their utilization band, and run 030 mended both in
the shorter outline's flow and signed off its base layers and its ECO.
`runs/runs.csv` gives each run's commit. Timing and power figures of paths
through the SRAMs rest on their typical-only model, derated as the
constraints say, and are estimates.

| Target | Specification | Base outline | Shorter outline | Run |
|---|---|---|---|---|
| Base layers: sign-off verdict | SIGNOFF PASS | PASS | PASS | 025, 030 |
| Base layers: die area | <= 3,060,000 / 2,941,711 um2 | 3,057,756 um2 | 2,939,468 um2 | 025, 030 |
| Base layers: utilization with spares and ties | 42% / 48%, each +-1 | 41.78% | 47.86% | 025, 030 (check_final) |
| Base layers: setup / hold slack, func ss / ff | >= 0 | +0.222 / +0.115 ns | +0.347 / +0.093 ns | 025, 030 |
| Base layers: worst hold slack, any mode and corner | >= 0 | +0.115 ns | +0.058 ns (shift, ff) | 025, 030 |
| Base layers: static drop, worst rail | <= 3% | 1.35% | 1.48% | 025, 030 |
| Base layers: DRC / LVS / antennas | 0 / clean / 0 | 0 / clean / 0 | 0 / clean / 0 | 025, 030 |
| Spare clusters, spares | every corridor point within 300 um | 23, 324 | 23, 324 | 025, 030 (check_final) |
| ECO: sign-off verdict | SIGNOFF PASS | PASS (also with `--release`) | PASS (also with `--release`) | 026, 029, 030 |
| ECO: frozen base layers, pins, outline, held layers | pass | pass (13 nets' contacts excepted, li1 mask equal) | pass (10 nets' contacts excepted, li1 mask equal) | 026, 030 |
| ECO: equivalence with the 1.1 RTL | pass | pass | pass | 026, 030 |
| ECO: setup / hold slack, func ss / ff | >= 0 | +0.222 / +0.115 ns | +0.347 / +0.093 ns | 029, 030 |
| ECO: worst hold slack, any mode and corner | >= 0 | +0.115 ns | +0.053 ns (shift, ff) | 029, 030 |
| ECO: static drop, worst rail | <= 3% | 1.35% | 1.48% | 029, 030 |
| ECO: spares used, nets routed again | | 45, 71 | 44, 69 | 026, 030 |
| ECO: utilization with spares and ties | 42% / 48%, each +-1 | 41.78% | 47.86% | 026, 030 (check_final) |
| Throughput / latency (bench, RTL 1.1) | 257 / <= 274 cycles | 257 / 267 | same RTL | 029, 030 |
| Coverage, lines / branches (RTL 1.1) | >= 90% | 99.2% / 98.7% | same RTL | 029, 030 |
| Mutants (RTL 1.1) | none survives | 50 of 52 caught, 2 proved equivalent | same RTL | 029, 030 |

Both outlines are signed off before and after the ECO of revision 1.1.
What is still open is listed under Status.

## Release 1.1

Release 1.1 is commit a76fae5 (run 031): from a fresh clone of it with an
empty build folder, `make -j2 signoff` took the RTL and bench of release
1.0 from the history, rebuilt both outlines' base layers with the checksums
of `eco/base_layers.sha256`, made the ECO on each, ran the sign-off command
on both ECO layouts (SIGNOFF PASS) and then the project's checks of them,
with exit 0 in 42 minutes; all four final DEFs came out byte for byte as
signed off. `signoff run --release` gave SIGNOFF PASS on `spc_eco` (run 029)
and `spc_short_eco` (run 030).

## Release 1.0

Release 1.0 is commit bce15b4, signed off in both outlines (runs 021 and
022): from a fresh clone of it with an empty build folder, `make -j2
signoff` rebuilt both outlines to GDS, ran the sign-off command on each and
then the project's checks of the final layouts with exit 0, and `signoff run
--release` gave SIGNOFF PASS on both configurations. That commit still builds
release 1.0 as it was.

## Status

Done for revision 1.1: the spare-cell plan in the specification with its
reviews (design review, cases E1 to E4, V1 to V10 and P1 to P8); the RTL,
model, bench and cases of revision 1.1, whose new checks fail on the 1.0 RTL
(run 024), and a bench check that catches the last mutant that had survived
(run 029); both outlines' base layers from the RTL of release 1.0 taken from
the history, each with its DEF checksum committed and checked before the ECO;
the ECO as a make stage (`make eco-layouts`) that maps one logical patch onto
free spares in each outline and routes the touched nets alone; both outlines
signed off before and after their ECO (runs 025 and 026 for the base outline,
run 030 for the shorter one, whose flow now plans its slew buffers anew at
the tree stage and holds two patch lanes free for the ECO); for each ECO
layout the project's final-layout checks (floorplan and spares, scan shift
through eight chains, SRAM hold, pin comparison, held masks by XOR), the
hand-off views with both full hand-off checks (run 030) and the layout
picture with the spares that the ECO uses marked
(`doc/images/spc_base.png` above and `doc/images/spc_short.png`).

Open:

* Contacts of rerouted nets land 15 to 105 nm (base outline, 13 nets) and
  25 to 90 nm (shorter outline, 10 nets) from their base-layer places, or
  are gone where a net lost its last load; they are listed as exceptions of
  the held-layer comparison, whose li1 check counts them, and the XOR of
  the held masks finds li1, licon1, poly and diffusion unchanged.
* The ECO copies one gate of the response logic (``o21ai_0``) onto a spare,
  whose output then drives the patch; the original gate stays in place with
  no load.
* The patch lanes serve revisions made on these base layers; a second
  revision on top of revision 1.1 finds them in use.
* The tree stage's buffer pass and the patch lanes serve the shorter
  outline only: in the base outline the pass added area, and its ECO routed
  without lanes.
* A spare flop that an ECO uses needs a branch of its domain's clock tree
  (design review V4); revision 1.1 uses none.
* Timing through the SRAMs rests on their typical-only views.

## Using the repository

The test command, which continuous integration runs, is:

    make test

It runs the model's self-test and checks that the committed cases are what
the model writes, the testbench under sign-off with coverage and mutants, the
four-state reset check, synthesis, equivalence of the netlist with the RTL,
the base layers of the base outline through placement with their checks
(from the RTL of release 1.0, taken from the repository's history, so the
checkout must be a full clone), the early sign-off of the placed database,
the floorplan check, the scan shift simulation, the
worst-path summary and the rebuild check. Each check that the project writes also runs on a bad input on
which it must fail.

Other targets:

| Command | Result |
|---|---|
| `make synth` | Netlist in `build/spc/synth/` |
| `make gds OUTLINE=base` (or `short`) | Base layers, floorplan to GDS, in `build/spc/OUTLINE/`, from the RTL of release 1.0 |
| `make base-layers-check` | Final DEFs of the base layers against the checksums of run 025 |
| `make eco-layouts` | Revision 1.1 ECO of both outlines in `build/spc/base_eco/` and `short_eco/` |
| `make eco-mask-check` | Held masks of each ECO layout against its base layers, by XOR |
| `make signoff` | Base layers, ECO and sign-off of both ECO layouts, then the project's checks of them |
| `make signoff-base-layers` | Sign-off of the base layers against release 1.0's RTL and bench |
| `make handoff OUTLINE=base_eco` | GDS, LEF, netlist, Liberty and SPEF per corner, stand-alone SDC per mode, sign-off summary and checksums in `build/handoff/OUTLINE/` |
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
