.. ------------------------------------------------------------------
.. 08_clean_build.rst: run G, the frozen RTL from a clean synthesis
.. ------------------------------------------------------------------

=====================================================
Run 08: run G, frozen RTL from synthesis to the ECO
=====================================================

Run G is the first run built from a committed RTL (b7f1a1a, frozen) and
committed flow, from synthesis on, at 8 threads. It carries the fixes that
the whole sign-off of run 07 called for: scan_out behind AND gates with
scan_en, port buffers, clock nets split to fanout 8, removal of the raw
resets timed in the flow, and 20% slew and capacitance margins in the tree
and global-route repairs. The ECO stage was added in this run.

The stage figures are below. Slack is the flow's own, at the slow corner for
setup and over both corners for hold, on the flow's constraints (scan_en and
test_mode free). Area is the standard-cell area without the SRAMs.

=========================  ===========  ===========  ===========  ===========
Figure                     Placement    Clock tree   Global       Detailed
                           (ideal)                   route        route (RCX)
=========================  ===========  ===========  ===========  ===========
Setup WNS (ns)             +0.26        -2.02        -0.68        -1.14
Setup TNS (ns)             0            -63.85       -3.74        -18.91
Hold WNS (ns)                           +0.10        +0.12        -0.17
Overflow                                             0
Router violations                                                 0
Hold buffers added                      3,230        36
Cell area (um2)            966,334      1,124,978    1,168,281    1,169,678
=========================  ===========  ===========  ===========  ===========

The detailed-route slack is the first ECO round's reading of the extracted
routed layout before its repairs. The area in that column is the final one,
after the first round.

Synthesis gave 49,895 cells, 38,138 without buffers and ties, and the
floorplan came out as in run 04 (die 3,794.88 x 948.78 um, 51.79% core
utilization). The clock tree stage split 48 clock nets to a fanout of 8 and
balanced cfg_clk to 3.620 ns against 3.662 ns for core_clk at the slow
corner, with the SRAM clocks at 3.27 to 3.35 ns.

The worst paths at global route ran from the pixel receiver's line register
into the line-store SRAM enables (-0.68 ns), through a hold delay cell on the
launching flop's output, and from m_axi_wready into the write master
(-0.42 ns). Detailed routing converged to no violation, and two antenna
rounds added 24 diodes.

ECO rounds
==========

The first ECO round read setup -1.14 ns and hold -0.17 ns on the extracted
layout, repaired 4 slew and 8 fanout violations, resized 104 cells, added 46
hold buffers and rerouted 333 nets. Its own timing claimed +0.10 ns setup
and +0.06 ns hold. The whole sign-off of that layout (run 09) found setup
-0.52 ns on the output FIFO's write data instead:

.. code-block:: text

   8  182.0776  1.1460  0.9791  7.9050 ^ fanout30946/X (sg13g2_buf_1)
   ...
                                -0.5237  slack (VIOLATED)

The buffer came from the round's design repair, and the tool's warning gives
the cause.

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

A net that the resizer changes loses its extracted parasitics, and the kit's
Liberty has no wire load model, so the round timed its own new and resized
nets without wires. A second round on a fresh extraction is run 10.

The ECO stage of this run was made by the stage script of commit 003c7e7.
Later commits only pass its layout, parasitics and output folder from make.

Not settled in this run: the ECO's timing of its own changes, which still
leaves out their wires; the write-master word-gate enables, whose slew was
over the limit at extraction (2.66 ns against 2.51) and was repaired only by
buffers the round could not time.
