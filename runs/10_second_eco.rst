.. ------------------------------------------------------------------
.. 10_second_eco.rst: a second ECO round on run 08
.. ------------------------------------------------------------------

=====================================
Run 10: a second ECO round on run 08
=====================================

Run 09 showed that the ECO round times the nets it changes without wires. A
second round was therefore run on a fresh extraction of the first round's
layout, so that the first round's buffers would be timed on their real
wires. It read setup -0.72 ns on the flow's constraints, resized 27 cells,
added one, rerouted 61 nets, routed clean with no antenna violation, and
claimed +0.11 ns for itself. The sign-off command's timing on its final
layout, stopped once the slack group had reported, gave this.

.. code-block:: text

   setup/func/slow_1p08V_125C: -0.71107 ns (at least 0), u_write_master.spill_word[0]/Q to
     u_write_master.u_fifo_ram.u_macro/A_DIN[15]; 5 of 19298 endpoints miss, by 2.034 ns in all

===================  ============  ============
Figure               Run 09        Run 10
===================  ============  ============
Setup WNS (ns)       -0.524        -0.711
Setup TNS (ns)       -3.31         -2.03
Failing endpoints    15            5
Hold                 met           met
Electrical           pass          pass
===================  ============  ============

The worst path again carries a first-round buffer, fanout31003
(sg13g2_buf_1, 190 fF, 1.00 ns), and five hold delay cells in series on the
write-data mux tail. The second round did not resize the buffer, and its
own timing again left out the wires of what it changed. The worst slack got
worse, so the flow keeps one round, and the rest of this run's sign-off was
not run. The fix belongs before the ECO: hold at the FIFO SRAM's data inputs
padded on the short branches rather than the shared tail, and design repair
that sizes its buffers for the wires they drive.
