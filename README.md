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

The picture is the final GDS of run 08 (frozen RTL of commit b7f1a1a, flow of
commit 003c7e7): the four line-store SRAMs on the west half, the tile encoder's row
SRAM north-east and the output FIFO SRAM south-east, with the logic in the
channels between them. The block is routed and checked in full, but **not
signed off**.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run behind it. Run 08 was built from synthesis on
with the frozen RTL of commit b7f1a1a and the flow of commit 003c7e7. Later
commits change the clock distribution, the pins of the clocks and the ECO
stage (runs 12 and 13, see Status). Run 09 is the whole `signoff run` on run 08,
recorded in `runs/signoff.csv`. The own checks ran on the same layout.
The run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | not signed off: setup and port skew fail, every other check of the command passes | run 09 |
| Setup at the slow corner, func | >= 0 ns at 8.340 ns | -0.524 ns, TNS -3.31 ns, 15 endpoints (output FIFO write data) | run 09 |
| Hold, recovery, removal, both modes, slow and fast | >= 0 ns | met | run 09 |
| Port skew | within 0.5 ns of the mean at port registers | 0.534 ns at one scan chain head (core_clk, slow) | run 09 |
| Clock slew, slew, capacitance, fanout, port buffers | within the limits | pass | run 09 |
| DRC (kit decks) | clean | 0 markers in the main, extra, front, back and wells decks (SRAMs as black boxes, density not checked) | run 09 |
| LVS | clean | clean (SRAMs as black boxes) | run 09 |
| Antennas, router check | none | none | run 09 |
| Static IR drop | <= 3% per rail | 0.09% (1.08 mV) on VDD, 0.07% on VSS | run 09 |
| Current density | within the technology LEF's DCCURRENTDENSITY | 22.9% of the limit at worst (own check) | run 08 layout |
| Power at full load | for the record | 18.10 mW at typical, 10.44 mW of it in the clock tree (sign-off workload window) | run 09 |
| Idle power | <= 15% of full load | 19.4% (3.40 of 17.50 mW, extracted, typical): **missed**; 10.0% (1.11 of 11.10 mW) on the designed tree at the tree stage, placement parasitics | own check, run 08 layout; run 12 tree stage |
| 960-pixel-line power | <= 62% of full load | 61.3% (extracted, typical); 57.4% on the designed tree at the tree stage | own check, run 08 layout; run 12 tree stage |
| Flops behind clock gates | >= 90% | 99.84% | own check, synthesized netlist |
| Operand isolation | no operand toggles while a lane is empty | 0 changes | own check, RTL |
| Clock skew and insertion (own limits) | 0.30 ns, cfg_clk within 0.10 ns of core_clk | 1.17 ns, +0.41 ns: **missed**; 0.48 ns, -0.02 ns on the designed tree at the tree stage | own check, run 08 layout; run 12 tree stage |
| Throughput | merge_rate_pct 100 | 100 | run 09 (bench workload) |
| Bench runs, gate-level runs | all pass | 12 of 12 on RTL, every run passes on the synthesized and the final netlist | run 09 |
| Equivalence, RTL against netlist | pass | pass | run 09 |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 90% | run 09 |
| Line and branch coverage | 90% | 100%, 100% | run 09 |
| Cells | at most 60,000, planned about 38,000 without buffers and ties and about 50,000 with them | 49,895 synthesized, 38,138 without buffers and ties, KNEES 8 | run 08 |
| Outline | 4:1 rectangle, fixed at RTL freeze | 3,794.88 x 948.78 um die, 3,759.36 x 910.98 um core | run 08 |
| Core utilization | 52% at the start | 51.79% at floorplan, 59% routed with SRAMs | run 08 |
| Scan | 8 chains of about equal length, each shifting end to end | 8 chains of 1,165 to 1,166 flops, one lockup latch; 96 bits through each chain on the final netlist (own check) | run 08 |

## Status

The RTL is frozen at commit b7f1a1a, and with it the outline: die
3,794.88 x 948.78 um, core 3,759.36 x 910.98 um, 51.8% core utilization at
floorplan (specification, section 14). The block is **not signed off**.
Every item that the sign-off command or the project's own checks still fail
stands in `signoff/pending` with its figure and cause.

Closed: the specification, interface, verification and review documents;
the reference model and its vectors; the frozen full-size RTL; the
self-checking testbench with all twelve runs passing on RTL and on both
netlists, coverage at 100% and the mutant bars met (the verification
document gives the simulations and reasons for the six survivors); constraints for the func and shift modes; the flow from synthesis
through scan, clock trees, routing, an ECO round on the extracted layout and
the GDS; the hand-off views (`make views`); and a whole `signoff run` on the
routed layout, in which every check passes except setup and port skew.

Open, each in `signoff/pending` with its figure and cause:

- setup -0.524 ns on the output FIFO's write data, from hold delay cells on
  the shared write-data mux and a weak buffer that the ECO added;
- port skew 0.534 ns (limit 0.5) at one scan chain head on a gated branch;
- idle power at 19.4% of full load (limit 15%), almost all of it in the
  clock tree, whose buffers are all sg13g2_buf_16;
- the project's own clock skew and insertion limits (1.17 ns and +0.41 ns).

Since runs 08 and 09 the clock distribution has been designed instead of
left to the tree builder (physical design document, section 10): both clock
pins side by side at the middle of the north edge, an H-tree trunk to four
taps, one leaf tree per clock gate, balance delay below the gates and SRAM
clocks set ahead of the registers at both corners. Run 12 rebuilt the frozen
RTL from the floorplan with it. At the tree stage, on placement parasitics,
the project's power check gave idle at 10.0% and 960-pixel lines at 57.4% of
full load (11.1 mW), and its clock-tree check a register spread of 0.48 ns
(own limit 0.30 ns) with cfg_clk 0.02 ns ahead of core_clk. Its global route
had no overflow but lost setup (-1.20 ns) to hold delay cells at the output
FIFO, because the SRAM clock lead had been set at the slow corner only. The
tree stage now sets that lead at both corners, and run 13 rebuilds from it.
Neither run is routed in detail or signed off, so the sign-off figures above
stay those of runs 08 and 09. ECO rounds are now judged on their own
extraction and stop when one gains nothing (`flow/eco.sh`).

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
