.. ------------------------------------------------------------------
.. 02_trial_placement.rst: first floorplan and placement
.. ------------------------------------------------------------------

=====================================
Run 02: first floorplan and placement
=====================================

The 16-knee netlist of run 01 was taken through the project's floorplan,
power grid and placement stages (``make place``, 4 threads). The floorplan
stage sized the core at 52% and placed the SRAMs and pins as the plan's
floorplan says.

.. code-block:: text

   tie cells                            9217
   cell area with scan               1001669 um2
   die                           3870.72 x 967.68 um
   core utilization                    51.74 %
   Design area 1902203 um^2 53% utilization.

Setup slack on ideal clocks at the slow corner, with OCV and uncertainty, was
+0.15 ns, on ``u_write_master.cq_head[0]`` to ``m_axi_wdata[55]`` (7.53 ns
arrival). The SRAM read path had +1.01 ns and the AXI4 inputs +1.86 ns. The
placed slack is inside the 5% of the period that the RTL needed before
layout, so no RTL path was changed for timing.

Two findings came out of this run. The die is 15% wider than the plan's first
estimate, because flops make up about 60% of the cell area. And every flop
without a reset in the RTL got its own tie cell on RESET_B (9,217 ties, about
67,000 um2), because every flop of the kit has a reset pin. The ties are now
shared by location in the scan stage (run 04). Not checked in this run: the
clock tree, routing and hold.
