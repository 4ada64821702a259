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

The picture is the final layout of run 25, release 1.4's design (RTL of
commit c8d3d33, flow of commit aa45cbd): the four
line-store SRAMs on the west half, the tile encoder's row SRAM north-east
and the output FIFO SRAM south-east, with the logic in the channels between
them.

## Status

**Release 1.4 (antenna diodes at the SRAMs) is signed off: `make signoff`
of commit 9220d0e exited 0 and the release run passed.** Without diodes
at the SRAMs the layout breaks the kit's cumulative antenna rule on two
nets into line store 1 (A_ADDR[4] and A_ADDR[5], ratios 254.9 and 222.5
against 200 from Metal4 up, read on run 25 A, a rebuild of commit c978ae6
at 7 threads), which neither the sign-off's antenna check nor the kit's
antenna deck as installed shows, since the SRAM abstract hides the macro's
own metal and gates. The flow now
places a diode beside every SRAM input that logic drives and every gate
that an SRAM output drives, and keeps them through the ECO stages
(`flow/macro_diodes.tcl`, physical design document section 11.3). Two own
checks were added to `make signoff`: the kit's antenna deck read strictly
on the final GDS (`make check-antenna-strict`, about 13 minutes), and the
diodes on the final database (`make check-macro-diodes`), each seen to fail
on bad inputs.

Run 25 is `make final` of commit aa45cbd at 8 threads from an empty build
folder. Its figures were recorded into `runs/signoff.csv` by a partial
sign-off run with `--record` (commit 9220d0e). `make signoff NUM_CORES=8`
from a clean checkout of 9220d0e on a copy of run 25's build (no stage
rebuilt) ran the whole sign-off (run 25 S, `runs/21_whole_signoff_25S.txt`),
which ended `SIGNOFF PASS whinchat_hdr: 30 passed; not applicable: frozen,
rebuilt, levels, faults` with the kit's extra DRC rules (862 rules), and
every own check after it passed and rejected its bad input
(`runs/21_own_checks_run25.txt`). `make` exited 0. The release run,
`signoff run --release` from another clean checkout of 9220d0e on another
copy of the build (run 25 R, `runs/21_release_run_25R.txt`), ended with the
same verdict: **power_mw 10.341 mW** (goal at most 10.85 mW), setup
+0.199 ns, hold +0.067 ns, clock slew at registers 125.3 ps (limit 150 ps),
mutants 26 of 30 and 17 of 20 with the sign-off bench alone. CI (`.ci/run`
with an empty HOME, which runs `make test`, now with the strict reading's
bad-input run `make check-antenna-strict-fault`) passed on commit 4a9ccb6
in about 12 minutes; later commits change documents only.

Release 1.3 (commit f7b5d23), 1.2 (commit f49e410) and 1.1 were signed off;
their figures are in `doc/release_notes.rst`. Their flows place no
diodes at the SRAMs, and their own layouts were not read strictly for
antennas; release 1.2's RTL also breaks four rules of the specification
that release 1.3 mended.

Thin margins and weaknesses, each with its figure: the strict antenna
reading of run 25 lists one logic net (net25858, three gates of
sg13g2_buf_4 wire25869) at a ratio of 200.2, over the kit's 200 and within
the 220 that the check lets stand; the flow places no diode for such logic
nets, so another route can bring more, and only the check sees them. The
release mutant bar still has no margin (26 of 30 with the sign-off bench
alone; 28 of 30 with the extra benches). The Liberty views have no slew
axis.

Closed: the specification and its documents; the RTL of release 1.3
(c8d3d33) and the frozen outline; the bench with every run passing on RTL,
the synthesized and the final netlist; coverage and mutant bars; the flow
from synthesis to GDS; release 1.4's `make signoff` and release run on run
25; CI on commit 4a9ccb6. Open: nothing of release 1.4's targets; the
thin margins and weaknesses above stay listed.

## Targets and results

Figures of release 1.4's build (run 25) from its release run (run 25 R:
`signoff run --release` from a clean checkout of commit 9220d0e on run
25's build) and from the project's own checks in `make signoff` of the
same commit on the same build (all passing, each bad input rejected),
unless a row names another run. `runs/signoff.csv` holds run 25's figures.
Earlier releases' figures are in `doc/release_notes.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, in the release run and in `make signoff`'s whole run | 25 R; 25 S |
| Full-load power | power_mw at most 10.85 mW | 10.341 mW in the sign-off's workload window (release 1.3: 10.406 mW); over the project's 12-line window 9.717 mW of standard cells (clock 3.10, registers 5.27, logic 1.33, leakage 0.01 mW) and 0.70 mW of SRAMs | 25 R; own check |
| Setup at the slow corner, func | >= 0 ns at 8.340 ns | +0.199 ns | 25 R |
| Hold, both modes, every corner | >= 0 ns | +0.067 ns | 25 R |
| Port skew | within 0.5 ns of the mean at port registers (1.2 ns in shift) | 0.103 ns at worst (core_clk, slow); 0.162 ns in shift | 25 R |
| Clock slew at registers | 150 ps at the typical corner | 125.3 ps | 25 R |
| Slew, capacitance, fanout, port buffers | within the limits | met | 25 R |
| DRC (kit decks) | clean | clean, with the kit's extra rules in run 25 S (862 rules; the release bars run 590); density not checked | 25 R; 25 S |
| LVS | clean | clean (SRAMs as black boxes) | 25 R |
| Antennas, routing | none | none | 25 R |
| Antennas in the GDS, the kit's deck read strictly, SRAMs' own metal and gates included | the kit's limit, a ratio of 200; a ratio up to 220 may stand | none over 220; one logic net (net25858, 3 gates) at 200.2, over 200, stands (physical design document, 11.3) | own check (run 25 S) |
| Diodes at the SRAMs | one beside each SRAM input driven by logic and each gate an SRAM output drives | 381 SRAM inputs within 27.91 um, 304 gates within 10.13 um; 1,321 tied inputs without | own check |
| Static IR drop | <= 3% per rail | 0.040% (0.48 mV VDD), 0.038% (0.46 mV VSS) | 25 R |
| Idle power | <= 15% of full load | 10.5% (1.024 of 9.717 mW) | own check |
| 960-pixel-line power | <= 62% of full load | 57.7% (5.605 of 9.717 mW) | own check |
| Flops behind clock gates | >= 90% | 99.84% | own check |
| Operand isolation | no operand toggles while a lane is empty | 0 changes | own check |
| Current density | within the technology LEF's DCCURRENTDENSITY | 17.2% of the limit at worst (VSS, Metal1), 0 segments over | own check |
| Clock skew and insertion (own limits) | 0.30 ns; cfg_clk within 0.10 ns of core_clk | 0.268 ns at a mean insertion of 3.457 ns; cfg_clk 0.035 ns ahead of core_clk | own check |
| Views read back | LEF and Liberty as a user reads them; Liberty at most 0.005 ns optimistic and 0.010 ns pessimistic | LEF clean; Liberty at most 0.0018 ns optimistic and 0.0001 ns pessimistic, every port and both resets compared at all three corners | own check |
| Throughput | merge_rate_pct 100 | 100 | 25 R |
| Bench runs, gate-level runs | all pass | 12 runs pass on RTL; every run on each netlist from three random starts and all ones (24 items) | 25 R |
| Equivalence, RTL against netlist | pass | pass (scan_en = 0) | 25 R |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7% and 85% with the sign-off bench alone (release bars); 93.3% and 100% with the extra benches | 25 R; 25 S |
| Line and branch coverage | 90% | 100% of lines and branches (3 points excluded with reason) | 25 R |
| Cells | at most 60,000 | 50,121 synthesized | 25 R |
| Outline | 4:1 rectangle, fixed at RTL freeze | 3,794.88 x 948.78 um die, 3,759.36 x 910.98 um core | 25 R |
| Core utilization | 52% at the start | 54% final (cells with SRAMs) | 25 R |
| Scan | 8 chains of about equal length, each shifting end to end | 8 chains of 1,165 to 1,166 flops, one lockup latch; on the final database every chain holds its stitched order and shifts end to end in simulation | own checks on the final database (`check-chains-final`, `check-scan-shift-final`) |

In run 24 the sign-off read the worst path 0.14 ns better than the flow's
own extraction did (0.19 ns in run 22), so the flow's judgement was the
pessimistic one; run 25's worst paths were not compared.

## Tools

The project needs these installed tools:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command; only its verdict SIGNOFF PASS counts as signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis with Yosys |
| OpenROAD | the project's own floorplan, grid, placement, scan, clock tree, routing, extraction, ECO, final and view stages |
| Verilator, Icarus Verilog | testbench and the project's own simulations |
| KLayout | GDS streaming, layout pictures, and the kit's antenna deck read strictly |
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
| `make check-antenna-strict` | the kit's antenna deck on the final GDS with the edits of `scripts/antenna_strict.sh` (about 13 minutes; part of `checks-routed`) |
| `make check-macro-diodes` | a diode beside every SRAM input driven by logic and every gate an SRAM output drives, on the final database (part of `checks-routed`) |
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
