.. ------------------------------------------------------------------
.. 17_clock_balance.rst: clock balance trials for release 1.1
.. ------------------------------------------------------------------

=========================================
Trials t21 and t22: clock balance closure
=========================================

Release 1.0 (run 20) missed the project's clock skew limit on the extracted
layout: core_clk registers spread over 0.431 ns against 0.30 ns. Its
tree-stage estimate read 0.224 ns. These trials looked for the cause in the
tree stage first and then moved the balance on the extraction into make's
flow. Every trial started from the scan-stitched database of the frozen
flow (identical to run 20's) and ran at a pinned thread count.

1 Unbuffered unit gate
======================

The tree stage put an sg13g2_buf_8 after a gate only where it also split
the gate's net, which needs more than eight loads. u_compander1's unit gate
drives seven stage gates and one register-group buffer, exactly eight, so it
drove them itself, at 0.81 ns of slew at the slow corner on run 18's
extraction, and after extraction its registers were 0.11 ns later, relative to
the rest, than on the estimate. The rule now buffers every gate that drives
other gates. The tree stage of trial t22a wrote ``gate_slew.rpt``::

    slew ns    loads  gate
    0.170      1      u_write_master.g_slot\[0\].g_word\[11\].u_word_gate.u_cell
    0.160      1      u_write_master.g_slot\[0\].g_word\[13\].u_word_gate.u_cell
    ...
    0.074      1      u_compander1.u_unit_gate.u_cell

All 276 gate outputs lie between 0.041 and 0.170 ns. Since u_compander1 was
the latest leaf net and set the balance target, the target fell from
3.298 ns to 3.010 ns, and the balance needed 828 stages instead of 1,048.

2 Wire model of the estimate
============================

Run 20's routed layout (route database and its slow extraction, kept from
that run) was timed again with several wire models, and the mean register
arrival of each of its 2,118 leaf nets was compared with the extraction.
The global-route rows read the same tree from run 20's global-route
database and its stored guides. Extracted minus estimated arrival:

=====================================  ========  ================  ========  ==========
Estimate                               Mean      Range             Std dev   Register
                                       (ns)      (ns)              (ns)      spread (ns)
=====================================  ========  ================  ========  ==========
placement, platform clock wire         -0.192    -0.304 to -0.046  0.039     0.262
placement, 2.49 ohm/um, 0.155 fF/um    -0.265    -0.375 to -0.138  0.038     0.286
placement, 1.2 ohm/um, 0.155 fF/um     -0.005    -0.148 to +0.125  0.055     0.364
placement, 0.55 ohm/um, 0.155 fF/um    +0.111    -0.048 to +0.271  0.073     0.429
global routes, platform layer values   +0.085    -0.147 to +0.283  0.113     0.631
global routes, 0.515 ohm/um            +0.179    -0.047 to +0.384  0.118     0.648
extraction                                                                   0.446
=====================================  ========  ================  ========  ==========

The sign-off sheet resistance (0.103 ohm/sq at 0.2 um, 0.515 ohm/um, with
0.55 ohm/um allowing for vias) removes the offset but not the spread, which
grows to 0.073 ns. Timing the tree on its global routes spreads it
further, to 0.11 ns. Why the lower resistance correlates worse was not
traced. The platform's clock wire stays as the balance's model.

Trial t21 had built the tree on the 0.55 ohm/um model before this table
was read. Its stage delays came out lower, the balance's measured stage
delay swung between 0.08 and 0.41 ns from round to round, and the tree
stage ended at 0.296 ns (original rounding) and 0.238 ns (a damped
rounding, 1,478 balance stages). It was stopped at global route.

3 Balance rounding
==================

With the platform model and the gate rule of section 1, two tree stages
ran side by side at 4 threads: t22a with the balance's rounding of run 20,
and t22b with the damped rounding of t21 (60% of each gap in the first
three rounds, stage delays measured only where no ancestor changed):

=============================  ===========  ===========  ===========
Tree stage, slow, estimate     Run 20       t22a         t22b
=============================  ===========  ===========  ===========
Registers (ns)                 3.149-3.373  2.868-3.105  2.868-3.136
Spread (ns)                    0.224        0.237        0.268
Balance stages                 1,048        828          1,527
Hold cells                     545          459          -
Setup WNS (ns)                 +0.10        +0.13        -
=============================  ===========  ===========  ===========

t22a was kept and t22b stopped after its tree stage. The spread that is
left lies within leaf nets, whose registers differ by up to 0.14 ns among
themselves, and the balance moves whole leaf nets only.

4 Routed trial t22a
===================

t22a was taken through make's flow at 8 threads from global route on
(commit a5290d8's flow with the clock-eco stage). Global route read setup
+0.07 ns and hold +0.02 ns with no overflow (run 20: +0.10 and +0.03).
On the routed layout's extraction the tree-stage estimate and the
extraction compared as follows (``flow/clock_correlation.tcl``, per leaf
net, extracted minus estimated):

==================  =====  =========  ================
Unit                Nets   Mean (ns)  Range (ns)
==================  =====  =========  ================
u_compander1        43     -0.097     -0.134 to -0.071
u_merge_lane1       82     -0.131     -0.162 to -0.118
u_write_master      1,037  -0.154     -0.248 to -0.052
u_tile_encoder      383    -0.166     -0.246 to -0.095
u_merge_lane0       114    -0.166     -0.230 to -0.130
u_line_store        77     -0.183     -0.248 to -0.122
u_compander0        69     -0.194     -0.209 to -0.157
u_knee_table        184    -0.204     -0.233 to -0.162
u_pix_rx            19     -0.229     -0.249 to -0.218
u_reg_file          105    -0.232     -0.295 to -0.172
all                 2,118  -0.166     -0.295 to -0.052
==================  =====  =========  ================

u_compander1 still reads about 0.07 ns later than the mean after
extraction, so the unbuffered gate was not the whole of its offset. The
extracted core_clk registers spread over 0.381 ns (2.820 to 3.201 ns),
against run 20's 0.431 ns, with this histogram of all registers (25 ps
bins, start of bin and count)::

    2.650  31    2.775 1164    2.900 550
    2.675  57    2.800 1645    2.925 375
    2.700 127    2.825 1994    2.950 107
    2.725 377    2.850 1156    2.975  74
    2.750 805    2.875  834    3.000  31

The clock-eco stage lengthened 183 leaf nets by one stage each (measured
stage 0.134 ns, window 2.931 to 3.201 ns), and the project's clock-tree
check on its extraction read::

    PASS clock_tree core_clk   skew 0.291 ns over 9215 registers (2.911 to 3.201 ns, mean 3.015 ns), limit 0.30 ns
    PASS clock_tree cfg_clk    skew 0.157 ns over 111 registers (2.835 to 2.992 ns, mean 2.919 ns), limit 0.30 ns
    PASS clock_tree insertion  cfg_clk 2.919 ns against core_clk 3.015 ns, difference -0.096 ns, limit 0.10 ns

The stages raised core_clk's mean and left cfg_clk's behind, to within
0.004 ns of its limit. The timing ECO's judgement went from -0.284 to
+0.005 ns of setup and from -0.038 to +0.049 ns of hold in one round, and
left the clock figures as they were.

5 Clock-eco variants t23
========================

Two variants of the stage ran on t22a's routed layout at 3 threads each,
both taking cfg_clk's registers into the window as well:

=========================  ===========  ===========
Figure                     Window 0.27  Window 0.25
=========================  ===========  ===========
Leaf nets lengthened       201          384
core_clk skew (ns)         0.291        0.286
cfg_clk skew (ns)          0.097        0.122
cfg_clk minus core_clk     -0.026       -0.032
=========================  ===========  ===========

The narrower window nearly doubled the stages for 5 ps, so the stage keeps
0.27 ns and takes both clocks. The earliest core_clk register still lies
0.02 ns before the window's lower edge, because the first stage ahead of a
buffer gains less than the mean stage delay that the stage counts with.

6 Sign-off of t22a's layout
===========================

t22a's final layout was judged by ``signoff run --only
timing,bench,power,routing,size,placement --record``. Slack, clocks, power
and routing passed (setup +0.178 ns, hold +0.076 ns, 12.06 mW), and its
figures became ``runs/signoff.csv``. The electrical check failed::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_tile_encoder.u_row_ram.u_macro/A_DIN[16] 0.6014 ns (at most 0.5952)

Three SRAM data inputs lay above 0.55 ns, each driven by an sg13g2_buf_1 or
buf_2 that placement had put on a long net. The ECO stage now makes such a
driver the next size up where an SRAM input reads over 0.50 ns.

7 Release run 21
================

Run 21 is ``make signoff`` from a clean checkout of commit 6f12e16 at 8
threads. Its tree stage report equalled t22a's line for line, its
clock-eco stage lengthened the same 201 leaf nets as t23's, and its ECO
database was byte for byte t25's. The tree after the balance, drawn by
``make clock-picture``'s steps from run 21's tree-stage database (trunk in
red, gates in green, leaf trees in blue, balance stages in orange):

.. image:: clock_tree.png

On the ECO stage's extraction the project's clock-tree script read::

    PASS clock_tree core_clk   skew 0.291 ns over 9215 registers (2.911 to 3.201 ns, mean 3.015 ns), limit 0.30 ns
    PASS clock_tree cfg_clk    skew 0.097 ns over 111 registers (2.935 to 3.032 ns, mean 2.989 ns), limit 0.30 ns
    PASS clock_tree insertion  cfg_clk 2.989 ns against core_clk 3.015 ns, difference -0.026 ns, limit 0.10 ns

The release run, ``signoff run --release`` on run 21's final database,
ended::

    SIGNOFF PASS whinchat_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.168 ns, hold +0.076 ns, 12.06 mW, static IR drop 0.05% on
each rail, clock slew at registers 124 ps at the typical corner, DRC and
LVS clean, and the record within 2% of t22a's figures.

``make signoff``'s own whole run of the same build (run 21 S, with the
kit's extra DRC rules, 862 rules in 6,085 s) ended ``SIGNOFF PASS
whinchat_hdr: 30 passed`` with the same figures, mutants at 28 of 30 and
20 of 20 with the extra bench. The project's own checks then passed, each
with its bad input rejected, and ``make signoff`` exited 0::

    PASS clock_tree core_clk   skew 0.291 ns over 9215 registers (2.911 to 3.201 ns, mean 3.015 ns), limit 0.30 ns
    PASS clock_tree insertion  cfg_clk 2.989 ns against core_clk 3.015 ns, difference -0.026 ns, limit 0.10 ns
    PASS power_ratio idle 10.1 % of full load (1.1604 of 11.4540 mW standard-cell power), limit 15 %
    PASS power_ratio crop 57.2 % of full load (6.5506 of 11.4540 mW standard-cell power), limit 62 %
    PASS current_density VDD: worst 20.1 % of its limit, 0.201 mA/um on Metal1 at (1887.795, 475.610), limit 1; ...
    PASS views_read_back model slow: 510 port slacks at most 0.005 ns optimistic and 0.010 ns pessimistic against the flat netlist

The clock skew limit is met by 0.009 ns. What is left lies within leaf
nets and in the first stage's smaller gain (section 5), and neither was
worked on further.
