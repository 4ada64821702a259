.. ------------------------------------------------------------------
.. 06_detailed_route.rst: detailed route and GDS of run E
.. ------------------------------------------------------------------

=======================================
Run 06: detailed route and GDS, run E
=======================================

Detailed routing (``flow/route.tcl``, 8 threads) started from the global
route of run 05 with fill cells already placed, and converged in seven
iterations and 22.9 minutes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16552.
   [INFO DRT-0199]   Number of violations = 3122.
   [INFO DRT-0199]   Number of violations = 2469.
   [INFO DRT-0199]   Number of violations = 61.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 7 net violations.
   [INFO ANT-0001] Found 8 pin violations.
   [INFO GRT-0015] Inserted 16 diodes.

The antenna check on the routed wires found 7 nets over the rule, so the
stage inserted 16 diodes and routed again incrementally. The second pass
ended with no routing violation and no antenna violation. The final stage
wrote the database, the DEF, the netlist and the GDS, with a design area of
1,971,545 um2 (58% of the core with the SRAMs).

The sign-off command was then run on this database for the layout and timing
groups (``signoff run ... --only timing,routing,antenna,placement,macros,grid``,
6 threads), with parasitics extracted afresh. Placement, macros, grid,
routing, antennas, parasitics, corners, sdc, constraints and exceptions
passed. Slack, clocks and electrical did not:

.. code-block:: text

   setup/func/slow_1p08V_125C: -0.71329 ns, u_write_master.slot_used[2]$_DFFE_PN0P_/Q to
     u_write_master.g_slot[2].g_word[1].u_word_gate.u_cell/GATE; 26 of 19298 endpoints miss
   hold/func/fast_1p32V_m40C: -0.082635 ns, scan_in[0] to u_reg_file.s_axil_bvalid$_DFFE_PN0P_/SCD;
     32 of 19296 endpoints miss
   removal/shift/slow_1p08V_125C: -0.76058 ns, core_rst_n to u_core_reset_cfg.async_stage[0]$_DFF_PN0_/RESET_B
   port_skew/func/slow_1p08V_125C/core_clk: 0.79247 ns (at most 0.5), 6 of 178 port registers over
   fanout: 21 pins over; worst clkbuf_0_u_compander0.g_stage[4].u_gate.gclk/X 16 (at most 8)
   capacitance: u_write_master.u_fifo_ram.u_macro/A_DOUT[15] 78.16 fF (at most 64)
   port_buffers: 132 ports meet logic with no buffer or pad between

The causes read from these lines are the next work. The setup misses end on
clock-gate enables, whose gate cells sit near the root and are clocked about
2.5 ns before their flops, so an enable computed from late-clocked flops has
that much less time. The hold misses start at scan_in, whose minimum input
delay of 0 ns meets chain heads with late clocks. The clock tree builder did
not hold the fanout limit of 8 on the trees below the unit gates. The port
buffers were never inserted. The global-route estimate of run 05 (-0.21 ns)
did not report the gate-enable paths, and the reason for that difference has
not been found yet.

Not run in this record: DRC and LVS with the kit's decks, IR drop and the
gate-level simulations, which belong to the whole sign-off run.
