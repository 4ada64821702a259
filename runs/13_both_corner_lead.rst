.. ------------------------------------------------------------------
.. 13_both_corner_lead.rst: SRAM lead at both corners, routed
.. ------------------------------------------------------------------

=====================================================
Run 13: SRAM lead at both corners, routed and checked
=====================================================

Run 13 rebuilt run 12 from the tree stage with the SRAM clock lead set at
both corners and hold margins of 0.05 ns at the tree stage and global route
(flow of commit a52d4d4). It was routed in detail, extracted, repaired by one
ECO round and checked by the whole sign-off command (run 13 S, below).

1 Tree stage and global route
=============================

The SRAM leads came out at 1.27 to 1.38 ns at the slow corner and 0.48 to
0.51 ns at the fast one, with 33 delay stages on the six SRAM clocks. The
tree stage's hold repair fell from 3,199 to 1,320 cells, and global routing
added no hold delay to the output FIFO's data inputs.

===================================  ==========  ==========
Figure                               Run 12      Run 13
===================================  ==========  ==========
SRAM lead, slow (ns)                 0.83-0.92   1.27-1.38
SRAM lead, fast (ns)                 0.19        0.48-0.51
Hold repair cells, tree stage        3,199       1,320
Setup WNS at global route (ns)       -1.20       -0.19
Setup TNS at global route (ns)       -33.01      -0.19
Hold WNS at global route (ns)        +0.06       +0.02
Overflow at global route             0           0
===================================  ==========  ==========

The one failing endpoint at global route was pix_rx's unit clock gate,
enabled by s_axis_tvalid through a hold delay cell at the input::

    s_axis_tvalid (in)                     input external delay 3.30   7.46
    hold27837/X (sg13g2_dlygate4sd3_1)     0.64   8.13
    _73846_/Y (sg13g2_nor4_2)              0.34   8.77
    u_pix_rx.u_unit_gate.u_cell/GATE              9.00
    clock at the gate's CLK                0.88   (registers 4.16)
    slack (VIOLATED)                              -0.19

2 Detailed route and ECO
========================

Detailed routing ended with no violation after two antenna rounds. On its
own extraction the layout read -1.466 ns of setup (TNS -46.15 ns) and
-0.077 ns of hold. One ECO round gave -0.886 ns (TNS -2.39 ns) and +0.015 ns
of hold, judged on its own extraction; the second round was stopped by hand
so that the whole sign-off could start, and round 1 is the result.

The worst endpoints after extraction were unit clock gates' enables and the
output FIFO's data inputs::

    u_line_store.err_skew -> u_reg_file.u_storage_gate.u_cell/GATE   -1.47
      _73985_/Y (sg13g2_nor4_2)   0.12 pF  slew 1.63  1.39
      _73986_/Y (sg13g2_o21ai_1)  0.15 pF  slew 1.67  1.97
      clock at the gate's CLK     0.93 ns, at the launching flop 4.78 ns
    u_write_master.spill_word[2] -> u_fifo_ram A_DIN[34]             -0.99
      place19459/X (sg13g2_buf_1) 0.15 pF  slew 0.94  0.98
      place19455/X (sg13g2_buf_1) 0.14 pF  slew 0.88  0.96

Two causes stand out. A unit gate's clock pin lies over 3 ns ahead of its
registers, so its enable paths have about 5 ns. And nets that placement
repair left on sg13g2_buf_1 and small gates reached 0.9 to 1.7 ns of slew
after extraction, up to 2.61 ns on two stage gates' enables, over the kit's
2.5 ns. An sg13g2_slgcp_1 that drove the split buffers of its own output net
reached 0.95 ns of slew on a clock net.

3 Clock tree after extraction
=============================

The project's clock-tree script on the extracted layout (slow corner)::

    FAIL clock_tree core_clk   skew 0.888 ns over 9215 registers (4.154 to 5.042 ns, mean 4.533 ns), limit 0.30 ns
    PASS clock_tree cfg_clk    skew 0.156 ns over 111 registers (4.164 to 4.320 ns, mean 4.230 ns), limit 0.30 ns
    FAIL clock_tree insertion  cfg_clk 4.230 ns against core_clk 4.533 ns, difference -0.303 ns, limit 0.10 ns

The balance was right on placement parasitics (0.48 ns) but not after
extraction. Per unit, the extracted arrivals differ from the placement
estimate by -0.25 to +0.34 ns (write master +0.16 on average, line store
+0.15, the companders and register file -0.1 to -0.2), and from the global
route estimate by up to +0.84 ns, so global route is no better a place to
balance. The long clock nets behind weak drivers came out slowest, and the
short ones faster than estimated.

4 Whole sign-off (run 13 S)
===========================

``signoff run signoff/whinchat_hdr.toml -D build=... -j 8 --record`` on the
final database of run 13 (ECO round 1). Every check but three passed in both
modes at every corner: hold, recovery and removal, port skew, crossings,
equivalence, the bench on both netlists, coverage, mutants, routing,
antennas, grid, IR drop (0.049% on VDD, 0.053% on VSS), power (11.49 mW at
the typical corner), LVS and DRC (7,347 s). The verdict was SIGNOFF FAIL:
26 passed; failed: electrical; open: slack, clocks.

::

    FAIL  electrical   17 of 19 items passed
            slew/func/slow_1p08V_125C: 2 pins over; worst u_write_master.g_slot[1].g_word[1].u_word_gate.u_cell/GATE 2.513 ns (at most 2.507)
    OPEN  slack        41 of 42 items passed
            setup/func/slow_1p08V_125C: -0.60355 ns, u_line_store.err_skew$_DFF_PN0_/Q to u_reg_file.u_storage_gate.u_cell/GATE; 4 of 19298 endpoints miss
    OPEN  clocks       14 of 16 items passed
            slew/func/typ_1p20V_25C: 400.05 ps (at most 150), u_merge_lane0.first2$_DFF_P_/CLK; 281 of 9327 pins over

The clock slew at registers came from sg13g2_buf_2 balance stages that
drove leaf nets themselves, and from leaf nets of up to 1 mm.

The project's power script on the same layout, extracted at the typical
corner::

    PASS power_ratio idle 9.4 % of full load (1.0276 of 10.9020 mW standard-cell power), limit 15 %
    PASS power_ratio crop 57.0 % of full load (6.2090 of 10.9020 mW standard-cell power), limit 62 %

5 Fixes that followed
=====================

Run 16 carries four changes, each from the figures above. A unit gate's
common balance goes ahead of its clock pin, so the gate opens later by the
same amount. A gate drives one sg13g2_buf_8 beside it before its net is split.
pix_rx's unit gate takes one delay cell and one buffer ahead of its pin. The
flow also repairs slew to 0.75 ns from global route on. The clock slew at
registers was then taken up in the tree-stage trials t7 to t10 (record 14).
