.. ------------------------------------------------------------------
.. 12_designed_tree.rst: designed clock distribution, rebuild
.. ------------------------------------------------------------------

===========================================================
Run 12: designed clock distribution, rebuilt from floorplan
===========================================================

Runs 08 to 11 left the tree to the builder, which balanced each clock gate's
clock pin against the registers with delay chains ahead of the gates. Those
chains and the tree above them toggled while the block was idle, and the
registers' clock arrivals spread over 1.17 ns. Run 12 rebuilt the frozen
RTL from the floorplan (synthesis of run 08 kept) with the distribution of
the physical design document, section 10: both clock pins side by side at
the middle of the north edge, an H-tree trunk to four taps, leaf trees built
per gate, balance delay below the gates and SRAM clocks 0.8 ns ahead. The
fast corner's wire capacitance was also taken 12% down, as the extraction
reads it (section 11). The flow is that of commit 89082de.

Run 08's global-route database was first compared with its slow
extraction on the 755 worst setup endpoints. The platform's layer values
read 0.37 ns more pessimistic on average than the extraction, and 0.66 ns
with a further factor of 1.12, so the slow estimate is kept as it is. The
outliers were the output FIFO's A_DIN paths, 1.1 ns worse extracted: each
carried five hold delay cells of about 0.7 ns, whose delay rose with the
extracted load. The SRAM clock lead removes the need for those cells.

The worst path at global route in run 11 (m_axi_wready to the write
channel's queue head, -0.42 ns) carried two hold delay cells of 0.6 ns at
the input, put there because the capturing register's clock was late
against the mean arrival. Its logic is the write channel's own handshake
(five gates and a buffer), within the interface rule, so the RTL stays.

1 Tree stage
============

The picture shows the network after the balance: the trunk in red, the
clock gates in green, the leaf trees in blue and the balance stages in
orange. It was drawn by ``make clock-picture`` (``flow/clock_picture.tcl``
and ``flow/clock_picture.py``) from the tree stage's database of run 12.
The file has since been drawn again from later runs, and now holds the
tree of run 21 (record 17).

.. image:: clock_tree.png

The balance converged in six rounds to the figures below. The tree stage's
report (``cts.rpt``) gives the arrivals on placement parasitics at the slow
corner.

::

    register groups beside gates, own buffer         10
    leaf tree buffers                                3217
    balance round 1   target 4.192 ns, registers 1.152 to 4.194 ns, 163 nets, 182 stages
    balance round 6   target 4.192 ns, registers 4.014 to 4.329 ns, 210 nets, 210 stages
    balance delay buffers                            1357
    register arrivals after balance, slow            4.040 to 4.357 ns, mean 4.156 ns
    SRAM A_CLK lead                                  0.881 to 0.918 ns
    core_clk mean arrival, slow, before repair       4.233 ns
    cfg_clk mean arrival, slow, before repair        4.221 ns
    hold repair cells, tree stage                    3199

===================================  ==============  ==============
Figure (tree stage)                  Run 08          Run 12
===================================  ==============  ==============
Register arrivals, slow (own check)  1.17 ns spread  0.48 ns spread
cfg_clk against core_clk (own)       +0.41 ns        -0.02 ns
Clock buffers                        3,099           4,423
Of them balance or delay             301             1,417
Hold repair cells at the tree stage  3,230           3,199
Setup WNS, slow (ns)                 -2.02           -0.64
Setup TNS, slow (ns)                 -63.85          -6.76
Cell area with SRAMs (um2)           1,968,671       1,882,928
Full load, typical (mW)              18.20           11.10
Idle (mW)                            4.00            1.11
Idle share                           22.0%           10.0%
960-pixel lines share                62.8%           57.4%
===================================  ==============  ==============

The power figures are those of the project's power script on the tree-stage
database with placement parasitics. Idle power fell to a tenth of full load,
because only the trunk, the gates' clock pins, the SRAM clocks and the free
registers run at idle. The register spread after repair (0.48 ns against
0.32 ns when the balance ended) comes from the legalizer spreading the
stacked balance stages and from design repair on the leaf nets; the
project's own limit of 0.30 ns is still missed.

The worst setup paths at the tree stage start at test_mode, which the flow
leaves free, and end at unit clock gates, whose clock pins now lie about
3 ns ahead of the registers. In both sign-off modes test_mode is constant,
so these paths are not timed there. The hold repair did not shrink: the
flow's 0.1 ns margin at the tree stage and 0.15 ns at global route, with
5% OCV on a 4.2 ns tree, still call for delay on most scan shift paths.

2 Global route
==============

Global routing ended with no overflow (25.8% of the routing resource used,
4.90 m of wire). Setup was repaired to +0.05 ns, and hold repair with the
stage's margin of 0.15 ns then found 3,840 endpoints, grew the area by 3%
and left setup at -1.20 ns (TNS -33.01 ns), all on the output FIFO's write
data:

::

    u_write_master.spill_word[2] -> u_write_master.u_fifo_ram.u_macro/A_DIN[18]
      place19462/X (sg13g2_buf_1)        0.82   8.96
      hold29802/X (sg13g2_dlygate4sd3_1) 0.71  10.64
      hold29803/X (sg13g2_dlygate4sd3_1) 0.65  11.37
      hold29804/X (sg13g2_dlygate4sd3_1) 0.66  12.12
      hold29805/X (sg13g2_dlygate4sd3_1) 0.66  12.85
      slack (VIOLATED)                          -1.20

The FIFO's A_CLK led the registers by 0.91 ns at the slow corner but by only
0.19 ns at the fast one, where the macro holds A_DIN for 0.36 ns. The SRAM
chain had two sg13g2_dlygate4sd3_1 stages, which lose two thirds of their
delay from the slow corner to the fast one, while the registers' tree of
buffers keeps 40%. Hold repair at the fast corner then filled the shared
tail of the write-data mux again. The run was stopped in detailed routing.

The tree stage now sets each SRAM lead at both corners (floors of 0.8 ns
slow and 0.45 ns fast), and the tree stage and global route repair hold with
0.05 ns of margin. Run 13 rebuilds from the tree stage with both changes.
