.. ------------------------------------------------------------------
.. 07_whole_signoff.rst: first whole sign-off run, layout of run E
.. ------------------------------------------------------------------

===================================================
Run 07: first whole sign-off on the layout of run E
===================================================

The whole sign-off command (``signoff run signoff/whinchat_hdr.toml -j 8``)
ran on the final database and GDS of run 06 in 111 minutes, most of them in
the DRC decks (6,665 s). Every check ran. The verdict was FAIL, but eleven of
the failing checks failed only because their pending rows were stale, with
lines of this form.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 6665 s
           fail pending/*: nothing fails under the pending row whinchat_hdr:drc: remove the row

DRC found no marker in the main, extra, front, back and wells decks (SRAMs as
black boxes, density not checked), LVS was clean, the router's own checker
and the antenna check found nothing, and structure, crossings, equivalence
between the synthesized and the final netlist, coverage and mutants passed.

The open items were these.

.. code-block:: text

   setup/func/slow_1p08V_125C: -0.71329 ns, u_write_master.slot_used[2] to
     g_slot[2].g_word[1].u_word_gate.u_cell/GATE; 26 of 19298 endpoints miss
   slew/func/slow_1p08V_125C: 2 pins over; worst ...u_word_gate.u_cell/GATE 2.978 ns (at most 2.507)
   hold/func/fast_1p32V_m40C: -0.082635 ns, scan_in[0] to u_reg_file.s_axil_bvalid/SCD
   removal/shift/slow_1p08V_125C: -0.76058 ns, core_rst_n to u_core_reset_cfg.async_stage[0]/RESET_B
   port_skew/func/slow_1p08V_125C/core_clk: 0.79247 ns (at most 0.5), 6 of 178 port registers over
   fanout: 21 pins over; worst clkbuf_0_u_compander0.g_stage[4].u_gate.gclk/X 16 (at most 8)
   capacitance: u_write_master.u_fifo_ram.u_macro/A_DOUT[15] 78.16 fF (at most 64)
   port_buffers: 132 ports meet logic with no buffer or pad between
   power, ir: the workload fails on the final netlist: ERROR: 2789.73 ns: scan_out 80
   gatesim synth/test=regs: register 024 reads 000003f0, expected 000003c0
   rtl: 6 of 9359 registers' next states differ from the RTL: u_reg_file.stage_line_tiles[0] ...

Causes and fixes
================

The setup miss sits on a write-master word-gate enable whose net slewed
2.98 ns after routing. The flow's design repair ran without margin, so a net
that was just legal on global-route parasitics broke the limit once
extracted. Repair in the tree and global-route stages now keeps 20% margin on
slew and capacitance, which also covers the FIFO SRAM's read data loads.

The stitched scan chains drove scan_out in functional mode, where the RTL
ties it low, so every gate-level run and the power workload failed on the
port. Their last flops were also port registers on gated branches, which
gave the port skew. Each chain now reaches its port through an AND gate with
scan_en and ends on an ungated flop.

The removal miss came from the flow's constraints, which had false-pathed
the raw resets completely, so hold repair never saw their removal checks.
Only their setup is false now. Ports got buffers, and clock nets over a
fanout of 8 are split into groups of 8 after the tree.

The register mismatch was not a synthesis fault. The ``src`` attributes of
the synthesized netlist place every reg_file register after line 452 seven
lines earlier than the committed RTL, which is the length of the LINE_BEATS
clamp of commit b7f1a1a. Run E was built from a working tree taken shortly
before that commit, so its netlist lacks the clamp, and the checks compared
it with the committed RTL. The next run is synthesized from a clean commit.

Not checked in this run: IR drop and power, which need the workload to pass
on the final netlist, and the project's own routed checks (clock tree,
current density, power ratios on the routed database).
