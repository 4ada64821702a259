.. ------------------------------------------------------------------
.. 05_global_route.rst: global route of run E
.. ------------------------------------------------------------------

===========================
Run 05: global route, run E
===========================

Global routing (``flow/grt.tcl``) used Metal2 to Metal5 for signals, with
the resources cut by 67%, 52%, 20% and 18% from Metal2 up so that detailed
routing has room. The router reported no overflow.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          238625        109575           45.92%             0 /  0 /  0
   Metal3          429082        192571           44.88%             0 /  0 /  0
   Metal4          593985         93873           15.80%             0 /  0 /  0
   Metal5          722034        127116           17.61%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4989016 um

With global-route parasitics, setup was -2.66 ns (TNS -112.96 ns) and hold
-0.09 ns before repair. After repair_design and repair_timing, setup was
-0.21 ns (TNS -0.29 ns) on the FIFO SRAM's write data and on ``m_axi_wdata``,
and hold +0.05 ns. The repair reported RSZ-0064 for a few hold checks within
its margin. Antenna repair took the violations from 154 to 0 in four rounds
with sg13g2_antennanp diodes.

The design area was 1,971,436 um2, 58% of the core with the SRAMs. The run
was judged close enough for detailed routing, which started from it.
