.. ------------------------------------------------------------------
.. 04_clock_tree.rst: clock tree runs A to E
.. ------------------------------------------------------------------

===============================
Run 04: clock tree, runs A to E
===============================

The clock tree stage (``flow/cts.tcl``) took five runs. Runs A to D were
built from working trees between commits da314ea and b7f1a1a, and so was run
E, whose reg_file still lacked the LINE_BEATS clamp of b7f1a1a (found in run
07). The figures are at the slow corner after the
stage's own repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - TNS
     - Hold
     - What it showed
   * - A
     - -
     - -
     - -0.737 ns before repair
     - The stage died in its report (STA-0562, no ``-corner`` on
       ``report_worst_slack``), and cfg_clk hit its cap of 24 balance buffers.
   * - B
     - -3.18 ns
     - -
     - -
     - Reset recovery through the test_mode bypass, timed at 8.34 ns in the
       flow's own constraint branch. Worst register path -0.99 ns at the
       FIFO SRAM's A_DIN.
   * - C
     - -56 ns
     - -
     - met
     - Hold repair strung about 70 delay cells on core_rst_n after a
       multicycle moved the removal check.
   * - D
     - -2.33 ns
     - -89 ns
     - +0.10 ns
     - Only ``spill_word`` to the FIFO SRAM's A_DIN, behind hold cells.
   * - E
     - -2.61 ns
     - -102.5 ns
     - +0.10 ns
     - The same path, now with the SRAM clocks 0.3 ns early.

The tool's lines for run D were:

.. code-block:: text

   core_clk mean arrival, slow             3.576 ns
   cfg_clk mean arrival before balance     1.507 ns
   cfg_clk balance buffers                    22
   cfg_clk mean arrival after balance      3.563 ns

Three causes were found and fixed in turn. The reset ports are now a false
path in the flow's own constraint branch only, since shift mode times the
bypass at 40 ns in sign-off. The cfg_clk tree is balanced in bulk from a
measured buffer step. The tree builder had hung every SRAM clock pin behind a
chain of delay buffers, so A_CLK arrived 0.2 to 0.5 ns after the registers
and the macros' 1.05 ns input hold drew delay cells onto the write data
path. The stage now moves each A_CLK up its chain to the first net at least
0.3 ns ahead of the mean register arrival, which leaves the read path its
margin and keeps the input hold repair small.

The remaining setup miss of run E is the hold padding on the FIFO SRAM's
write data. It is repaired at global route (run 05). Not yet measured: skew
against the limit of the project's clock-tree check.
