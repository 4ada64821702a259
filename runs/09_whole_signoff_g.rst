.. ------------------------------------------------------------------
.. 09_whole_signoff_g.rst: whole sign-off of run 08, first ECO round
.. ------------------------------------------------------------------

==========================================================
Run 09: whole sign-off of run 08 after the first ECO round
==========================================================

The whole sign-off command ran on the final database and GDS of run 08,
which carried the first ECO round only (``signoff run
signoff/whinchat_hdr.toml -j 14 --record``). Its row is in
``runs/signoff.csv``. Every check ran.

The run took 123 minutes, 7,363 s of them in the DRC decks. Its verdict line
was this.

.. code-block:: text

   SIGNOFF FAIL whinchat_hdr (not signed off): 27 passed; failed: clocks; open: slack;
     not applicable: frozen, rebuilt, levels, faults, record

DRC found no marker in the main, extra, front, back and wells decks (SRAMs
as black boxes, density not checked), and LVS was clean. The figures that
the specification bounds are given below.

==========================  ======================  =====================
Figure                      Run 09                  Limit
==========================  ======================  =====================
Setup slack, func, slow     -0.524 ns               0
Hold slack, worst           +0.089 ns               0
Port skew, core_clk, slow   0.534 ns                0.5 ns
Clock slew at typical       121.8 ps                150 ps
Static IR drop, VDD         0.09% (1.08 mV)         3%
Power, workload, typical    18.10 mW (clock         none
                            10.44 mW)
DRC markers                 0                       0
==========================  ======================  =====================

The clocks row was not yet pending when the run started, so the check
counts as failed rather than open.

Against run 07 (the layout of run E), hold, removal, every electrical check,
gate-level simulation on both netlists, RTL-to-netlist register comparison,
power and IR drop now pass. Two items fail.

.. code-block:: text

   setup/func/slow_1p08V_125C: -0.52369 ns, u_write_master.spill_word[0]/Q to
     u_write_master.u_fifo_ram.u_macro/A_DIN[6]; 15 of 19298 endpoints miss, by 3.31 ns in all
   port_skew/func/slow_1p08V_125C/core_clk: 0.53373 ns (at most 0.5),
     u_knee_table.g_knee[2].y_low[2]/CLK at 3.77, mean 3.236; 1 of 171 port registers over

The setup path is described in run 08: four hold delay cells in series on
the shared tail of the output FIFO's write-data mux, and an sg13g2_buf_1
from the first ECO round that drives 182 fF. The port register over the
skew limit is the head of a scan chain. In functional mode scan_in is timed
like the AXI4 inputs, so every chain head is a port register, and this one
sits on a gated branch, 0.53 ns after the mean. The scan stage already ends
every chain on an ungated flop, and the head needs the same rule.

The project's own routed checks ran on the same layout, with the SPEF that
``make views`` extracts.

.. code-block:: text

   FAIL power_ratio idle 19.4 % of full load (3.3976 of 17.5020 mW standard-cell power), limit 15 %
   PASS power_ratio crop 61.3 % of full load (10.7290 of 17.5020 mW standard-cell power), limit 62 %
   FAIL clock_tree core_clk   skew 1.170 ns over 9215 registers (2.889 to 4.060 ns, mean 3.443 ns), limit 0.30 ns
   PASS clock_tree cfg_clk    skew 0.102 ns over 111 registers (3.793 to 3.895 ns, mean 3.854 ns), limit 0.30 ns
   FAIL clock_tree insertion  cfg_clk 3.854 ns against core_clk 3.443 ns, difference +0.410 ns, limit 0.10 ns
   PASS current_density VDD: worst 22.9 % of its limit, 0.229 mA/um on Metal1
   PASS current_density VSS: worst 18.7 % of its limit, 0.187 mA/um on Metal1
   PASS scan_shift: 8 chains of 1165 to 1166 flops, 96 bits each emerged after exactly the chain length

The idle ratio was 4.1% on the placed design of run 03, which had no clock
tree. The routed design's tree is the cause. The builder made all 2,798
tree buffers and 278 delay buffers sg13g2_buf_16, and a power report of the
tree buffers alone over the same windows gives this split.

=============  ==============  ===========  ==============
Window         Standard cells  Tree         Share of tree
=============  ==============  ===========  ==============
workload       17.50 mW        10.21 mW     58%
idle           3.40 mW         2.98 mW      88%
=============  ==============  ===========  ==============

The tree's buffer list and its delay chains are the next work on power.
The clock-tree check measures register clock pins only, because clock
gates are nodes of the tree and the SRAM clocks are moved early on purpose.
It counts the gated branches, which spread the core_clk registers over
1.2 ns. The tree stage balanced cfg_clk on estimated clock wires, and the
extracted core_clk tree came out 0.41 ns faster.
