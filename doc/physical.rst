.. ------------------------------------------------------------------
.. physical.rst: floorplan, power grid and clocking of whinchat_hdr
.. ------------------------------------------------------------------

==============================
whinchat-hdr physical design
==============================

1 Design
========

whinchat_hdr is hardened as one flat level in IHP SG13G2. The outline is a
4:1 rectangle that sits between the camera receiver on its north edge and the
memory interconnect on its south edge. The six SRAMs lie along the two long
edges with their pin rows facing the middle of the block, so the logic fills
the channels between them and the wide region in the middle. Data enters on
the north edge over the merge lanes, runs east through the compander and the
tile encoder, and leaves on the south edge next to the output FIFO. Control
enters on the west edge, at the mouth of the line-store channel.

Synthesis runs in OpenROAD-flow-scripts (``flow/config.mk``). The stages
after it are the project's own OpenROAD scripts, each of which reads the
database of the stage before and writes its own. They are listed below in
flow order, each with its make target of the same name.

============  ========================  ===============================================
Stage         Script                    Work
============  ========================  ===============================================
floorplan     ``flow/floorplan.tcl``    buffer removal, tie cells, scan flops, outline,
                                        SRAMs, pins
pdn           ``flow/pdn.tcl``          power grid
place         ``flow/place.tcl``        global placement, repair, legal placement
scan          ``flow/scan.tcl``         shared tie cells, scan chains, lockup latch,
                                        port buffers
cts           ``flow/cts.tcl``          H-tree trunk, leaf trees per gate, balance below
                                        the gates, SRAM clock lead, setup and hold repair
grt           ``flow/grt.tcl``          SRAM diodes, global route, repair, antennas
route         ``flow/route.tcl``        filler cells, detailed route
extract       ``flow/extract.tcl``      routed parasitics at the slow, typical and
                                        fast corners
eco           ``flow/eco.sh``           repair rounds on the extracted layout, each
                                        routed, extracted and judged (``eco.tcl``,
                                        ``judge.tcl``)
final         ``flow/final.tcl``        database, DEF, netlist, GDS and picture
views         ``flow/views.tcl``        LEF abstract, Liberty per corner, netlist,
                                        SPEF, SDC and GDS for integration
============  ========================  ===============================================

All figures below are from the full RTL with 8 knees and are recomputed by
the stages on every run.

2 Outline
=========

2.1 Sizing
----------

The core is sized at 52% utilization of the SRAMs and the standard cells,
counted after the ABC buffers are removed and the flops are replaced by scan
flops. The die adds the platform's core margin of 17.5 um, rounded up to whole
sites in x and whole rows in y. With a core area *A*, margins *mx* and *my*
and a 4:1 die of height *h*:

.. code-block:: text

   A = (cell area + SRAM area) / 0.52
   (4h - 2 mx) (h - 2 my) = A

The row count is rounded up, and the width is set to four times the height on
the site grid. The following table gives the resulting figures.

===========================================  ==========================
Quantity                                     Value
===========================================  ==========================
Synthesized cells                            50,016
Buffers from ABC (removed at floorplan)      11,691
Standard-cell area at synthesis              822,400 um2
Flops (all scan-replaced)                    9,326
Clock gates                                  276
Tie cells at floorplan, one for each load    9,193
Cell area with scan flops and ties           931,733 um2
SRAM area                                    843,693 um2
Core target at 52%                           3,414,279 um2
Margins (mx, my)                             17.76 um, 18.90 um
Die                                          3,794.88 x 948.78 um
Core                                         3,759.36 x 910.98 um
Core utilization at floorplan                51.84%
===========================================  ==========================

The outline counts one tie cell for each flop without a reset, as the
floorplan stage inserts them. Sharing them after placement (section 9)
removes 7,710 ties (56,000 um2, 1.6% of the core), which the repair and clock
cells of the later stages take up again.

2.2 Rows, tracks and layers
---------------------------

Rows use the kit's CoreSite (0.48 x 3.78 um). The routing tracks on Metal1 to
Metal5 are laid at 0.48 um in x and 0.42 um in y, which matches the cell pin
grid. Signals and clocks route on Metal2 to Metal5, with Metal1 left to pin
access inside the cells. TopMetal1 carries only the power grid, and TopMetal2
is left to the chip.

3 SRAM placement
================

The SRAMs are found by their master names, told apart by instance name, and
placed flush with the core edges. Each SRAM's pins lie along one long edge,
which faces the middle of the block. The places are given below, with the
lower-left corner of each SRAM in die coordinates.

==========================  ======================  ==================  ===========  ===========
Instance                    Macro                   Lower left (um)     Orientation  Pins face
==========================  ======================  ==================  ===========  ===========
u_line_store.u_ram0         512x64                  17.76, 757.44       R0           south
u_line_store.u_ram1         512x64                  822.24, 757.44      R0           south
u_line_store.u_ram2         512x64                  17.76, 18.90        MX           north
u_line_store.u_ram3         512x64                  822.24, 18.90       MX           north
u_tile_encoder.u_row_ram    512x64                  3,068.48, 757.44    R0           south
u_write_master.u_fifo_ram   256x64                  3,068.48, 18.90     MX           north
==========================  ======================  ==================  ===========  ===========

Each SRAM carries a 10 um placement halo, and the rows are cut back by the
same distance, so no cell sits against an SRAM. The 20 um gaps between line
stores 0 and 1 and between line stores 2 and 3 carry hard placement
blockages.

4 Channels and regions
======================

The SRAMs leave three regions for the logic, listed below.

===================  =====================  ===================  ==============================================
Region               x (um)                 y (um)               Contents
===================  =====================  ===================  ==============================================
Line-store channel   17.76 to 1,606.72      220.24 to 747.44     line-store writer, capture flops, read select
Middle region        1,616.72 to 3,058.48   18.90 to 948.78      pix_rx, merge lanes, companders, knee table
Eastern channel      3,068.48 to 3,852.96   147.68 to 747.44     tile encoder, write master
===================  =====================  ===================  ==============================================

The register file is not fenced. Its cfg_clk port registers settle near the
west pins and its storage near the units that read it.

5 Pins
======

Pins are placed by interface, each group within the span given below. Pins on
the north and south edges are on Metal2, and pins on the west edge on Metal3,
at least 2 um apart.

==========================================  =====  ======================  =======
Ports                                       Edge   Span (um)               Count
==========================================  =====  ======================  =======
core_clk, cfg_clk                           north  x 1,897.44, 1,902.24    2
s_axis_*                                    north  x 1,716.72 to 2,958.48  38
m_axi_*                                     south  x 2,658.48 to 3,058.48  133
s_axil_*, irq                               west   y 220.24 to 747.44      107
core_rst_n, cfg_rst_n                       west   y 220.24 to 747.44      2
scan_en, test_mode, scan_in, scan_out       west   y 220.24 to 747.44      18
==========================================  =====  ======================  =======

The pixel span is the middle region less 100 um at each end. The AXI4 span is
the eastern 400 um of the middle region, next to the output FIFO.

The two clock pins stand ten Metal2 tracks apart at the middle of the north
edge, where the clock trunk is fed (section 10). The chip must hold the two
clocks within 0.1 ns of each other at the block pins, which is simplest when
it routes them from one point. cfg_clk therefore leaves the west edge that
the other AXI4-Lite pins keep, and the architecture's pin table is changed
in this one place.

6 Power grid
============

VDD and VSS form one grid. The cell rows are fed by Metal1 rails that are
joined by via stacks to TopMetal1 stripes, which run north to south across the
whole die and are also the block's supply pins. The SRAM supply pins (VDD!,
VDDARRAY! and VSS!) run north to south on Metal4, so each SRAM carries its own
Metal5 stripes from west to east, joined to the Metal4 pins below and to the
TopMetal1 stripes above. The layers are given below.

=========  ===========  =======  =======  ========================  ======================
Layer      Direction    Width    Pitch    Offset                    Use
=========  ===========  =======  =======  ========================  ======================
Metal1     east-west    0.44 um  3.78 um  on the row edges          cell rails
Metal5     east-west    1.80 um  20.0 um  VSS 4.0 um, VDD 14.0 um   over each SRAM only
TopMetal1  north-south  2.20 um  75.6 um  VSS 13.6 um, VDD 51.4 um  stripes and block pins
TopMetal2  none                                                     left to the chip
=========  ===========  =======  =======  ========================  ======================

Metal5 offsets count from the lower edge of each SRAM and TopMetal1 offsets
from the west edge of the core, so VDD and VSS stripes alternate 37.8 um apart
on TopMetal1. The periphery part of VDD! covers only the 38.8 um of an SRAM next to its pin
edge, and the 20 um pitch puts two VDD stripes over it in either orientation.
The grid is checked for connectivity after placement, once the repair and tie
cells have joined the supply nets.

7 Clocks and timing budgets
===========================

7.1 Clocks
----------

core_clk (8.340 ns) and cfg_clk (16.680 ns) are defined on their ports and
timed together, with cfg_clk rising on every second core_clk edge. The
specification's uncertainty of 0.25 ns for setup and 0.05 ns for hold applies
to every clock. Paths between the two clocks carry another 0.10 ns, the skew
that the integration notes allow between the two clock ports, so they see
0.35 ns for setup and 0.15 ns for hold. Cells and nets are derated by 5% early
and late. Inputs are driven by sg13g2_buf_4. Ports load 10 fF (s_axis_*) or
20 fF (all others).

7.2 Budgets
-----------

The budgets at the slow corner are listed below. Port delays count from the
mean clock arrival at the registers, through ``at_mean_arrival`` of the
sign-off tool.

====================================  ======================  ============================
Path                                  Budget                  Constraint
====================================  ======================  ============================
Register to register, core_clk        8.34 ns                 period
SRAM A_CLK to capture flop            8.34 ns                 period
Pixel input to first flop             8.34 - 3.3 ns           input delay 3.3 ns
AXI4 inputs and outputs               8.34 - 4.2 ns           input and output delay 4.2 ns
AXI4-Lite and irq                     16.68 - 7.5 ns          input and output delay 7.5 ns
cfg_clk to core_clk and back          8.34 ns                 related clocks
Scan chain ends, functional mode      8.34 - 4.2 ns           input and output delay 4.2 ns
Resets to their synchronizers         4.17 ns                 maximum delay
Scan shift, every port                40 - 10 ns              input and output delay 10 ns
====================================  ======================  ============================

8 Modes and exceptions
======================

The block has two modes, each with its own constraints file. In func
(``constraints/func.sdc``) scan_en and test_mode are 0. In shift
(``constraints/shift.sdc``) they are 1, both clocks run at 40 ns, and every
port other than the clocks and the test controls is timed at 10 ns against its
own clock. The implementation flow reads the functional file with the
variable ``flow_test_free`` set. scan_en and test_mode are then left free, so
the scan paths and the reset bypass are timed and repaired as well. In that
setting the raw resets carry the input delays of their interfaces, and only
their removal is checked, because in shift the bypass tree from the reset
ports to every flop has a 40 ns period for recovery. The path from scan_en
through the scan_out gates is not timed, because scan_en is constant in both
modes. These settings exist only in the flow, and sign-off never reads them.

Every exception and its reason are listed below.

=========================================  =====  =============================================
Exception                                  Mode   Reason
=========================================  =====  =============================================
case analysis 0 on scan_en                 func   scan shift is off
case analysis 0 on test_mode               func   synchronizers and clock gates in use
set_max_delay 4.17, core_rst_n, cfg_rst_n  func   asynchronous inputs that reach only reset
                                                  synchronizers, bounded to half a core period
set_false_path -hold, same ports           func   the synchronizers retime the release
case analysis 1 on scan_en                 shift  scan flops shift and the SRAMs stay idle
case analysis 1 on test_mode               shift  raw resets reach the flops, gates are open
=========================================  =====  =============================================

9 Tie cells and scan
====================

Every flop of the kit has a reset pin, so each flop without a reset in the
RTL needs a constant high on RESET_B. The floorplan stage first gives every
load its own tie cell, because repair_tie_fanout in the installed OpenROAD
does not share ties even with -max_fanout. After placement, the scan stage
walks the tie loads in 30 um columns and lets each run of up to 8 loads
within 60 um (half perimeter) share one tie, which keeps every tie within the
kit's fanout limit of 8.

The flops are replaced by scan flops in the floorplan stage, ahead of the
power grid, and are stitched by the scan stage into 8 chains on the ports
scan_in[7:0] and scan_out[7:0], with scan_en as the shift enable. The chains
differ in length by one flop at most. Chain 0 shifts the cfg_clk flops first,
in nearest-neighbour order from its scan_in pin, and then core_clk flops. The
other chains hold core_clk flops alone. The core_clk flops are cut into eight
bands of equal count from south to north, and each band is walked east along
its lower half and back west along its upper half, so every chain starts and
ends near the west edge. scan_out is timed against the mean clock arrival in
shift, so where a band holds a flop that is clocked outside every clock gate,
the last such flop ends the chain, because its arrival lies near that mean.
Only 15 flops are ungated, so most bands hold none.

Chain 0 passes from cfg_clk to core_clk once, through the lockup latch
``scan_lockup_latch`` (sg13g2_dllrq_1 with RESET_B tied high). The latch is
open while the last cfg_clk flop's clock is low, so the first core_clk flop
takes the value half a cycle after the cfg_clk edge, which covers the skew
between the two trees in shift. The stages of every reset synchronizer stay
together in stage order, so no first stage feeds anything but its own second
stage and no chain ends on one. The SRAMs are not in the chains. Each chain
reaches its scan_out port through an AND gate with scan_en (``scan_out_gate_0``
to ``scan_out_gate_7``), which replaces the tie cell that held the port low in
the RTL. scan_out therefore stays low in functional mode, as the RTL and the
testbench expect, and no chain end counts as a port register there.

The scan stage writes the order of every chain to ``scan_chains.rpt`` in its
build folder, from scan_in to scan_out, for the scan shift simulation.

Once the chains are stitched, every port except the two clocks gets an
sg13g2_buf_4 next to its pin, so the chip sees one known input load and one
known output drive on each port. The clock ports are buffered by the tree.

10 Clock distribution
=====================

10.1 Structure
--------------

Both clocks enter at the middle of the north edge (section 5) and are
distributed by the tree stage (``flow/cts.tcl``) in the levels given below.
Only the first four levels run while the block is idle. Every level below a
clock gate stops with its gate.

=====  ===============================  ===============================  ================
Level  Element                          Cell                             Ungated
=====  ===============================  ===============================  ================
1      root at the pin, feed to centre  sg13g2_buf_8                     yes
2      H-tree: centre, two half nodes   sg13g2_buf_8                     yes
3      four taps on the spine           sg13g2_buf_8                     yes
4      unit gates, chains ahead         sg13g2_slgcp_1, sg13g2_buf_2     chain and pin
5      stage gates and register groups  sg13g2_slgcp_1, sg13g2_buf_4     no
6      balance delay                    sg13g2_buf_2, dlygate4sd3        at free registers
7      clusters of eight to registers   sg13g2_buf_2 to buf_16 by slew   no
=====  ===============================  ===============================  ================

The trunk is an H-tree along the block's long axis. Its spine lies at the
middle of the core (y 474.39 um), which is the middle of the channel between
the north and south SRAM rows. The centre buffer sits under the pins at
x 1,897.44 um, the two half nodes at a quarter of the core length to either
side, and the four taps at the middle of each quarter (x 487.68, 1,427.52,
2,367.36 and 3,307.20 um). Each branch of a level therefore has the same
length: 455 um from the root to the centre, 940 um from the centre to a half
node and 470 um from a half node to a tap. Release 1.1 drove the root,
centre and half nodes with sg13g2_buf_16. Release 1.2 uses sg13g2_buf_8,
which drives the 940 um runs well within the flow's slew limit and costs
0.06 mW less on the tree-stage estimate, all of it ungated. The script finds the trunk's sinks by query on the clock port's
net and gives each to the tap of its quarter. They are the eleven unit clock
gates, the six SRAM clock pins and six free registers (reset synchronizer and
phase sampler).

Each clock gate is placed by the placer with the registers that it drives.
The registers that a unit gate drives directly go behind a buffer of their
own, so that they are not mixed into a cluster with the unit's stage gates.
Below each gate output and each such register group the loads are grouped
by place into clusters of at most eight (the kit's fanout limit, which holds
on clock nets too), by halving them along the longer side of their extent
until each part is small enough, and each cluster gets a buffer at its
centroid. The cluster buffers are grouped again in the same way, until the
net's driver has eight loads or fewer. A gate with more than eight loads
first drives one buffer beside it, and so does a gate with fewer loads that
spread over more than 60 um, because an sg13g2_slgcp_1 driving its spread
loads gave 0.95 ns of slew after extraction in run 13. Every gate that
drives other gates also drives one buffer beside it. The tree stage writes
the slew at every gate output to ``gate_slew.rpt``.

Release 1.1 let the tool's tree builder build these trees. Its balanced
trees took 3,234 buffers for about 9,600 sinks, and the clusters take 1,512
(trial t3d, runs/19_power_recovery.rst). Every leaf buffer starts as
sg13g2_buf_2 and is made one size stronger, over up to eight rounds on
placement parasitics, while the worst slew at its loads exceeds 0.19 ns at
the slow corner where they include register clock pins, or 0.35 ns where
they are buffers only. The 0.19 ns gave 124 ps at the typical corner after
extraction in release 1.1, against sign-off's 150 ps. Release 1.1 sized the
leaf buffers by the span of their nets instead (sg13g2_buf_8 beyond 150 um,
buf_16 beyond 400 um), and the leaf buffers were then 3.24 mW of 11.45 mW.

10.2 Balance below the gates
----------------------------

The leaf trees differ in depth, and the registers beside a unit gate lack
one gate and one leaf tree against the rest. The registers' clock arrivals
are read at the slow corner on placement parasitics, and the target is the
latest mean arrival of any leaf net. Going down from the ports, every net
below a gate, or one that drives only free registers, gets a chain of delay
stages worth the least that every register below it still lacks, less what
its ancestors already received. Gaps above 0.9 ns take
sg13g2_dlygate4sd3_1 stages of about 0.8 ns first, and sg13g2_buf_2 stages
make up the rest. The first round counts each stage at the top of its delay
range, later rounds count it at its measured delay, and every round rounds
down. Rounding to the nearest in the middle rounds put one 0.1 ns stage on
every leaf net 0.07 ns early (trial t3e, 156 stages more). Each round is legalized before it is measured, because
the stages of a chain go in at one point and the legalizer spreads them,
which put up to 0.27 ns on some registers in run 12. Six rounds are run.

Where a buffer drives the lengthened net, the chain goes ahead of that
buffer, which keeps driving the registers, because an sg13g2_buf_2 at the end
of a chain gave up to 400 ps of clock slew at registers at the typical corner
in run 13. After a stage gate the chain drives the leaf tree's first buffers.

What every register below a unit gate lacks goes ahead of that gate, on its
clock pin, and the rest below the gates. A unit gate's clock pin lies about
3 ns ahead of its registers, and its enable is timed to that pin, so the
chain ahead of it gives the enable paths the same time back (-1.47 ns on the
register file's storage gate after extraction in run 13). The chains ahead
of the eleven unit gates, those of the free registers and those of the SRAM
clocks (section 10.3) run at idle. Every other chain toggles only while its
gate is open.

pix_rx's unit gate is opened by the pixel input's valid in the same cycle,
and that input arrives 3.3 ns after the mean clock arrival. Its clock pin
takes one sg13g2_dlygate4sd3_1 and one sg13g2_buf_2 ahead of it before the
balance, which left -0.19 ns (run 13) and -0.55 ns (run 14) at global route
without them.

10.3 SRAM clocks
----------------

Each SRAM clock pin has a buffer of its own on its tap, followed by delay
stages that set it ahead of the registers' mean arrival by at least 0.8 ns
at the slow corner and 0.45 ns at the fast one. The leads follow from the
macros' timing. Their inputs must be held up to 1.05 ns after A_CLK at the
slow corner and 0.41 ns at the fast one (A_DIN and A_BM, with A_ADDR at 0.85
and 0.34 ns), while a flop's clock-to-output and the shortest path give
about 0.4 and 0.2 ns. The inputs' setup times are negative (-0.2 to
-0.9 ns), and the read path from A_CLK (6.3 to 6.6 ns) is the longest in the
block, so it gains what the inputs give up. Input hold is therefore met by
the clock and not by delay cells on the data paths.

The two floors bind in turn. A delay cell (sg13g2_dlygate4sd3_1) takes
0.8 ns from the slow lead but only 0.27 ns from the fast one, and a buffer
0.12 and 0.05 ns, while the registers' tree of buffers shrinks to about 40%
from the slow corner to the fast one. Run 12 set the lead at the slow corner
alone (0.8 to 0.9 ns), which left 0.19 ns at the fast corner, and hold repair
then put four delay cells on the output FIFO's write-data tail. The chain is
therefore built a few stages at a time, measured at both corners after each
round, and stops before either lead falls below its floor.

10.4 cfg_clk
------------

All cfg_clk registers, the AXI4-Lite port registers, their gate and the
cfg_clk reset synchronizer, sit at the west end beside the AXI4-Lite pins.
The cfg_clk feed repeats the core_clk path to the west tap (root, centre,
west half node and tap, with the same cells and lengths) two rows north of
it, and its registers then take part in the same balance as those of
core_clk, with the same target. The two clocks' mean arrivals are reported
by the tree stage and checked on the extracted layout by the project's
clock-tree script.

10.5 Wire model of the balance
-------------------------------

The balance reads clock arrivals on placement estimates with the
platform's clock wire (2.49 ohm/um and 0.145 fF/um). That is about five
times the kit's sheet resistance on Metal2 to Metal5, and every register
reads 0.05 to 0.30 ns later than after extraction. What matters to the
balance is not that offset but how much it differs between leaf nets. Run
20's routed layout was timed with several wire models at the slow corner,
and each leaf net's mean register arrival compared with the extraction
(``flow/clock_correlation.tcl`` and the same reading on the global-route
database, runs/17_clock_balance.rst). The following table gives the
extracted minus estimated arrival over its 2,118 leaf nets.

=====================================  ========  ================  ========
Estimate                               Mean      Range             Std dev
                                       (ns)      (ns)              (ns)
=====================================  ========  ================  ========
placement, platform clock wire         -0.192    -0.304 to -0.046  0.039
placement, 1.2 ohm/um, 0.155 fF/um     -0.005    -0.148 to +0.125  0.055
placement, 0.55 ohm/um, 0.155 fF/um    +0.111    -0.048 to +0.271  0.073
global routes, platform layer values   +0.085    -0.147 to +0.283  0.113
global routes, 0.515 ohm/um            +0.179    -0.047 to +0.384  0.118
=====================================  ========  ================  ========

The platform's clock wire varies least between leaf nets, and the sign-off
sheet resistance, with placement estimates or on global routes, spreads the
error two to three times wider, so the balance keeps the platform's model.
Its outliers were u_compander1 (0.11 ns later than the rest after
extraction, from the unbuffered unit gate of section 10.1) and a few leaf
nets at the ends of long branches. What the estimate cannot reach is
balanced on the extraction after routing (section 11.2).

10.6 Repair after the tree
--------------------------

After the trees, the constraints are read again with the tree in place, so
that the port budgets count from the mean register arrival. Slew and
capacitance are repaired with a margin of 20%, setup at the slow corner with
a margin of 0.1 ns and hold at the fast one with 0.05 ns. The stage reports
the hold cells that this repair adds.

11 Routing and layout
=====================

Signals and clocks route on Metal2 to Metal5. Metal1 serves only for pin
access, and TopMetal1 only for the grid. The global router keeps part of each
layer in reserve, as the following table shows, because detailed routing on a
crowded Metal2 is slow.

=========  ==========
Layer      Reserve
=========  ==========
Metal2     65%
Metal3     50%
Metal4     15%
Metal5     15%
=========  ==========

After global routing, design and timing are repaired again on the routed
parasitics, with margins of 20% on slew and capacitance, because the first
routed layout moved them by about that much, and of 0.05 ns on setup and
hold. Every stage repairs slew to 0.75 ns instead of the kit's 2.5 ns,
because nets that placement left on sg13g2_buf_1 and small gates reached 0.9
to 1.7 ns after extraction on the worst paths of run 13. A hold margin of 0.15 ns found 3,840 endpoints on the designed tree of
run 12, grew the area by 3% and took setup from +0.05 to -1.20 ns. Antenna
violations are repaired with sg13g2_antennanp diodes.

Run 08's global-route timing was compared with its slow extraction on the
755 worst setup endpoints. The platform's layer values on global routes
read 0.37 ns more pessimistic on average than the extraction (0.66 ns with
a further factor of 1.12), so the slow corner keeps them. The fast corner,
which decides hold, takes them 12% down like the extraction. The outliers,
up to 1.1 ns worse extracted, were paths through chains of hold delay cells,
whose delay grows with the extracted load.

The rows are filled with plain filler cells (sg13g2_fill_1 to sg13g2_fill_8)
before detailed routing. The kit's decap cells are not used, because they
break the Metal1 spacing rule M1.b next to some cells. The GDS is written by
KLayout from the final DEF with the kit's cell and SRAM layouts merged in.

11.1 Repair on the extracted layout
-----------------------------------

Global-route parasitics missed the slew of some long nets by up to 20%, so
the last misses are repaired on the routed layout. The extract stage runs
OpenRCX with the kit's pattern rules, which are nominal, and writes SPEF with
the capacitance scaled by 1.12 for the slow corner and 0.88 for the fast
corner, as sign-off reads them. The eco stage reads that SPEF and repairs
real slew, capacitance and fanout violations, with no margin. The resizer
does not buffer a macro output, so an SRAM read data pin over its load limit
gets an sg13g2_buf_4 beside it. Setup is repaired with 0.10 ns of margin and
hold with 0.05 ns. A net that the resizer touches loses its extracted
parasitics. Up to commit af95e78 such nets were timed without wire load,
which hid 1 ns on one new buffer in run E, and in run 18 let design repair
put an sg13g2_buf_1 on eight loads (0.93 ns of slew), so that the round
read -0.495 ns on its extraction and was dropped. The stage now sets
placement estimates as the source for changed nets before it reads the
extraction over every net, so a new or resized net is timed on its Steiner
tree until the round is extracted; on run 18's layout one such round took
the judgement from -0.197 to +0.042 ns (runs/15_clean_checkout.rst).
Estimates from global routes were tried first and stopped a second round,
because the stored guides miss what antenna repair and the round before
changed. The setup margin stays wider here than in earlier stages. Earlier hold repair put several delay cells in series on
the shared tail of the output FIFO's write-data mux, where one would serve,
so a delay cell on a failing setup path is removed when the hold slack
through it exceeds its own slow-corner delay by 0.05 ns, and setup and hold
are repaired once more. The SRAMs' inputs allow 0.5952 ns of slew at the slow
corner, less than the flow's 0.75 ns, and placement left sg13g2_buf_1 and
sg13g2_buf_2 cells on long nets into them, which reached 0.601 ns at the row
SRAM's A_DIN[16] in trial t22a and failed the sign-off's slew check. After
the timing repairs, a buffer that drives an SRAM input above 0.50 ns is
therefore made the next size up. Every unchanged cell is locked for
legalization, so only new and resized cells move. Nets whose pins changed or moved lose their
wires and are routed again incrementally, and antenna repair follows as in
the route stage. The stage writes its slack before and after the repair to
``before.rpt`` and ``after.rpt``.

In run 08 a buffer that design repair added in the ECO (sg13g2_buf_1
driving 182 fF) cost about 0.7 ns on the output FIFO's write data, which
sign-off found and the stage's own timing did not. A second round on a fresh
extraction of the first round's layout was tried in run 10. It left fewer
failing endpoints but a worse worst slack (-0.71 against -0.52 ns).

The stage therefore judges each round on its own extraction
(``flow/eco.sh``). The routed layout is first timed on its extraction
(``flow/judge.tcl``, setup at the slow corner and hold at both).
While either fails, a round repairs, reroutes the touched nets, and is
extracted and timed afresh. A round is kept only when the sum of the
negative worst setup and hold slacks rises by more than 5 ps, and the first
round that gains nothing ends the stage with the best layout so far, as
does a round that stops with an error, which ``eco.rpt`` then names. Up to
three rounds are run, and ``eco.rpt`` lists each round's figures.

11.2 Clock balance on the extraction
------------------------------------

The clock-eco stage (``flow/clock_eco.tcl``) runs between the extraction of
the routed layout and the timing ECO. It reads every register's late clock
arrival at the slow corner from the extraction, as the project's clock-tree
check does, for both clocks, since cfg_clk's registers share the tree
stage's target and its mean must stay within 0.10 ns of core_clk's, and the delay of one balance stage (sg13g2_buf_2
driving one load) as the mean over the layout's balance stages. Where the
registers already lie within a window of 0.27 ns and no leaf net is
spread, the layout is passed on unchanged. The window keeps
0.03 ns of the project's 0.30 ns limit for the timing ECO and the fresh
extraction that follow. Otherwise the stage makes four moves:

1. A leaf net with a register over 400 um from its driver is split by
   halving along its longer side until no group spans over 300 um, each
   group behind an sg13g2_buf_4 at its centre, and the single-load stage
   right ahead of the driver is taken out to make up for the new buffer.
   The tree stage does not split a leaf net of eight registers or fewer,
   and run 23's line-store read flags lay 1,190 um from their
   sg13g2_buf_16, at 181 ps of clock slew at the typical corner (limit
   150 ps). The net's registers sit out the pass's balance, since the
   extraction does not hold the new nets. A single buffer for the far
   registers alone made them the latest in the block (run 24 A).
2. The unit whose latest register lies latest loses balance stages ahead
   of its unit gate, as many as bring that register down to the latest
   register of any other unit.
3. The window's upper edge is the 99.5th percentile of the arrivals, or
   the earliest that a later leaf net can reach by losing its single-load
   balance and ECO stages, whichever is later. Each leaf net above it loses
   those stages, nearest first, by their measured delay, until it lies
   within the window.
4. Every leaf net whose earliest register lies before the window gets
   sg13g2_buf_2 stages ahead of its driver, as many as it lacks, but no more
   than its own latest register leaves room for. Where a gate drives the
   registers, the first stage is an sg13g2_buf_4 after the gate. What a
   net lacks is counted at 0.7 of the measured stage delay and the room at
   the full delay, because a stage ahead of a leaf buffer gave about
   0.106 ns against the 0.157 ns measured in run 22.

New cells are legalized with every other cell locked, the changed nets lose
their wires and are routed again incrementally with antenna repair, as in
the timing ECO, and the layout is extracted afresh for the timing ECO
(section 11.1), which judges it on its own wires. The stage writes its
figures to ``clock_eco.rpt``.

make runs the stage three times, each pass on the last one's layout and
extraction. Rerouting a pass's nets moves leaf nets that it did not touch
(run 22: 0.350 ns of skew after one pass), and a stage put in after a long
wire can give twice the delay counted. In run 23, with two passes that set
the window's top at the latest register, one such stage left a word gate's
net of the write master 0.133 ns after every other, the second pass put
1,165 stages in below it, and the final layout spread over 0.452 ns. The
first two passes' files stay in ``clock_eco/pass1`` and ``clock_eco/pass2``.

11.3 Antennas at the SRAMs
--------------------------

The kit's antenna rule holds the metal joined to a gate, summed over Metal1
up to each layer, to 200 times the gate's area. A driver's or a diode's
diffusion protects a gate only from the layer on which it joins the gate.
The SRAM's abstract gives each input one gate area (0.20085 um2) and its
own wire only up to the pin on Metal2 (up to 12.2 um2 of it), and the GDS
holds the rest, so check_antennas judges these nets on part of their metal,
and the kit's antenna deck, which counts any diffusion on a net as
protection on every layer, passes them. Without the diodes below, the
layout breaks the rule on two line-store SRAM address nets, which only the
strict reading below shows (run 25 A in the table).

The grt stage therefore places an sg13g2_antennanp beside every SRAM input
that a logic cell drives, in the first row beyond the halo at the pin's x
position, and beside every gate that an SRAM output drives, and legalizes
them before the first global route (``flow/macro_diodes.tcl``). The same
procedure runs again after the global-route repair, in each clock-eco pass
and in each timing-ECO round, before their legalization, so that a net that
a repair changes gets its diode and is routed again; a diode already on the
net within 30 um of an SRAM pin, or 12 um of a gate, stays. The clock-eco
stage counts no diode as a load, and a diode on a stage's output net moves
with the load when the stage is taken out. SRAM inputs held by a tie cell
(A_DLY, A_BM and the BIST inputs, 1,321 pins) get none, since each tie cell
sits on a short net beside its pins; the strict reading of run 25 below
shows no marker on those nets.
In run 25 the stage placed 685 diodes, one each for 381 SRAM inputs and
304 gates, and legalization put them at most 27.91 um from an SRAM pin and
10.13 um from a gate; the later stages kept all of them.

``make check-antenna-strict`` (``scripts/antenna_strict.sh``) runs the
kit's antenna deck on the final GDS with three edits made at run time: a
layer's area counts unless a driver or diode of over 0.16 um2 joins the
gate on that layer or below, and every gate is held to the limits without
a diode. It sees the metal and gates inside the SRAMs. A marker of the
cumulative metal rule at a ratio of 220 or less is listed and stands; any
other marker fails. ``make check-macro-diodes`` checks on the final
database that every diode of this section is on its net within reach. The
table gives the strict reading on two final layouts, each deck run taking
about 12 minutes on the full GDS.

=========================  ==================================  ==================================
Marker                     Run 25 A (flow of c978ae6,          Run 25 (flow of aa45cbd,
                           7 threads)                          8 threads)
=========================  ==================================  ==================================
Over 220                   4 gates inside line store 1 on the  none
                           nets of A_ADDR[4] and A_ADDR[5]
                           (net25827, rx_beat[6]): 254.9 and
                           222.5 from Metal4 up
200 to 220                 4 gates inside line store 2:        3 gates of sg13g2_buf_4 wire25869
                           202.1 and 207.0 from Metal2 up      (net net25858, a 380 um repeater
                                                               net from wire25870): 200.2 from
                                                               Metal3 up
=========================  ==================================  ==================================

Run 25 A is ``make final`` of commit c978ae6, the flow without these
diodes, at seven threads. The one net listed in run 25 is a plain logic
net whose driver joins the gates only above Metal3 (the ratio grows on
Metal3 and no further); the flow places no diodes for such nets by this
reading, so only the check sees them, and another route can bring more.

12 Hand-off views
=================

``make views`` writes the views that chip integration needs into the views
folder of the build. Each timing view is written in an OpenROAD session that
holds only its own corner, because with several corners loaded the fast view
took the slow corner's clock-to-output delays.

==============================  ==================================================
View                            Content
==============================  ==================================================
whinchat_hdr.gds                final layout with the kit's cells and SRAMs merged
whinchat_hdr.lef                abstract with pins and obstructions
whinchat_hdr.v                  netlist without filler cells
whinchat_hdr_slow.lib           timing model, slow corner (1.08 V, 125 C), late
whinchat_hdr_slow_early.lib     timing model, slow corner, early
whinchat_hdr_typ.lib            timing model, typical corner (1.20 V, 25 C), late
whinchat_hdr_typ_early.lib      timing model, typical corner, early
whinchat_hdr_fast.lib           timing model, fast corner (1.32 V, -40 C), late
whinchat_hdr_fast_early.lib     timing model, fast corner, early
whinchat_hdr_CORNER.spef        extracted parasitics of each corner
whinchat_hdr.sdc                functional constraints as read in the slow session
==============================  ==================================================

12.1 Timing models
------------------

``write_timing_model`` writes each corner's model from the final database
with propagated clocks, the functional SDC without its input driving cell
and the corner's SPEF. It leaves the SDC's 5% timing derate out of every
arc and times each port from an ideal edge, and on run 20's views this left
the models up to 0.27 ns optimistic at the ports. The written model is
therefore kept only for its ports, pin capacitances, clock tree latencies
(nominal, from an ideal edge, and used by no check) and the load axis and
transition tables of its clock-to-output arcs.
``flow/view_arcs.tcl`` then times every port arc again in OpenSTA on the
netlist and SPEF views with the whole functional SDC, drivers and loads
included, and writes its figures into the model. The arcs are timed on the
views and not on the database, because OpenROAD's database gave the clock
ports a shorter driver delay than the netlist and SPEF views do (0.050
against 0.056 ns at core_clk, slow corner), and the views are what the chip
reads.

Every arc starts at the arrival at the first load of its pin, clock pins
included. The chip computes its own driver's delay into the pin, so the
block's arcs must not hold it a second time. Each figure is the worst over
the port's endpoints for each clock, as listed below (all in ns at the
view's corner).

=================  =======================================================  ===================
Arc                Figure                                                   Derate
=================  =======================================================  ===================
setup_rising       late data delay to the register input, less the early    in the arc
                   clock latency of that register, plus its setup time
hold_rising        late clock latency of the register, less the early       in the arc
                   data delay, plus its hold time
recovery_rising    late delay to the reset synchronizer's reset pin, plus   in the arc
                   its recovery time, without clock latency (section 12.3)
rising_edge        latest (late view) or earliest (early view) delay from   applied by the chip
                   the clock pin to the output, at the SDC's 20 fF load
=================  =======================================================  ===================

The clock-to-output tables keep the written model's slope along the load
axis and are moved to pass through the timed figure at the load that it was
timed with, the pin's own capacitance plus 20 fF. An arc of the written
model without a figure, or a figure without an arc, stops ``make views``.
The rewritten files say in their comment that they were rewritten and by
which script.

The figures hold for the SDC's drive, an sg13g2_buf_4 at every input, and
have no slew axis. At the slow corner that drive gives about 0.09 ns of
slew at a clock pin. In a trial on run 20's final database the block's
clock latency grew by about 0.06 ns for each 0.1 ns of slew at a clock pin,
and a data input's delay by about the same for each 0.1 ns at that input.
A chip that drives a pin much more slowly must time that pin flat.

12.2 Derate and uncertainty
---------------------------

The derate covers variation in the block's own cells and wires, so each
path through the block must carry it exactly once. A chip's
``set_timing_derate`` scales the delay arcs of every cell that it times,
the block's model included, but never a setup, hold or recovery constraint.
The check arcs therefore carry the 5% themselves, late data against early
clock for setup and the reverse for hold. The clock-to-output arcs carry
none of it, so that the chip's own 5% scales them as it would scale the
netlist's cells.

One delay table serves both the latest and the earliest path in a chip's
analysis, while the block's earliest clock-to-output path is shorter than
its latest one before any derate. In the same trial a single table read
0.053 to 0.077 ns optimistic for output hold at the slow corner. Each corner
therefore has a late view for setup and an early view for hold, equal but
for the clock-to-output tables, which the chip reads as the corner's
maximum and minimum libraries.

The specification's clock uncertainty (0.25 ns for setup and 0.05 ns for
hold, 0.35 and 0.15 ns between the two clocks) stands for the jitter of the
clock source and the skew between the two clock ports at the block's pins.
Both belong to the chip's clocks up to those pins, and the chip applies its
own uncertainty to every check, the block's arcs included. The models
therefore carry none of it, because a model that held it would count it
twice.

12.3 Reset ports
----------------

core_rst_n and cfg_rst_n are asynchronous and reach only reset
synchronizers. The SDC bounds their wires with ``set_max_delay 4.170
-ignore_clock_latency`` and has no hold check on them, because the
synchronizers retime the release. Each reset has a recovery_rising arc to
every clock whose synchronizer it reaches (core_rst_n to core_clk and
cfg_clk, cfg_rst_n to cfg_clk). The arc holds the derated delay from the
pin to the synchronizer's reset pin plus the recovery time, and no clock
latency is subtracted. A chip that bounds the reset with ``set_max_delay
-ignore_clock_latency`` to the block's pin therefore sees exactly the
netlist's slack, as the SDC does. A chip that times the reset against the
clock instead reads it pessimistic by the block's clock latency (about 2.8
ns at the slow corner), never optimistic. The views have no removal arcs,
as the SDC has no removal check.

12.4 Read-back limits
---------------------

``make check-views`` times every port of each corner's late and early
views in a one-instance top with the functional SDC and compares each
port's setup and hold slack with those of the netlist and SPEF views
(``scripts/views_read_back.sh``). The port delays of the top are moved by
the latency of the SDC's reference register from the clock port's loads,
because the top's own reference is the block's clock pin.

The arcs are built from the same flat timing, so what remains is the top's
view of each pin as one capacitance, where the netlist has the port's
wire. At the clock pins the netlist's driver delay spreads 0.003 ns more
between early and late than the top's does at the slow corner, and this
reads as up to 0.004 ns of optimism at the inputs. The check allows a
model slack up to 0.005 ns above the netlist's and up to 0.010 ns below it.
The pessimism limit is the larger one, because pessimism costs the chip
margin but never a failure. Both limits are small against what the check
must catch: the missing derate gave 0.07 to 0.27 ns, and the wrong-corner
fault fails by over 1 ns.

13 Results
==========

The stages give the figures below for run 24 (release 1.3: RTL of commit
c8d3d33, flow of commit 681a30f), with run 22 (release 1.2) for comparison
in the last column. Slack is at the slow corner for setup and over both
corners for hold, with 5% OCV and the uncertainties of section 7, on the
flow's constraints. The routed column is the flow's judgement of the
clock-eco stage's layout on its own extraction, the ECO column that of the
ECO round that was kept, and the sign-off column the partial sign-off run
with ``--record`` on the final layout. Run 24's stages up to routing are
run 23's, whose stage figures were not read for this document.

===========================  ==========  ==========  ==========  ==========
Figure                       Routed,     ECO         Sign-off    Run 22
                             clock-eco                           sign-off
===========================  ==========  ==========  ==========  ==========
Setup WNS (ns)               -0.513      +0.112      +0.249      +0.243
Setup TNS (ns)               -0.823      0.000       0           0
Hold WNS (ns)                -0.053      +0.050      +0.070      +0.072
Cell area with SRAMs (um2)                           1,859,425   1,852,700
===========================  ==========  ==========  ==========  ==========

Run 25 (release 1.4: the same RTL, flow of commit aa45cbd with the
diodes of section 11.3, built from an empty folder) gave -0.238 ns of setup
and -0.064 ns of hold on the clock-eco stage's extraction, +0.041 and
+0.047 ns after the second ECO round, which was kept, and +0.199 and
+0.067 ns in the sign-off, with 1,856,752 um2 of cells with SRAMs. Its own
register skew is 0.268 ns (3.350 to 3.618 ns, mean 3.457 ns) with cfg_clk
0.035 ns ahead of core_clk (``runs/21_sram_antennas.rst``).

In release 1.1 the worst paths ran from the write master's command queue
head to the W data registers, through 31 cells and placement's buffers;
the worst paths of runs 22 to 24 were not read for this document. The
flow's judgement reads setup about 0.14 ns worse than the sign-off does in
run 24 (0.19 ns in run 22), so it is the pessimistic one.

On run 24's routed extraction the core_clk registers spread over
0.566 ns (3.119 to 3.685 ns). The clock-eco stage's three passes split
seven spread leaf nets, took out 15 stages and put in 601 (section 11.2),
after which the project's clock-tree script read 0.304 ns, and 0.297 ns on
the final layout's own extraction (3.387 to 3.684 ns, mean 3.505 ns), with
cfg_clk 0.047 ns ahead of core_clk, within the limits of 0.30 and 0.10 ns.
In release 1.2 (run 22) the final figures were 0.278 ns and cfg_clk
0.002 ns behind.

The floorplan check (``scripts/check_floorplan.tcl``, ``make
check-floorplan``) holds the scan-stitched database to the outline,
utilization (52% within 2 points), halos and blockages, SRAM places and
orientations, pin edges, routing and supply layers, and the scan chains:
eight chains from scan_in to scan_out, every scan flop on one, lengths within
8 flops of each other, and a lockup latch wherever a chain changes clock.
Its chain part runs again on the final database (``make
check-chains-final``), where hold cells and the ECOs have edited the scan
nets: each chain is traced through buffers and delay cells in the order
that scan stitching wrote, to scan_out through its scan_en gate, and the
lockup latch must be clocked like the flop before it. The utilization
target is not held there, since the tree and the repairs add about two
points.

14 Power
========

Run 24's final layout (release 1.3), extracted, at the typical corner,
over 12 line times of the testbench's own runs (``scripts/power_ratio.sh``
with six-digit power reports; the split is its ``power_split.txt``), with
runs 22 (release 1.2) and 21 (release 1.1) below it:

==================  =========  =========  =========  =========  ==========  ======
Load                Clock      Registers  Logic      Leakage    Std cells   SRAMs
                    (mW)       (mW)       (mW)       (mW)       (mW)        (mW)
==================  =========  =========  =========  =========  ==========  ======
Full load           3.165      5.274      1.328      0.013      9.781       0.698
Idle                0.703      0.065      0.249      0.013      1.030       0.002
960-pixel lines     1.956      2.808      0.867      0.013      5.644       0.271
Full load, run 22   3.172      5.270      1.324      0.013      9.779       0.698
Full load, run 21   4.612      5.491      1.338      0.014      11.454      0.698
Idle, run 21        0.810      0.069      0.268      0.014      1.160       0.002
==================  =========  =========  =========  =========  ==========  ======

Idle is 10.5% of full load (limit 15%) and 960-pixel lines 57.7% (limit
62%), in standard-cell power. The sign-off's own workload window gives
power_mw 10.406 mW for run 24 (10.402 mW for run 22, 12.063 mW for run 21),
against the goal of at most 10.85 mW. Release 1.2 lowered the clock network
by 1.44 mW, from smaller leaf trees (1,512 cluster buffers against 3,234 of
the tool's builder), leaf buffers sized by slew and a trunk of
sg13g2_buf_8, and the registers by 0.22 mW, mostly their clock pins, from
the tighter gate enables of the RTL (``runs/19_power_recovery.rst``, which
also splits the power by element of the clock network). Release 1.3's
repairs and clock balance left full load within 0.01 mW of release 1.2's.
At idle the ungated network still toggles: the H-tree,
the taps' nets, the chains ahead of the unit gates, the free registers'
and the SRAM clocks' chains, and the gates' clock pins (section 10).
Activity was annotated on all pins in each run.
