# whinchat-hdr

whinchat-hdr is a two-exposure HDR line merger, compander and tile-compressing
frame writer for an automotive camera SoC, one instance per camera. It merges
the long and short exposures of a 1920 x 1280 Bayer sensor into 18-bit linear
pixels, compands them to 12 bits with programmable knees, codes them as tiles
of 32 pixels by one row pair (left prediction, Rice codes with an escape) and
writes the tiles and a length record per row pair to a frame buffer over
AXI4. It is hardened as one flat block, `whinchat_hdr`, in IHP SG13G2 at
119.9 MHz (core_clk 8.340 ns), with six single-port SRAMs.

![Routed layout of whinchat_hdr](runs/layout_final.png)

The picture is the final GDS of run 18: the four line-store SRAMs on the
west half, the tile encoder's row SRAM north-east and the output FIFO SRAM
south-east, with the logic in the channels between them.

## Status

**Not signed off yet.** Three whole runs of `make signoff` from clean
checkouts stand behind the figures below:

- run 18 (commit af95e78): setup missed by 0.031 ns at two endpoints, every
  other check of the sign-off passed (DRC and LVS among them), and the
  record and two stale pending rows failed (run 18 S);
- run 19 (commit 5bc7ab1, the ECO stage that estimates changed nets on
  placement): `SIGNOFF FAIL: 29 passed; failed: record`. Setup +0.201 ns
  and hold +0.070 ns are met, and every check passed but the record, which
  still held run 13 S's figures (run 19 S);
- run 20 (commit 66a8447, the same flow with the record of ECO trial E2's
  figures, which run 19 reproduced): the release run, in progress when
  this was written. The release notes (`doc/release_notes.rst`) follow
  its verdict.

Open, each with its figure and cause in `signoff/pending`:

- the project's own clock-tree limit on the extracted layout: core_clk
  register skew 0.446 ns against 0.30 ns (cfg_clk within 0.047 ns of
  core_clk passes), because the tree stage balances on placement estimates
  that read every leaf net 0.04 to 0.29 ns late. A balance round on the
  extraction (`flow/clock_eco.tcl`, trial C2) brought it to 0.277 ns and is
  not yet a stage of the flow;
- the Liberty views are optimistic at the ports by up to 0.27 ns at the slow
  corner against the netlist with its SPEF (`make check-views`); the
  integration notes, section 10, give the margin to keep, or the ports are
  timed flat.

Closed: the specification and its documents; the frozen RTL (b7f1a1a) and
outline; the bench with every run passing on RTL, the synthesized and the
final netlist; coverage and mutant bars; constraints for the func and shift
modes; the flow from synthesis to GDS with a designed clock distribution;
setup, hold, clock slew, port skew, electrical limits, DRC, LVS, antennas
and IR drop in the sign-off; idle and 960-pixel power on the extracted
layout; the hand-off views and the read-back of the LEF abstract.

## Targets and results

Figures from run 19 S (whole sign-off of run 19, commit 5bc7ab1) and the
project's own checks on run 18, whose layout differs from run 19's only by
the 47 cells of run 19's ECO round, unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 29 checks passed, the record failed (run 13 S's figures in `runs/signoff.csv`); see Status | run 19 S |
| Setup at the slow corner, func | >= 0 ns at 8.340 ns | +0.201 ns | run 19 S |
| Hold, both modes, every corner | >= 0 ns | +0.070 ns | run 19 S |
| Port skew | within 0.5 ns of the mean at port registers | met | run 19 S |
| Clock slew at registers | 150 ps at the typical corner | met | run 19 S |
| Slew, capacitance, fanout, port buffers | within the limits | met | run 19 S |
| DRC (kit decks) | clean | clean | run 19 S |
| LVS | clean | clean (SRAMs as black boxes) | run 19 S |
| Antennas, routing | none | none | run 19 S |
| Static IR drop | <= 3% per rail | 0.05% (0.56 mV VDD, 0.58 mV VSS) | run 19 S |
| Full-load power | for the record | 12.06 mW in the sign-off's workload window; 11.40 mW standard cells and 0.70 mW SRAMs over the project's 12-line window: clock 4.60, registers 5.49, logic 1.35, leakage 0.01 mW | run 19 S; own check, run 18 |
| Idle power | <= 15% of full load | 10.9% (1.24 of 11.40 mW) | own check, run 18 |
| 960-pixel-line power | <= 62% of full load | 57.8% (6.59 of 11.40 mW) | own check, run 18 |
| Flops behind clock gates | >= 90% | 99.84% | own check, synthesized netlist |
| Operand isolation | no operand toggles while a lane is empty | 0 changes | own check, RTL |
| Current density | within the technology LEF's DCCURRENTDENSITY | 18.9% of the limit at worst | own check, run 18 |
| Clock skew and insertion (own limits) | 0.30 ns; cfg_clk within 0.10 ns of core_clk | 0.446 ns: **missed**; cfg_clk 0.047 ns ahead: met; 0.277 ns after trial C2 | own check, run 18; trial C2 |
| Throughput | merge_rate_pct 100 | 100 | run 19 S |
| Bench runs, gate-level runs | all pass | 12 runs pass on RTL; 48 runs (12, four register fills) on each netlist | run 19 S |
| Equivalence, RTL against netlist | pass | pass | run 19 S |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 90% | run 19 S |
| Line and branch coverage | 90% | 100%, 100% (3 of 585 points excluded with reason) | run 19 S |
| Cells | at most 60,000 | 49,889 synthesized; about 38,100 without buffers and ties at KNEES 8, against the specification's planned 30,000 (per-unit table in the specification, section 13) | run 19 |
| Outline | 4:1 rectangle, fixed at RTL freeze | 3,794.88 x 948.78 um die, 3,759.36 x 910.98 um core | run 19 |
| Core utilization | 52% at the start | 53% after placement, 55% final (cells with SRAMs) | run 18 |
| Scan | 8 chains of about equal length, each shifting end to end | 8 chains of 1,165 to 1,166 flops, one lockup latch; every chain shifts end to end in simulation | own checks, run 18 |

The sign-off reads the worst path 0.17 ns better than the flow's own
extraction does, so the flow's judgement is the pessimistic one.

## Tools

The project needs these installed tools:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command; only its verdict SIGNOFF PASS counts as signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis with Yosys |
| OpenROAD | the project's own floorplan, grid, placement, scan, clock tree, routing, extraction, ECO, final and view stages |
| Verilator, Icarus Verilog | testbench and the project's own simulations |
| KLayout | GDS streaming and layout pictures |
| IHP SG13G2 PDK (`$PDK_ROOT`) | standard cells and SRAM macros |
| Python 3 with pytest | the reference model and its tests |

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): lock, design, bench, coverage and mutants, model tests, the flow through scan stitching with its checks, and `signoff run --early` |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `grt`, `route`, `extract`, `eco`, `final` | one flow stage each, from the previous stage's database |
| `make views` | hand-off views: GDS, LEF abstract, netlist, SDC, and Liberty and SPEF at the slow, typical and fast corners |
| `make signoff` | every stage to GDS, then the whole `signoff run` and the project's own checks |
| `make checks-rtl`, `checks-placed`, `checks-routed` | the project's own checks, each with its bad-input run |
| `make check-views` | the views read back: LEF abstract in a fresh database, Liberty views against the netlist and SPEF (part of `checks-routed`) |
| `python3 model/make_vectors.py` | regenerates the bench vectors from the reference model |

`build/` holds every result. A stage is rebuilt when the content of its
inputs changes, not their dates.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, physical design, verification, integration notes, design review record |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and vector generator |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks of what `signoff` does not measure |
| `signoff/` | sign-off configuration, locked limits, the pending list and the record of whole runs |
| `tests/` | model tests, `tests/cases/` inputs written by the project |
| `runs/` | table of runs, run records, layout picture and report excerpts |
