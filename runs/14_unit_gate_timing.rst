.. ------------------------------------------------------------------
.. 14_unit_gate_timing.rst: unit gate timing, runs 14 to 16
.. ------------------------------------------------------------------

==================================
Runs 14 to 16: unit gate timing
==================================

Each of these runs started from the scan database of run 13, so the
placement is the same.

Run 14 (commit 0218c59, its tree stage run as trial t6) legalized each balance
round before measuring it. The register spread at the tree stage fell from
0.48 to 0.28 ns on the project's clock-tree script, within its 0.30 ns, and
cfg_clk came within 0.012 ns of core_clk. Its global route read -0.55 ns on
the same pix_rx unit gate as run 13 (from s_axis_tvalid, through a hold delay
cell at the input) and was not routed further.

Run 15 added one delay cell and one buffer ahead of pix_rx's unit gate and
was stopped in the tree stage, when run 13's extraction showed the wider
cause: every unit gate's clock pin lies about 3 ns ahead of its registers.

Run 16 (commit be67530 for the tree stage, da91f4f from global route on)
puts each unit gate's common balance ahead of its clock pin, buffers a gate's
output with one sg13g2_buf_8 before its net is split, keeps the pix_rx gate
delay and repairs slew to 0.75 ns from global route on. The tree stage's
report::

    gate outputs buffered before a split             6
    balance delay buffers                            1505
    register arrivals after balance, slow            3.488 to 3.902 ns, mean 3.609 ns
    SRAM clock delay buffers                         35
    hold repair cells, tree stage                    1030

====================================  ==========  ==========  ==========
Figure                                Run 13      Run 14      Run 16
====================================  ==========  ==========  ==========
Mean register arrival, slow (ns)      4.23        4.17        3.61
Register spread, own script (ns)      0.48        0.28        0.43
Hold repair cells, tree stage         1,320       1,172       1,030
Setup WNS at global route (ns)        -0.19       -0.55       +0.05
Setup TNS at global route (ns)        -0.19       -0.57       0
Hold WNS at global route (ns)         +0.02       -0.04       +0.02
Overflow at global route              0           0           0
====================================  ==========  ==========  ==========

Run 16 met setup and hold at global route for the first time on the frozen
outline, with 0.55 ns less insertion delay than run 13. Its last balance
round overshot (registers up to 3.90 ns against a target of 3.63 ns), so
the spread rose to 0.43 ns; the last round now rounds down, as the first
does.

Tree-stage trials t7 to t10
===========================

Run 13's whole sign-off failed the clock slew at registers (up to 400 ps
at the typical corner, limit 150 ps, on 281 of 9,327 pins). The trials below
rebuilt the tree stage alone from the same scan database, each adding one
change to the last, and were judged with placement parasitics at the slow
corner by the project's clock-tree script and a count of register clock pins
over 0.2 ns of slew.

=====  ============================================================  ==========
Trial  Change                                                        Kept
=====  ============================================================  ==========
t7     last balance round rounds down; chains go ahead of the        yes
       buffer that drives the lengthened net
t8     split groups by halving along the longer side                 yes
t9     nets spanning over 150 um split further                       no
t10    leaf buffers sg13g2_buf_8 or buf_16 by span instead of t9     yes
=====  ============================================================  ==========

====================================  ========  ========  ========  ========
Figure (tree stage, slow)             t7        t8        t9        t10
====================================  ========  ========  ========  ========
Register spread, own script (ns)      -         0.213     -         0.219
cfg_clk against core_clk (ns)         -         +0.009    -         +0.010
Register pins over 0.2 ns of slew     123       120       -         0
Worst clock slew at a register (ns)   0.49      0.42      -         0.19
Balance stages                        1,690     1,549     2,685     1,334
Hold repair cells                     736       613       1,281     484
Mean register arrival (ns)            3.59      3.50      3.55      3.18
====================================  ========  ========  ========  ========

In t10 setup and hold are met at the tree stage (+0.01 and +0.05 ns) with
3.18 ns of insertion delay, 1.05 ns less than run 13. Run 17 takes t10's
tree stage through global route, detailed route, extraction and the ECO
stage.

Run 16 routed and timed
=======================

Run 16 was routed in detail and extracted. Its own judgement read -0.194 ns
of setup (TNS -1.55 ns) and -0.087 ns of hold at the fast corner. Its ECO
round fixed hold but took setup to -0.887 ns on its extraction, so the stage
dropped it and kept the routed layout, as designed. ``signoff run ... --only
timing`` on that layout (run 16 S)::

    figures: setup_slack_ns=0.061104 hold_slack_ns=-0.20285
    fail hold/func/slow_1p08V_125C: -0.20285 ns, u_line_store.mg_short[4]$_DFF_P_/Q to u_line_store.short2[3]$_DFF_P_/SCD; 12 of 19296 endpoints miss
    fail capacitance/func/slow_1p08V_125C: u_write_master.u_fifo_ram.u_macro/A_DOUT[3] 77.26 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 571.98 ps (at most 150), u_line_store.u_ram2.read_pending$_DFF_PN0_/CLK; 293 of 9327 pins over

Setup is met in sign-off for the first time on the designed tree. Hold at
the slow corner was not in the stage's judgement, which read the fast corner
only; it now takes both. The SRAM output over its load limit is what the ECO
round's output buffer fixes, and the clock slew is what trials t7 to t10
fixed. The project's clock-tree script on run 16's extraction gave 0.688 ns
of register spread and cfg_clk 0.186 ns ahead of core_clk.

Run 17
======

Run 17 takes the tree stage of trial t10 (commit e0dc8d7) from the same
scan database through global route and on. Global routing ended with no
overflow (25.7% of the resource), setup at 0.00 ns and hold at +0.03 ns
after repair, and a cell area of 1,879,428 um2 with the SRAMs. Its detailed
route was restarted once with 14 threads instead of 4 to finish within the
session.

Detailed routing ended with no violation. The ECO stage's judgement of the
routed layout on its own extraction read -0.592 ns of setup, from the write
master's command queue head to ``m_axi_wdata[41]`` through placement's
sg13g2_buf_1 and buf_2 buffers on long logic, and -0.046 ns of hold. Its
first ECO round was running when the machine was replaced, and neither the
round nor the build folder survived. Run 18 (``15_clean_checkout.rst``)
rebuilt the same flow from a clean checkout.
