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
