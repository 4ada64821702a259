.. ------------------------------------------------------------------
.. 11_tree_buffers.rst: clock tree buffers for idle power, trial
.. ------------------------------------------------------------------

=========================================================
Run 11: smaller clock tree buffers, trial to global route
=========================================================

Run 09 traced the idle power miss to the clock tree, whose builder had made
every tree and delay buffer an sg13g2_buf_16 (CTS-0051: Sink buffer is
sg13g2_buf_16). The tree stage now names its buffers: sg13g2_buf_8 for the
root and trunk and sg13g2_buf_4 for the leaf clusters. Run 11 rebuilt the
scan and tree stages from the placement of run 08 with that change. Its scan
stage also carried a rule, later dropped, that starts each chain on an
ungated flop where its band holds one. It moved the head of chain 4 only,
because just 15 flops are ungated.

The buffers of the two trees are counted below.

====================  ======================  ======================
Buffers               Run 08                  Run 11
====================  ======================  ======================
Tree levels           2,798 sg13g2_buf_16     2,754 sg13g2_buf_8
Leaf clusters         (in the line above)     44 sg13g2_buf_4
Delay chains          301 sg13g2_buf_16       360 sg13g2_buf_8
====================  ======================  ======================

The power check ran on both tree-stage databases with placement parasitics,
so the figures compare the two trees and do not replace the routed figures
of run 09.

===========================  ==========  ==========
Figure (tree stage)          Run 08      Run 11
===========================  ==========  ==========
Full load (mW)               18.20       14.30
Idle (mW)                    4.00        2.81
Idle share                   22.0%       19.6%
960-pixel lines share        62.8%       61.6%
Setup TNS, slow (ns)         -63.85      -44.06
Cell area with SRAMs (um2)   1,968,671   1,894,589
===========================  ==========  ==========

Idle power fell by 30%, but not below 15%. A trace of one register's clock
in run 08 shows why: the path from the core_clk port to a knee-table
register passes 15 delay buffers and 4 tree levels before the knee table's
unit gate, and all of them toggle while the block is idle. The builder
balances each gate's clock pin against the registers and fills the
difference with delay chains ahead of the gates. Fewer of those chains, not
smaller buffers alone, is the next step.

Global routing of the trial ended with no overflow and came out better than
run 08 at the same stage.

===========================  ==========  ==========
Figure (global route)        Run 08      Run 11
===========================  ==========  ==========
Setup WNS, slow (ns)         -0.68       -0.42
Setup TNS, slow (ns)         -3.74       -2.01
Hold WNS (ns)                +0.12       +0.11
Overflow                     0           0
Cell area with SRAMs (um2)   2,011,974   1,934,929
===========================  ==========  ==========

The worst paths now start at m_axi_wready and end in the write master's
burst queue (-0.42 ns), not at the line-store SRAM enables. The run was not
routed in detail, so no layout of the current tree stage has been signed
off.
