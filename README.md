# whinchat-hdr

whinchat-hdr is a two-exposure HDR line merger, compander and tile-compressing
frame writer for an automotive camera SoC, one instance per camera. It merges
the long and short exposures of a 1920 x 1280 Bayer sensor into 18-bit linear
pixels, compands them to 12 bits with programmable knees, codes them as tiles
of 32 pixels by one row pair (left prediction, Rice codes with an escape) and
writes the tiles and a length record per row pair to a frame buffer over
AXI4. It is hardened as one flat block, `whinchat_hdr`, in IHP SG13G2 at
119.9 MHz, with six single-port SRAMs.

![Routed layout of whinchat_hdr](runs/layout_final.png)

The picture is the routed GDS of run 06 (RTL of commit b7f1a1a): the four
line-store SRAMs on the west half, the tile encoder's row SRAM north-east and
the output FIFO SRAM south-east, with the logic in the channels between them.
The block is routed but not signed off.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that produced it. The run records
are in `runs/`. Figures marked as estimates rest on placement or global-route
parasitics, not on the signed-off layout.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | not signed off: timing and layout groups run, decks and power not yet | run 06, b7f1a1a |
| Throughput | merge_rate_pct 100 | 100 | bench workload, b7f1a1a |
| Bench runs | all pass | 12 of 12 | bench, b7f1a1a |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 90% (second draw 86.7%, 95%) | mutants, b7f1a1a |
| Line and branch coverage | 90% | 100%, 100% | coverage, b7f1a1a |
| Cells | about 30,000 (size bar 1.5 x 60,000) | 50,016 synthesized, 38,317 without buffers and ties, KNEES 8 | run 01 and 04 E, b7f1a1a |
| Outline | 4:1 rectangle | 3,794.88 x 948.78 um (3.9997:1) | run 04 E, b7f1a1a |
| Core utilization | 52% at the start | 51.84% at floorplan, 57.6% routed | run 04 E and 06, b7f1a1a |
| Setup at the slow corner, func | >= 0 ns at 8.340 ns | -0.713 ns, TNS -3.34 ns, 26 endpoints (extracted) | run 06, b7f1a1a |
| Hold, slow and fast | >= 0 ns | -0.083 ns at fast, 32 endpoints from scan_in (extracted) | run 06, b7f1a1a |
| Removal in shift | >= 0 ns | -0.76 ns at slow, 6 endpoints (extracted) | run 06, b7f1a1a |
| Port skew, clock slew, fanout | within the limits | port skew 0.79 ns (limit 0.5); 21 clock buffers over fanout 8 | run 06, b7f1a1a |
| Global-route overflow | none | 0 | run 05, b7f1a1a |
| Router violations | none | 0 | run 06, b7f1a1a |
| Antennas | none | 0 | run 06, b7f1a1a |
| Idle power | <= 15% of full load | 4.1% (estimate, placement, no tree) | run 03, ba7baf9 |
| 960-pixel-line power | <= 62% of full load | 54.9% (estimate, placement, no tree) | run 03, ba7baf9 |
| Flops behind clock gates | >= 90% | 99.84% | run 03, ba7baf9 |
| Operand isolation | no operand toggles while a lane is empty | 0 changes | own check, 178423c |
| Scan | 8 chains of about equal length | 8 chains of 1,165 to 1,166 flops, one lockup latch | own checks, 178423c |
| Static IR drop | <= 3% per rail | not measured | - |
| DRC and LVS | clean | not run | - |

## Status

The figures above come from commit b7f1a1a and earlier, as each row says.
The block is **not signed off**. The items still failing stand in
`signoff/pending` with their figures.

Closed: the specification, the interface and the review record; the
reference model and its vectors; the full-size RTL with KNEES set from the
first synthesis; the self-checking testbench with all twelve runs passing
and the mutant and coverage bars met; constraints for the func and shift
modes with `signoff run --early` passing; the flow through placement and
scan stitching with its floorplan check; and the project's own checks for
four-state outputs, clock gating, operand isolation, scan shift and, as
estimates, the power ratios.

Routed: detailed routing, fill, antenna repair and the GDS (run 06), with
the sign-off command's placement, macro, grid, routing, antenna, parasitic,
corner and constraint checks passing on it.

Open: the setup misses on the write master's clock-gate enables, the hold
misses from scan_in, the removal misses in shift, the port skew, the clock
buffers over fanout 8, the FIFO SRAM output load and the missing port
buffers (all run 06); the rest of a whole `signoff run` (DRC, LVS, IR drop,
power, gate-level simulation, equivalence); the power ratios, current
density and clock-tree checks on the routed database; the hand-off views;
and the RTL freeze, which will fix the outline. The outline above moves with every change of the synthesized
area until then.

## Tools

The project needs these installed tools:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command; only its verdict SIGNOFF PASS counts as signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis with Yosys |
| OpenROAD | the project's own floorplan, grid, placement, clock tree, routing and final stages |
| Verilator, Icarus Verilog | testbench and the project's own simulations |
| KLayout | GDS streaming and layout pictures |
| IHP SG13G2 PDK (`$PDK_ROOT`) | standard cells and SRAM macros |
| Python 3 with pytest | the reference model and its tests |

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): lock, design, bench and mutants, model tests, the flow through placement with its checks, and `signoff run --early` |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `grt`, `route`, `final` | one flow stage each, from the previous stage's database |
| `make signoff` | every stage to GDS, then the whole `signoff run` and the project's own checks |
| `make checks-rtl`, `checks-placed`, `checks-routed` | the project's own checks, each with its bad-input run |
| `python3 model/make_vectors.py` | regenerates the bench vectors from the reference model |

`build/` is a link to a folder outside the checkout and holds every result.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, physical design, integration notes, design review record |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and vector generator |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks of what `signoff` does not measure |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `tests/` | model tests, `tests/cases/` inputs written by the project |
| `runs/` | table of runs, run records, layout picture and report excerpts |
