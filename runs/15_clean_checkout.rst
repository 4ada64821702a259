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

The whole ``signoff run`` of run 18 (``make signoff``, 8 threads), as read
from its log while it ran:

- slack open: setup -0.031 ns at the slow corner on two endpoints
  (``cq_head[0]`` to ``m_axi_wdata[5]``), the same path that the flow's
  judgement read at -0.197 ns; hold met;
- electrical and clocks failed only on their pending rows, under which
  nothing failed any more: clock slew at registers, port skew, data slew,
  capacitance and fanout all pass (antenna diodes count as capacitance, not
  fanout);
- every other check that had ended passed, LVS, IR drop and mutants among
  them.

The sign-off reads this path 0.17 ns better than the flow's judgement, cell
by cell 1 to 2% faster on 1 to 5% less net capacitance, and its launch
clock 0.03 ns earlier. The flow's
judgement is the more pessimistic of the two, and the ECO stage keeps it.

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
