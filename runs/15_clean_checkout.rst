.. ------------------------------------------------------------------
.. 15_clean_checkout.rst: runs 18 and 19, make signoff from clean checkouts
.. ------------------------------------------------------------------

=====================================================
Runs 18 and 19: ``make signoff`` from clean checkouts
=====================================================

Run 17's ECO round was lost with the machine it ran on, and no build
folder survived. Run 18 is the first ``make signoff`` of one commit from a
clean checkout with an empty build folder: commit af95e78 (flow of
e0dc8d7 and 6c63b9d, frozen RTL of b7f1a1a), 8 threads, from synthesis to
the whole ``signoff run`` and the project's own checks.

Run 18
======

Synthesis gave 49,889 cells. Stage figures from the flow's own reports
(slack at the slow corner, hold over both corners, flow constraints with
scan_en and test_mode free):

=========================  ===========  ===========  ===========  ===========
Figure                     Placement    Clock tree   Global       Detailed
                           (ideal)                   route        route (RCX)
=========================  ===========  ===========  ===========  ===========
Setup WNS (ns)             +0.46        met          +0.10        -0.197
Setup TNS (ns)             0            0            0            -0.919
Hold WNS (ns)                           met          +0.03        -0.017
Overflow                                             0
Router violations                                                 0
Cell area with SRAMs (um2) 1,823,360    1,870,305    1,872,904    1,872,985
=========================  ===========  ===========  ===========  ===========

The tree stage (``cts/cts.rpt``) put 1,048 balance stages and 545 hold
repair cells in, and left the registers at 3.149 to 3.373 ns at the slow
corner on placement parasitics, with both clocks' means within 0.04 ns
(3.278 and 3.240 ns). Global routing used 25.5% of the resource, 45.6%
on Metal2, with no overflow.

The detailed-route column is the ECO stage's judgement of the routed layout
on its own extraction (``flow/judge.tcl``). The worst paths ran from the
write master's command queue head to the W data registers through 31
cells, among them an sg13g2_inv_1 driving 83 fF (0.69 ns) that placement
repair left. The ECO round of this commit then read -0.495 ns on its own
extraction and was dropped, so the routed layout went to the final stage
unchanged. Its worst path (round 1, ``m_axi_wdata[34]``) passed through a
fanout buffer that the round's design repair had put in, an sg13g2_buf_1
on eight loads and 147 fF at 0.93 ns of slew: the round had timed its new
nets without wires.

Run 18 S
--------

The whole ``signoff run`` of run 18 (``make signoff``, 8 threads) ended::

    SIGNOFF FAIL whinchat_hdr (not signed off): 26 passed; failed: clocks,
    electrical, record; open: slack; not applicable: frozen, rebuilt,
    levels, faults

- slack open: setup -0.031 ns at the slow corner on two endpoints
  (``cq_head[0]`` to ``m_axi_wdata[5]``), the path that the flow's
  judgement read at -0.197 ns; hold met (+0.016 ns);
- electrical and clocks failed only on their pending rows, under which
  nothing failed any more: clock slew at registers, port skew, data slew,
  capacitance and fanout all pass (antenna diodes count as capacitance, not
  fanout). The rows were removed in commit b56c7fb;
- record failed: ``runs/signoff.csv`` held run 13 S's figures, and setup
  (-0.031 against -0.604 ns, within 0.167 ns allowed) and power (12.061
  against 11.49 mW, within 0.23 mW) moved beyond 2%;
- DRC (5,986 s), LVS, antennas, IR drop (0.05% on each rail), equivalence,
  the gate-level bench runs (48 on the final netlist), coverage and mutants
  passed.

The project's own checks after it: every check passed and rejected its bad
input, but for the clock-tree check on the extracted layout (core_clk
register skew 0.446 ns over 9,215 registers, limit 0.30 ns; cfg_clk 0.047
ns ahead of core_clk, within 0.10 ns). Idle power was 10.9% and 960-pixel
lines 57.8% of full load, and current density 18.9% of its limit at worst.

The sign-off reads the worst path 0.17 ns better than the flow's judgement,
cell by cell 1 to 2% faster on 1 to 5% less net capacitance, and its launch
clock 0.03 ns earlier. The flow's judgement is the more pessimistic of the
two, and the ECO stage keeps it.

ECO trials on run 18's routed layout
====================================

Each trial ran ``flow/eco.sh`` on run 18's routed layout and extraction at
4 threads and changed only how a round estimates the nets that it changes.
A round reads the extraction over every net, so its starting figures equal
the stage's judgement (checked: -0.197 and -0.017 ns in both trials).

=====  ===========================================  ==========  ==========
Trial  Estimate for changed nets                    Setup (ns)  Hold (ns)
=====  ===========================================  ==========  ==========
-      none (commit af95e78, run 18's own round)    -0.495      +0.050
E1     incremental global routes, round 1           -0.078      +0.050
E1     incremental global routes, round 2           stopped     -
E2     placement (Steiner trees), round 1           +0.042      +0.050
E3     placement, round 2 on E1's round 1           +0.045      +0.050
=====  ===========================================  ==========  ==========

E1's second round stopped in design repair (RSZ-0074, a global route to 5
of a net's 6 pins): the stored guides miss the antenna diodes and moves of
the round before, and ``global_route`` does not route a layout whose nets
all have wires, so fresh guides could not be had. Placement estimates have
no such dependence and gained more in one round. Commit 5bc7ab1 takes them,
and a round that stops now ends the stage with the best layout so far.

E2's layout, taken through the final stage, was judged by ``signoff run
--only`` with the timing, electrical, clock, power, bench, routing and size
checks (not the decks, LVS, equivalence or the gate-level runs), with
``--record``::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    figures: ... power_mw=12.062 ... setup_slack_ns=0.20092 hold_slack_ns=0.070268 ...

Its figures became ``runs/signoff.csv`` (commit 66a8447), since run 13 S's
no longer describe the layout that the flow builds.

Run 19
======

Run 19 is ``make signoff`` from a clean checkout of commit 5bc7ab1 at 8
threads. Its stages up to global routing gave the same reports as run 18's,
byte for byte for the tree stage's report, and its ECO round gave E2's
figures: setup -0.197 to +0.042 ns and hold -0.017 to +0.050 ns on the
flow's extraction, after which round 2 was not run (setup and hold met).

Run 19 S
--------

The whole ``signoff run`` of run 19 ended::

    SIGNOFF FAIL whinchat_hdr (not signed off): 29 passed; failed: record;
    not applicable: frozen, rebuilt, levels, faults
    figures: ... cell_area_um2=1.0301e+06 wire_length_um=3.7057e+06
    power_mw=12.062 period_ns=8.34 setup_slack_ns=0.20092
    hold_slack_ns=0.070268 timed_endpoints=41501 ...

Setup (+0.201 ns at the slow corner) and hold (+0.070 ns) are met in both
modes at every corner, and every other check passed, DRC (6,990 s) and LVS
among them. The record failed because ``runs/signoff.csv`` at commit
5bc7ab1 still held run 13 S's figures (setup -0.604 ns, 11.49 mW). Every
figure of run 19 S equals the record of ECO trial E2 that commit 66a8447
carries, so run 20, ``make signoff`` of that commit from a clean checkout,
is the release run.

Run 20: the release run
=======================

Run 20 is ``make signoff`` from a clean checkout of commit 66a8447 (the
flow of 5bc7ab1 with the record of E2's figures) at 8 threads, started at
16:49. Its flow reproduced run 19: the same ECO figures (+0.042 and +0.050
ns), final layout at 18:28. ``signoff run --release`` (4 threads, its own
output folder) was started on the same build as soon as ``make signoff``
began its sign-off run, so that both would end within the working session.
It ended at 19:08::

    PASS  drc          3 of 3 items passed, 2053 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          11 of 11 items passed, 2197 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=1.0301e+06 wire_length_um=3.7057e+06 power_mw=12.062
    period_ns=8.34 setup_slack_ns=0.20092 hold_slack_ns=0.070268 ...
    SIGNOFF PASS whinchat_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed, slack (42 of 42), clocks, electrical, DRC, LVS, IR
drop, bench, gate-level runs, coverage, mutants and the record among them.
The whole run of ``make signoff`` (run 20 S), which runs the kit's extra
DRC rules as well, ended at 20:24::

    PASS  drc          3 of 3 items passed, 6664 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS whinchat_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` then runs the project's own checks, of which two fail as
listed below, so the target's own exit status is not zero although the
sign-off passed.

The project's own checks ran on run 20's build beside the two sign-off
runs (``make views``, then ``make -k checks-rtl checks-placed
checks-routed``, 4 threads), the same targets that ``make signoff`` runs
after its sign-off run:

- passed, each also rejecting its bad input: four-state (0 unknown control
  outputs in 583 cycles), isolation (0 operand changes), clock-gating share
  (99.84%), scan shift (8 chains of 1,165 to 1,166 flops), power ratio
  (idle 10.8%, 960-pixel lines 57.3% of 11.502 mW), current density (18.9%
  of the limit);
- failed: the clock-tree check (core_clk register skew 0.431 ns over 9,215
  registers, 3.083 to 3.514 ns, limit 0.30 ns; cfg_clk 0.101 ns and -0.047
  ns pass) and the views read-back (LEF abstract clean; Liberty views
  optimistic at the ports by up to 0.274 ns of input hold at the slow
  corner), both in ``signoff/pending``. The read-back's fault, the fast view
  read as the slow one, was rejected.

The power check of commit 66a8447 read the total from three-digit power
reports, so full load moved in 0.1 mW steps (11.502 mW against 11.456 mW
summed from its groups). With six digits (``scripts/power_ratio.tcl`` of
the next commit) on the same layout: full load 11.452 mW of standard cells
(clock 4.598, registers 5.490, logic 1.350, leakage 0.014 mW) and 0.698 mW
of SRAMs, idle 1.236 mW (10.8%), 960-pixel lines 6.589 mW (57.5%).

Clock arrivals: estimate against extraction
===========================================

``flow/clock_correlation.tcl`` read every register clock pin of run 18's
routed layout at the slow corner twice, on placement estimates (what the
tree stage balances with) and on the extraction:

====================  =====  ===========  =================
Leaf net half         Nets   Mean (ns)    Range (ns)
perimeter (um)
====================  =====  ===========  =================
0 to 100              1,907  -0.175       -0.286 to -0.042
100 to 200            142    -0.210       -0.287 to -0.061
200 to 400            48     -0.199       -0.280 to -0.128
over 400              21     -0.216       -0.251 to -0.133
all                   2,118  -0.179       -0.287 to -0.042
====================  =====  ===========  =================

Every leaf net is clocked earlier after extraction than the estimate says,
by 0.04 to 0.29 ns, with no trend in the nets' span, and the extracted
wire capacitance of the leaf nets is about 7% above the estimate. So the
estimate's excess lies in the tree's cells and trunk rather than in the
leaf wires, and it differs by unit: u_compander1 is 0.08 ns early, against
0.16 to 0.21 ns for the other units. Its unit gate (an sg13g2_slgcp_1)
drives its seven stage gates and a balance buffer directly, with 0.81 ns
of slew at the slow corner, where every other unit gate drives one buffer.
The register means after extraction span 2.91 to 3.33 ns, so the
project's clock-tree limit of 0.30 ns is not met on the extracted layout.

Clock balance on the extraction (trial C2)
==========================================

``flow/clock_eco.tcl`` (a trial stage, not in make's flow) reads every
core_clk register's late arrival at the slow corner from the extraction, as
the project's clock-tree check does, and moves the tails into a window of
0.27 ns. It ran on run 18's routed layout and extraction (trial C1, an
earlier version, matched too few registers to their leaf nets and is not
counted):

=========================================  ==========================
Step                                       Trial C2
=========================================  ==========================
core_clk registers before, extracted       3.083 to 3.530 ns
balance stage delay, measured              0.136 ns (1,040 stages)
latest unit                                u_compander1, 0.082 ns
                                           after u_write_master
balance stages removed ahead of its gate   1
window                                     3.177 to 3.447 ns
leaf nets lengthened                       86, one sg13g2_buf_2 each
nets routed again                          128
=========================================  ==========================

The layout was routed incrementally, extracted and checked by the project's
clock-tree script::

    PASS clock_tree core_clk   skew 0.277 ns over 9215 registers (3.171 to 3.448 ns, mean 3.294 ns), limit 0.30 ns
    PASS clock_tree cfg_clk    skew 0.101 ns over 111 registers (3.178 to 3.279 ns, mean 3.244 ns), limit 0.30 ns
    PASS clock_tree insertion  cfg_clk 3.244 ns against core_clk 3.294 ns, difference -0.050 ns, limit 0.10 ns

On that layout's extraction the flow's judgement read setup -0.197 ns
(unchanged) and hold -0.035 ns (from -0.017 ns). The ECO stage of commit
5bc7ab1 then ran on it: one round took setup to +0.031 ns and hold to
+0.050 ns on its own extraction, and the clock-tree check of that round's
layout gave the same 0.277 ns, 0.101 ns and -0.050 ns, all passing. A
balance round on the extraction therefore meets the project's limits that
the tree stage's estimate could not, and the timing ECO after it still
closes setup and hold on the flow's judgement. Neither layout had a
sign-off run. It came too late in the session for
the release run (run 20 had started), so it stays outside make's flow, and
the clock-tree check of the release run fails as run 18's did.
