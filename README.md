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

The picture is the final GDS of run 21, release 1.1's run: the four
line-store SRAMs on the west half, the tile encoder's row SRAM north-east
and the output FIFO SRAM south-east, with the logic in the channels between
them.

## Status

**Release 1.1 is commit 6f12e16, not yet signed off in full.** Run 21 is
`make signoff` from a clean checkout of 6f12e16 (8 threads, empty build).
Its release run, `signoff run --release` on run 21's final database, ended
`SIGNOFF PASS whinchat_hdr: 30 passed` (setup +0.168 ns, hold +0.076 ns,
12.06 mW). The whole `signoff run` inside that `make signoff` (run 21 S,
with the kit's extra DRC rules) and the project's own checks after it were
still running when this was written, so whether `make signoff` exits 0 is
open. Trials of the same flow (t25, whose ECO database run 21 reproduced
byte for byte) passed the project's clock-tree check (core_clk skew
0.291 ns against 0.30 ns, cfg_clk 0.026 ns ahead of core_clk) and the
views read-back at all three corners.

Release 1.0 is commit 66a8447 (a `v1.0` tag was made only in a local
checkout and is not in this repository). Its release run passed the
sign-off, but `make signoff` exited non-zero on two own checks: the
project's clock skew limit (0.431 ns) and the Liberty views' read-back
(up to 0.27 ns optimistic). Release 1.1 closes both on the same frozen
RTL. The tree stage now buffers every gate that drives gates, the clock
balance on the extraction is a stage of make's flow (`make clock-eco`),
the ECO stage repairs SRAM input slew, and the Liberty views carry the 5%
derate (physical design document, sections 10 to 12).

Closed: the specification and its documents; the frozen RTL (b7f1a1a) and
outline; the bench with every run passing on RTL, the synthesized and the
final netlist; coverage and mutant bars; constraints for the func and shift
modes; the flow from synthesis to GDS with a designed clock distribution;
every check of the sign-off; idle and 960-pixel power on the extracted
layout; the LEF abstract and its read-back. Open: run 21's whole sign-off
run and own checks, until its `make signoff` ends.

## Targets and results

Figures from release 1.0's release run (run 20, commit 66a8447; `signoff
run --release`) and the project's own checks on run 20's build, unless a row
names another run. Release 1.1's release run (run 21 R, commit 6f12e16)
read setup +0.168 ns, hold +0.076 ns, 12.06 mW, IR 0.05%, clock slew
124 ps, DRC and LVS clean, mutants 86.7% and 90%, coverage 100% and 100%;
this table takes its figures once run 21's own checks have run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, in the release run and in `make signoff`'s whole run | release run 20; run 20 S |
| Setup at the slow corner, func | >= 0 ns at 8.340 ns | +0.201 ns | release run 20 |
| Hold, both modes, every corner | >= 0 ns | +0.070 ns | release run 20 |
| Port skew | within 0.5 ns of the mean at port registers | met | release run 20 |
| Clock slew at registers | 150 ps at the typical corner | met | release run 20 |
| Slew, capacitance, fanout, port buffers | within the limits | met | release run 20 |
| DRC (kit decks) | clean | clean, with the kit's extra rules in run 20 S (the release bars leave them out) | release run 20; run 20 S |
| LVS | clean | clean (SRAMs as black boxes) | release run 20 |
| Antennas, routing | none | none | release run 20 |
| Static IR drop | <= 3% per rail | 0.05% (0.56 mV VDD, 0.58 mV VSS) | release run 20 |
| Full-load power | for the record | 12.06 mW in the sign-off's workload window; over the project's 12-line window 11.45 mW of standard cells (clock 4.60, registers 5.49, logic 1.35, leakage 0.01 mW) and 0.70 mW of SRAMs | release run 20; own check on run 20 |
| Idle power | <= 15% of full load | 10.8% (1.24 of 11.45 mW) | own check on run 20 |
| 960-pixel-line power | <= 62% of full load | 57.5% (6.59 of 11.45 mW); 57.3% with the three-digit reports of 66a8447 | own check on run 20 |
| Flops behind clock gates | >= 90% | 99.84% | own check on run 20 |
| Operand isolation | no operand toggles while a lane is empty | 0 changes | own check on run 20 |
| Current density | within the technology LEF's DCCURRENTDENSITY | 18.9% of the limit at worst | own check on run 20 |
| Clock skew and insertion (own limits) | 0.30 ns; cfg_clk within 0.10 ns of core_clk | 0.431 ns: **missed**; cfg_clk 0.047 ns ahead: met; 0.277 ns after trial C2 | own check on run 20; trial C2 |
| Views read back | LEF and Liberty as a user reads them; Liberty at most 0.005 ns optimistic and 0.010 ns pessimistic | LEF clean; Liberty +0.0035 ns optimistic at worst, -0.0001 ns pessimistic | own check on views of run 20's final database |
| Throughput | merge_rate_pct 100 | 100 | release run 20 |
| Bench runs, gate-level runs | all pass | 12 runs pass on RTL; 48 runs (12, four register fills) on each netlist | release run 20 |
| Equivalence, RTL against netlist | pass | pass | release run 20 |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 90% | release run 20 |
| Line and branch coverage | 90% | 100%, 100% (3 of 585 points excluded with reason) | release run 20 |
| Cells | at most 60,000 | 49,889 synthesized; about 38,100 without buffers and ties at KNEES 8, against the specification's planned 30,000 (per-unit table in the specification, section 13) | release run 20 |
| Outline | 4:1 rectangle, fixed at RTL freeze | 3,794.88 x 948.78 um die, 3,759.36 x 910.98 um core | release run 20 |
| Core utilization | 52% at the start | 53% after placement, 55% final (cells with SRAMs) | run 20 stage reports |
| Scan | 8 chains of about equal length, each shifting end to end | 8 chains of 1,165 to 1,166 flops, one lockup latch; every chain shifts end to end in simulation | own check on run 20 |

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
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `grt`, `route`, `extract`, `clock-eco`, `eco`, `final` | one flow stage each, from the previous stage's database |
| `make views` | hand-off views: GDS, LEF abstract, netlist, SDC, and late and early Liberty and SPEF at the slow, typical and fast corners |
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
