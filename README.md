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

The picture is the final GDS of run 13 (frozen RTL of commit b7f1a1a, flow
of commit a52d4d4 with one ECO round): the four line-store SRAMs on the west
half, the tile encoder's row SRAM north-east and the output FIFO SRAM
south-east, with the logic in the channels between them. The block is routed
and checked in full, but **not signed off**.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run behind it. Run 13 was built with the frozen
RTL of commit b7f1a1a (synthesis of run 08) and the designed clock
distribution of commit a52d4d4, and run 13 S is the whole `signoff run` on
its final database, recorded in `runs/signoff.csv`. Runs 16 and 17 and the
tree-stage trials t7 to t10 came later with the flow changes that run 13 S
called for; none of them has had a whole sign-off yet. The run records are in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; setup and clock slew at registers open, data slew at two pins failed (all three now in `signoff/pending`) | run 13 S |
| Setup at the slow corner, func | >= 0 ns at 8.340 ns | -0.604 ns, TNS -0.90 ns, 4 endpoints (enable of a unit clock gate); +0.061 ns in run 16 S | run 13 S; run 16 S |
| Hold, recovery, removal, both modes, slow and fast | >= 0 ns | met (+0.052 ns); run 16 S -0.203 ns at the slow corner on 12 scan paths, its ECO round having been dropped | run 13 S; run 16 S |
| Port skew | within 0.5 ns of the mean at port registers | met | run 13 S |
| Clock slew at registers | 150 ps at the typical corner | 400 ps on 281 of 9,327 pins: **missed** (run 16 S 572 ps); no pin over 200 ps at the slow corner in trial t10 (placement parasitics) | run 13 S; t10 |
| Slew, capacitance, fanout, port buffers | within the limits | 2 pins at 2.513 ns against 2.507 ns: **missed**; capacitance, fanout and port buffers pass | run 13 S |
| DRC (kit decks) | clean | pass | run 13 S |
| LVS | clean | clean (SRAMs as black boxes) | run 13 S |
| Antennas, routing | none | none | run 13 S |
| Static IR drop | <= 3% per rail | 0.049% (0.59 mV) on VDD, 0.053% on VSS | run 13 S |
| Power at full load | for the record | 11.49 mW at typical (sign-off workload window) | run 13 S |
| Current density | within the technology LEF's DCCURRENTDENSITY | 22.9% of the limit at worst (own check) | run 08 layout |
| Idle power | <= 15% of full load | 9.4% (1.03 of 10.90 mW standard-cell power, extracted, typical) | own check, run 13 |
| 960-pixel-line power | <= 62% of full load | 57.0% (6.21 of 10.90 mW) | own check, run 13 |
| Flops behind clock gates | >= 90% | 99.84% | own check, synthesized netlist |
| Operand isolation | no operand toggles while a lane is empty | 0 changes | own check, RTL |
| Clock skew and insertion (own limits) | 0.30 ns, cfg_clk within 0.10 ns of core_clk | extracted: 0.888 ns and -0.303 ns (run 13), 0.688 ns and -0.186 ns (run 16): **missed**; 0.219 ns and +0.010 ns at the tree stage of t10 | own check |
| Throughput | merge_rate_pct 100 | 100 | run 13 S (bench workload) |
| Bench runs, gate-level runs | all pass | every run passes on RTL, the synthesized and the final netlist | run 13 S |
| Equivalence, RTL against netlist | pass | pass | run 13 S |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 90% | run 13 S |
| Line and branch coverage | 90% | 100%, 100% | run 13 S |
| Cells | at most 60,000, planned about 38,000 without buffers and ties and about 50,000 with them | 49,895 synthesized, 38,138 without buffers and ties, KNEES 8 | run 08 |
| Outline | 4:1 rectangle, fixed at RTL freeze | 3,794.88 x 948.78 um die, 3,759.36 x 910.98 um core | run 13 |
| Core utilization | 52% at the start | 51.7% at floorplan | run 13 |
| Scan | 8 chains of about equal length, each shifting end to end | 8 chains of 1,165 to 1,166 flops, one lockup latch (floorplan check); the shift simulation last ran on run 08's netlist | run 13; run 08 |

## Status

The RTL is frozen at commit b7f1a1a, and with it the outline: die
3,794.88 x 948.78 um, core 3,759.36 x 910.98 um, 51.8% core utilization at
floorplan (specification, section 14). The block is **not signed off**.
Every item that the sign-off command or the project's own checks still fail
stands in `signoff/pending` with its figure and cause.

Closed: the specification, interface, verification and review documents;
the reference model and its vectors; the frozen full-size RTL; the
self-checking testbench with every run passing on RTL and on both netlists,
coverage and the mutant bars met; constraints for the func and shift modes;
the flow from synthesis through scan, the designed clock distribution,
routing, ECO rounds judged on their own extraction and the GDS; the hand-off
views (`make views`); and the idle and 960-pixel power targets on a routed,
extracted layout (run 13).

The clock distribution is designed (physical design document, section 10):
both clock pins side by side at the middle of the north edge, an H-tree trunk
to four taps, one leaf tree per clock gate, balance delay below the gates
and ahead of the unit gates, and SRAM clocks set ahead of the registers at
both corners so that the macros' input hold needs no delay cells. Against
run 08 it took full-load power from 17.5 to 10.9 mW and idle from 3.40 to
1.03 mW, the tree stage's hold cells from 3,230 to 484 (t10) and the port
skew miss away.

Open, each in `signoff/pending` with its figure and cause:

- setup -0.604 ns at a unit clock gate's enable (run 13 S). Run 16 puts a
  unit gate's common balance ahead of it and meets setup in sign-off timing
  (+0.061 ns, run 16 S), but misses hold by 0.203 ns at the slow corner on
  scan paths, because its ECO round made setup worse and was dropped and the
  stage then judged hold at the fast corner only (it now judges both);
- clock slew at registers (run 13 S), which the tree stage of trial t10
  removes on placement parasitics (run 17 carries it, not yet signed off);
- data slew 2.513 ns at two pins (run 13 S), which the flow's 0.75 ns slew
  target now repairs;
- the project's own clock skew and cfg_clk offset on the extracted layout
  (0.688 and -0.186 ns in run 16), which are met on placement parasitics but
  not after extraction. The clock tree's estimate is off by -0.25 to
  +0.34 ns per unit against the extraction.

`make signoff` has not run end to end from a clean checkout. The next work
is a whole sign-off of the current flow (run 17 or a clean rebuild), clock
balance that holds after extraction, and the hand-off of release 1.0.

The block is one flat level with no hardened partition inside it, so
sign-off times the whole design at once and no flat-timing script across a
hierarchy is needed.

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
