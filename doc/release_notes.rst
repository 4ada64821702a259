.. ------------------------------------------------------------------
.. release_notes.rst: releases of whinchat_hdr
.. ------------------------------------------------------------------

==========================
whinchat-hdr release notes
==========================

1 Release 1.4
=============

Release 1.4 repairs the layout's antennas at the SRAMs, with every target
of release 1.3 kept. The RTL is that of commit c8d3d33, as in release 1.3,
and the outline that of release 1.1. The flow is that of commit aa45cbd,
and the design and figures are those of commit 9220d0e. Its layout is run
25 (``runs/21_sram_antennas.rst``).

1.1 Changes from release 1.3
----------------------------

==================================  ===============================================
Change                              Reason
==================================  ===============================================
A diode (sg13g2_antennanp) beside   Release 1.3's flow, rebuilt as run 25 A, breaks
each SRAM input that logic drives   the kit's cumulative antenna rule on line store
and each gate an SRAM output        1's A_ADDR[4] and A_ADDR[5] (ratios 254.9 and
drives, kept through the ECO        222.5 against 200), which neither the sign-off
stages                              nor the kit's deck as installed shows
Own checks: the kit's antenna deck  The sign-off's antenna check does not see the
read strictly on the final GDS,     SRAMs' own metal and gates
and the diodes on the database
==================================  ===============================================

1.2 Verdict
-----------

``make signoff NUM_CORES=8`` from a clean checkout of 9220d0e on run 25's
build (no stage rebuilt) ran its whole sign-off (run 25 S), which ended::

    SIGNOFF PASS whinchat_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the kit's extra DRC rules (862 rules), and its own checks after it all
passed, each rejecting its bad input; ``make signoff`` exited 0. The
release run from another clean checkout of the same commit on a copy of
the same build (run 25 R) ended with the same verdict: power_mw 10.341 mW
(goal at most 10.85 mW), setup +0.199 ns and hold +0.067 ns (both modes,
every corner), clock slew at registers 125.3 ps at the typical corner
(limit 150 ps), port skew 0.103 ns at worst in the functional mode (0.162 ns
in shift, against 1.2 ns), static IR drop 0.040% on VDD and
0.038% on VSS, DRC (590 rules) and LVS clean, coverage 100%, mutants 26 of
30 and 17 of 20 with the sign-off bench alone. Neither run checked density.
Release 1.4 is signed off.

==============================  ==================================================
Own check                       Run 25
==============================  ==================================================
Antennas, strict reading        no marker over 220; 3 gates of one logic net at
                                200.2 stand (physical design document, 11.3)
SRAM diodes on the database     381 SRAM inputs within 27.91 um, 304 gates within
                                10.13 um
Clock skew, core_clk            0.268 ns over 9,215 registers (limit 0.30 ns)
cfg_clk against core_clk        0.035 ns ahead (limit 0.10 ns)
Idle power                      10.5% of full load (limit 15%)
960-pixel-line power            57.7% of full load (limit 62%)
Clock-gating share              99.84% of 9,326 flops
Current density                 17.2% of the limit at worst
Views read-back                 LEF clean; Liberty at most 0.0018 ns optimistic
Scan chains, final database     8 chains traced in stitched order, each shifts
                                end to end
Four-state, isolation           pass
==============================  ==================================================

2 Release 1.3
=============

Release 1.3 repairs four rules of the specification that release 1.2 broke
at its ports, with every target of release 1.2 kept. The design is that of
commit f7b5d23: the RTL of commit c8d3d33, the outline of release 1.1, and
the flow of commit 681a30f. Its layout is run 24
(``runs/20_rtl_repairs.rst``).

2.1 Changes from release 1.2
----------------------------

The following table lists what changed and why.

===============================  ==================================================
Change                           Reason
===============================  ==================================================
A closed slot is committed       A pair of at most 12 bits a pixel was dropped
behind a slot burst only once    after one WREADY stall of 24 to 40 cycles
that burst has loaded its last   (specification, section 9.4)
beat
A fresh burst waits while the    A resent pair's first pass could land over its
oldest backlog burst belongs to  second (sections 8.6 and 9.2)
an older pass
AXI4-Lite acknowledges load      An access cut by a core reset in the cycle before
only while core_rst_n is high,   it completed was answered OKAY, a read with 0
and knee_rdata has no reset      (section 3.2)
write_issue needs BVALID low     A write answered SLVERR was applied once BREADY
                                 rose after the slave's view of a short reset
Clock balance: spread leaf nets  The repairs' layout (run 23) came out at 0.452 ns
split, late leaf nets lose       of skew and 181 ps of clock slew at two line-store
stages, three passes             registers
Chain trace and scan shift on    The chains were checked only on the scan-stage
the final database               database, before hold repair and the ECOs
===============================  ==================================================

The specification now also states the write-response latency of the
no-overflow guarantee (220 cycles), the burst order between passes, and the
rules of section 3.2 for a completed access.

2.2 Figures
-----------

A partial sign-off run with ``--record`` on run 24's final layout (timing,
bench, power, routing, size and placement) passed its 13 checks and wrote
``runs/signoff.csv`` (commit f7b5d23): power_mw 10.406 mW against the
goal's 10.85 mW (release 1.2: 10.402 mW), setup +0.249 ns, hold +0.070 ns,
clock slew at registers 125.7 ps at the typical corner, port skew
0.130 ns, 50,121 synthesized cells, cell area 1,015,700 um2 without the
SRAMs, wire length 3.60 m. The project's clock-tree script on the final
layout's slow extraction read core_clk skew 0.297 ns over 9,215 registers
(limit 0.30 ns), mean insertion delay 3.505 ns, and cfg_clk 0.047 ns ahead
of core_clk (limit 0.10 ns).

2.3 Verdict
-----------

The release run, ``signoff run --release`` from a clean checkout of
f7b5d23 on run 24's build (run 24 R), ended::

    SIGNOFF PASS whinchat_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

with power_mw 10.406 mW (goal at most 10.85 mW), setup +0.249 ns and hold
+0.070 ns (both modes, every corner), clock slew at registers 125.7 ps at
the typical corner (limit 150 ps), port skew 0.130 ns at worst, static IR
drop 0.041% on VDD and 0.039% on VSS, DRC (590 rules) and LVS clean, line
and branch coverage 100%, and mutants 26 of 30 (86.7%) and 17 of 20 (85%)
with the sign-off bench alone.

``make signoff NUM_CORES=10`` from the same clean checkout, on the same
build folder (no stage rebuilt), ran its whole sign-off (run 24 S), which
ended with the same verdict with the kit's extra DRC rules (862 rules) and
mutants 28 of 30 and 20 of 20 with the extra benches. Its own checks after
it all passed, and each rejected its bad input, and ``make signoff``
exited 0. Neither run checked density. Release 1.3 is signed off.

==============================  ==================================================
Own check                       Run 24
==============================  ==================================================
Clock skew, core_clk            0.297 ns over 9,215 registers (limit 0.30 ns)
cfg_clk against core_clk        0.047 ns ahead (limit 0.10 ns)
Idle power                      10.5% of full load (limit 15%)
960-pixel-line power            57.7% of full load (limit 62%)
Clock-gating share              99.84% of 9,326 flops
Current density                 17.4% of the limit at worst
Views read-back                 LEF clean; Liberty at most 0.0020 ns optimistic
Scan chains, final database     8 chains traced in stitched order, each shifts
                                end to end
Four-state, isolation           pass
==============================  ==================================================

3 Release 1.2
=============

Release 1.2 recovers power. The specification's limits add a goal of at
most 10.85 mW for power_mw, 10% below release 1.1's 12.06 mW, with every
target of release 1.1 kept. The design is that of commit 5c9c42b: the RTL
of commit fafe24f, the outline of release 1.1, and the flow of commit
6e66fd8. Its layout is run 22 (``runs/19_power_recovery.rst``).

3.1 Changes from release 1.1
----------------------------

The following table lists what changed and why.

===============================  ==================================================
Change                           Reason
===============================  ==================================================
Ten clock gates with tighter     Twelve gates were open in cycles in which none of
enables; seven new gates for     their registers could change (open-cycle table of
the registers that unit gates    release 1.1); each changed module is proved equal
clocked directly                 to release 1.1's
Clusters of eight by place in    The tool's balanced trees took 3,234 buffers for
place of the tool's tree         about 9,600 sinks, 3.25 mW of 11.45 mW with the
builder; leaf buffers sized by   gate-output buffers; the clusters take 1,512
slew from sg13g2_buf_2
sg13g2_buf_8 trunk in place of   The trunk's 940 um runs need no more; 0.08 mW of
sg13g2_buf_16                    ungated power
Every balance round rounds down  Rounding to the nearest put a stage on every leaf
                                 net 0.07 ns early
Clock balance on the extraction  One pass left core_clk skew at 0.350 ns, because
in two passes, the need counted  its stages gave less than counted and its
at 0.7 of the stage delay        rerouting moved other leaf nets
Extra bench ``line_cut_tb``      It catches the one mutant of the new enables that
                                 the other benches leave alive
===============================  ==================================================

3.2 Figures
-----------

A partial sign-off run with ``--record`` on run 22's final layout (timing,
bench, power, routing, size and placement) passed its 13 checks and wrote
``runs/signoff.csv``: power_mw 10.402 mW against the goal's 10.85 mW
(release 1.1: 12.063 mW), setup +0.243 ns, hold +0.072 ns, 50,258
synthesized cells, cell area 1,009,000 um2 without the SRAMs, wire length
3.60 m. The project's clock-tree script on the final layout's slow
extraction read core_clk skew 0.278 ns over 9,215 registers (limit
0.30 ns), mean insertion delay 3.401 ns, and cfg_clk 0.002 ns behind
core_clk (limit 0.10 ns). The mean insertion delay rose from about 3.0 ns in
release 1.1, because the clusters of eight reach their registers later
than the builder's trees did, and the skew margin grew from 0.009 to
0.022 ns.

3.3 Verdict
-----------

The release run, ``signoff run --release`` from a clean checkout of
5c9c42b on run 22's build (run 22 R), ended::

    SIGNOFF PASS whinchat_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

with power_mw 10.402 mW (goal at most 10.85 mW), setup +0.243 ns and hold
+0.072 ns (both modes, every corner), clock slew at registers 132.8 ps at
the typical corner (limit 150 ps), port skew 0.122 ns at worst, static IR
drop 0.046% on VDD and 0.038% on VSS, DRC (590 rules) and LVS clean, line
and branch coverage 100% (1,079 lines, 419 branches), and mutants 26 of 30
(86.7%) and 17 of 20 (85%) with the sign-off bench alone. The control
survivors are 97 (caught by the extra bench ``line_cut_tb``), 98 and 104.

The project's own checks were run on the same build with ``make -k
checks-routed checks-rtl checks-placed``. All passed, and each rejected its
bad input:

==============================  ==================================================
Own check                       Run 22
==============================  ==================================================
Clock skew, core_clk            0.278 ns over 9,215 registers (limit 0.30 ns)
cfg_clk against core_clk        0.002 ns behind (limit 0.10 ns)
Idle power                      10.0% of full load (limit 15%)
960-pixel-line power            57.4% of full load (limit 62%)
Clock-gating share              99.84% of 9,326 flops
Current density                 16.7% of the limit at worst
Views read-back                 LEF clean; Liberty at most 0.0020 ns optimistic,
                                every port and both resets at all three corners
Four-state, isolation, scan     pass
==============================  ==================================================

``make signoff`` from the same clean checkout, on the same build folder
(every stage's inputs equal, so no stage was rebuilt), ran its whole
sign-off (run 22 S), which ended ``SIGNOFF PASS whinchat_hdr: 30 passed``
with the kit's extra DRC rules (862 rules in 6,336 s) and mutants 28 of 30
and 20 of 20 with the extra benches. Its own checks after it all passed,
and ``make signoff`` exited 0. Release 1.2 is signed off.

4 Release 1.1
=============

Release 1.1 is commit 6f12e16: the frozen RTL of commit b7f1a1a, the frozen
outline (die 3,794.88 x 948.78 um), and the flow, views, testbench and
record of figures of that commit. Later commits add run records and
documents only. No tag marks it in this repository.

The release run is run 21: ``make signoff`` from a clean checkout of
6f12e16 with an empty build folder at 8 threads, and ``signoff run
--release`` on the same final database, started once ``make signoff`` had
begun its own sign-off run.

4.1 Changes from release 1.0
----------------------------

The following table lists what changed and why.

===============================  ==================================================
Change                           Reason
===============================  ==================================================
Every clock gate that drives     u_compander1's unit gate drove its eight loads
gates drives an sg13g2_buf_8     itself at 0.81 ns of slew and was the late tail of
first (tree stage)               the extracted skew
Clock balance on the extraction  The tree stage's estimate differs from the
(``make clock-eco``), both       extraction by leaf net, and release 1.0 missed the
clocks, window 0.27 ns           project's 0.30 ns skew limit (0.431 ns)
SRAM input slew repair in the    A trial layout failed the sign-off's slew check at
ECO stage                        an SRAM data input (0.601 ns against 0.5952 ns)
Liberty views carry the 5%       Release 1.0's views were up to 0.27 ns optimistic
derate in their check arcs,      at the ports, and the resets were not compared
early and late views, recovery
arcs for the resets
Extra bench with monitors on     Four surviving mutants change only clock gating
the tile encoder's unit gate     or the backlog SRAM's use, which the
and the backlog SRAM             microarchitecture now specifies
===============================  ==================================================

4.2 Verdict
-----------

The release run ended::

    SIGNOFF PASS whinchat_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

with these figures: setup +0.168 ns and hold +0.076 ns (both modes, every
corner), 12.06 mW at the typical corner in the sign-off's workload window,
49,889 synthesized cells, cell area 1,028,700 um2 without the SRAMs, wire
length 3.71 m, static IR drop 0.05% on each rail, clock slew at registers
124 ps at the typical corner, mutants 86.7% of all and 90% in control
logic (the release counts the sign-off bench alone), line and branch
coverage 100%. The release bars leave out the kit's extra DRC rules for a
block of over 10,000 cells, which ``make signoff``'s own whole run (run
21 S) runs. That run ended ``SIGNOFF PASS whinchat_hdr: 30 passed`` too (DRC
with 862 rules in 6,085 s), with mutants at 93.3% and 100% with the extra
bench. Neither run checked density (integration notes, section 1).

``make signoff`` exited 0. The project's own checks after its sign-off run
all passed, and each rejected its bad input:

==============================  ==================================================
Own check                       Run 21
==============================  ==================================================
Clock skew, core_clk            0.291 ns over 9,215 registers (limit 0.30 ns)
cfg_clk against core_clk        0.026 ns ahead (limit 0.10 ns)
Idle power                      10.1% of full load (limit 15%)
960-pixel-line power            57.2% of full load (limit 62%)
Clock-gating share              99.84% of 9,326 flops
Current density                 20.1% of the limit at worst
Views read-back                 LEF clean; Liberty at most 0.0036 ns optimistic,
                                every port and both resets at all three corners
Four-state, isolation, scan     pass
==============================  ==================================================

5 Pending
=========

``tb/pending``, the project's only pending list, is empty. The margins that remained thin in release 1.1 are the clock
skew limit (0.009 ns), the inputs' optimism in the Liberty views (0.0036 ns
of the read-back's 0.005 ns), which have no slew axis, and the
all-mutants bar at a release (26 of 30 against 26, with two survivors
whose change the specification leaves free). The integration notes,
section 11, give what a chip must know of them.

6 Views
=======

``make views`` writes the hand-off views from the final database into
``build/whinchat_hdr/views``, and ``make signoff`` builds them on its way to
the own checks. The integration notes (``doc/integration.rst``, section 10)
list them with what each was checked against and how a chip reads the late
and early Liberty views.

7 Release 1.0
=============

Release 1.0 is commit 66a8447 (run 20). A ``v1.0`` tag was made only in a
local checkout and is not in this repository. Its release run and its
whole sign-off run both ended ``SIGNOFF PASS whinchat_hdr: 30 passed``
(setup +0.201 ns, hold +0.070 ns, 12.06 mW), but ``make signoff`` exited
non-zero, because two of the project's own checks failed: the clock skew
limit (0.431 ns against 0.30 ns) and the Liberty views' read-back (up to
0.27 ns optimistic at the ports). Release 1.0 is therefore not signed off
in full, and release 1.1 replaces it.
