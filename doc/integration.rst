.. ------------------------------------------------------------------
.. integration.rst: notes for chip integration of whinchat_hdr
.. ------------------------------------------------------------------

==============================
whinchat-hdr integration notes
==============================

1 Block
=======

whinchat_hdr is one hardened block, instantiated once per camera. Its ports
are those of the interface specification, section 1, and its hand-off views
are the GDS, the LEF abstract, late and early Liberty views at the slow,
typical and fast corners, the netlist, SPEF at each corner and the functional SDC as read at
the slow corner (``make views``; section 10 below lists each view with its
corner and what it was checked against). The scan shift constraints are
``constraints/shift.sdc``. Section 11 lists what is still open.

The block carries no fill shapes. Its rows hold plain filler cells only, and
its density has not been checked on any layer, because its sign-off
configuration runs no density deck. The LEF abstract obstructs Metal1 to
Metal5 and TopMetal1 over the whole outline, and the SPEF and Liberty views
were made without fill. The chip must therefore not fill inside the outline
on any layer but TopMetal2, which belongs to the chip and may be filled over
the block. To do so it covers the outline with the kit's nofill layers
(datatype 23) of Activ, GatPoly, Metal1 to Metal5 and TopMetal1 before it
runs the kit's fill. That fill keeps its own spacing from the block's pins
and edge shapes, so no keep-out beyond the outline is needed. If the chip's
density check then fails inside the outline, the block needs fill of its own
and a new extraction and sign-off.

2 Clocks
========

core_clk (8.340 ns) and cfg_clk (16.680 ns) must come from one source, with
cfg_clk divided by two so that every rising edge of cfg_clk coincides with a
rising edge of core_clk. The block times paths between them as single-cycle
paths of 8.340 ns. The skew between the two clock ports, measured at the
block pins, must stay within 0.1 ns at every corner. That skew is included in
the block's constraints as extra uncertainty between the two clocks.

Both clock pins are on Metal2 at the middle of the north edge, core_clk at
x = 1,897.44 um and cfg_clk 4.8 um east of it, so that the chip can route
both from one point with matched wires. Inside the block each clock reaches
its registers through about 3.1 ns of tree at the slow corner on the
extracted layout (3.3 ns on the tree stage's estimate, run 18), and the two
trees are balanced to each other (physical design document, section 10).

In scan shift both ports carry the 40 ns test clock with the same 0.1 ns skew
limit.

3 Port timing
=============

Every port is timed against the mean clock arrival at the block's own
registers (the register nearest that mean is the reference pin of each
delay), so the budgets below are those that the chip sees at the block pins
once it has clocked the block. The block's timing views carry the arcs from
the clock pins, tree included. Inputs are driven by an sg13g2_buf_4 in the
block's constraints and every port is loaded with 20 fF (10 fF on the pixel
input).

=====================  ========  ====================  ====================
Interface              Clock     Input delay (ns)      Output delay (ns)
=====================  ========  ====================  ====================
AXI4-Stream pixels     core_clk  0.0 to 3.3            -
AXI4 master            core_clk  0.0 to 4.2            0.0 to 4.2
AXI4-Lite slave, irq   cfg_clk   0.0 to 7.5            0.0 to 7.5
scan_in, scan_out      core_clk  0.0 to 4.2            0.0 to 4.2
every port in shift    both      0.0 to 10.0           0.0 to 10.0
=====================  ========  ====================  ====================

In func mode scan_en and test_mode must be held at 0, and core_rst_n and
cfg_rst_n are asynchronous with at most 4.17 ns of wire to their
synchronizers, the chip's and the block's together (section 10). In shift mode both clocks run at 40 ns and scan_en and
test_mode are held at 1.

4 Resets
========

core_rst_n resets the core domain and is also the reset of the block's
AXI4-Stream input and AXI4 master. The interconnect port that the master
drives, and the pixel source, must be reset with it. Otherwise a burst cut by
the reset leaves beats and responses owed across the interface. cfg_rst_n
resets only the AXI4-Lite port registers and the interrupt flop. Both resets
are asserted asynchronously and must be held for at least four cycles of
their clock. They are released inside the block by its own synchronizers.

Either reset may be asserted alone. While cfg_rst_n alone is asserted the
AXI4-Lite slave holds its ready outputs low, and the datapath and the
registers keep running with their values. While core_rst_n alone is
asserted the core domain is reset, pixel beats are dropped, the master
drives no valid, and the slave holds its ready outputs low, because the
registers behind it are in reset. An AXI4-Lite access in flight at either
reset is completed or dropped as the specification, section 3.2, describes.

5 Pixel source
==============

The pixel source must meet the line protocol of the specification, section
4.2: lines of exactly LINE_BEATS consecutive beats, the short line of a row
at most three line times after its long line, and at least six line times
without a line between frames. A line time at full width is 2,960 core
cycles.

6 Frame buffer
==============

The block writes 11,520 bytes a row pair from FB_BASE and 8 bytes a row pair
from REC_BASE. A 1920 x 1280 frame takes 7,372,800 bytes of tile data and
5,120 bytes of records. Software reads a pair's record to find its length and
row flags, and swaps frame buffers by writing FB_BASE and REC_BASE and setting
CTRL.COMMIT during a frame.

7 Power
=======

The block's supply pins are TopMetal1 stripes that run north to south across
the whole block, VDD and VSS alternating 37.8 um apart. TopMetal2 is left to
the chip, which is expected to strap VDD and VSS east to west across the
TopMetal1 pins, each net at a pitch of 100 um or less. The static IR-drop
limit of the specification (3% of the supply on each rail) is the block's own
share. It is measured with sources at the crossings of such straps with the
TopMetal1 pins of the same net, with VDD straps at y = 50 um and VSS straps at
y = 100 um from the block's south edge, each repeated every 100 um. The drop
in the chip's grid above those crossings comes on top of it. With those
feed points the block drops 0.48 mV on VDD and 0.46 mV on VSS at worst
(0.04% of 1.2 V, release run 25 R), under 2% of its 3% share.

Power at the typical corner on the routed, extracted layout, each over 12
line times of the testbench's own runs (full load: run ``workload``; idle:
run ``idle``, clock running and no pixels; 960-pixel lines at full line
timing: run ``crop``), with activity annotated on every pin
(``scripts/power_ratio.sh`` with six-digit power reports, run 21's final
layout, release 1.1):

==================  =========  =========  =========  =========  ==========  ======
Load                Clock      Registers  Logic      Leakage    Std cells   SRAMs
                    (mW)       (mW)       (mW)       (mW)       (mW)        (mW)
==================  =========  =========  =========  =========  ==========  ======
Full load           4.612      5.491      1.338      0.014      11.454      0.698
Idle                0.810      0.069      0.268      0.014      1.160       0.002
960-pixel lines     2.734      2.920      0.883      0.014      6.551       0.271
==================  =========  =========  =========  =========  ==========  ======

Release 1.2 lowered full-load power by recovering it from the clock
network and the gate enables, and releases 1.3 (run 24) and 1.4 (run 25)
keep it. The sign-off's power figure on release 1.4's final layout is
10.341 mW per instance against release 1.1's 12.063 mW (release run 25 R),
so the four instances of a chip draw about 41.4 mW in place of 48.3 mW at
full load. The following table gives the project's own measurement on the
final layouts of releases 1.1 and 1.4, standard cells plus SRAMs.

==================  ===============  ===============  ====================
Load                Release 1.1      Release 1.4      Four instances,
                    (mW)             (mW)             release 1.4 (mW)
==================  ===============  ===============  ====================
Full load           11.454 + 0.698   9.717 + 0.698    41.7
Idle                1.160 + 0.002    1.024 + 0.002    4.1
960-pixel lines     6.551 + 0.271    5.605 + 0.271    23.5
==================  ===============  ===============  ====================

The sign-off's window and the project's 12-line windows differ, which is
why 10.341 mW and 10.415 mW both stand for full load. In release 1.4 idle is
10.5% and 960-pixel lines 57.7% of full load in standard-cell power,
against the specification's 15% and 62%. Clock is the dynamic power of the
clock network (tree buffers and clock gates), registers and logic that of
the flops and of the other cells; the SRAMs are not in the ratios.


8 Scan and test
===============

The block has eight mux-D scan chains of 1,165 or 1,166 flops, from
scan_in[7:0] to scan_out[7:0]. Chain 0 holds the cfg_clk flops first and
passes to core_clk through one lockup latch, and the other chains are on
core_clk only. test_mode bypasses the reset synchronizers and opens every
clock gate through its test enable. scan_out is gated by scan_en, so it is
low in func mode. The SRAMs are not in the chains, and their A_MEN is held
low while scan_en is 1. Shift runs at 40 ns with both clock ports carrying
the test clock.

9 SRAMs
=======

The six SRAMs are the kit's single-port macros (four and one of 512 x 64,
one of 256 x 64). A_DLY is tied to 1 and the BIST inputs are tied inactive.
A_MEN is low in every cycle without an access. Each SRAM clock is set ahead
of the registers by at least 0.8 ns at the slow corner and 0.45 ns at the
fast one, so that the macros' input hold is met by the clock (physical
design document, section 10.3). The macros' Liberty views cover the slow,
typical and fast corners, and their layouts enter the GDS from the kit.

10 Views
========

``make views`` writes the views from the final database; ``make
check-views`` reads them back as a user would (``scripts/views_read_back.sh``).
Each corner has a late and an early Liberty view, which are equal but for
their clock-to-output arcs.

==============================  ========  =====================================================
View                            Corner    Checked against
==============================  ========  =====================================================
whinchat_hdr.gds                -         the kit's DRC decks and LVS in the whole sign-off run
whinchat_hdr.lef                -         read into a fresh OpenROAD database with the kit's
                                          technology LEF: outline, every pin shape equal to the
                                          layout's, VDD and VSS on TopMetal1 only, obstructions
                                          on Metal1 to Metal5 (and TopMetal1)
whinchat_hdr.v                  -         the sign-off's equivalence and gate-level bench runs
                                          use the same final netlist
whinchat_hdr_CORNER.lib         slow,     with the early view in a one-instance top in OpenSTA,
                                typ,      against the netlist with the cells' Liberty and the
                                fast      same corner's SPEF, every port's setup, hold and
                                          recovery slack
whinchat_hdr_CORNER_early.lib   slow,     with the late view, as above
                                typ,
                                fast
whinchat_hdr_CORNER.spef        slow,     the flow's extraction with the kit's rules, scaled
                                typ,      1.12, 1.00 and 0.88 in capacitance as the sign-off
                                fast      scales its own
whinchat_hdr.sdc                slow      the functional SDC as the slow session read it
==============================  ========  =====================================================

The chip reads the late view of a corner as its maximum library and the
early view as its minimum library (in OpenSTA, ``read_liberty -max`` and
``read_liberty -min``). It applies its own clock uncertainty and its own 5%
derate to the block's instance as to its other cells. The block's setup,
hold and recovery arcs already hold the block's derate, which a chip's
``set_timing_derate`` never scales, and its clock-to-output arcs hold none,
so the chip's derate gives them theirs. Every arc counts from the block's
pin, so the chip's driver delay into the pin is the chip's own. The arcs
were timed with an sg13g2_buf_4 driving every input and have no slew axis,
so a pin driven much more slowly is timed flat (physical design document,
section 12).

The chip times each raw reset with the budget of the block's own
constraints: ``set_max_delay 4.170 -ignore_clock_latency`` from its reset
source to the block's core_rst_n or cfg_rst_n, with no hold check. The
views hold a recovery arc from each reset to every clock whose synchronizer
it reaches, whose value is the block's own wire to the synchronizer plus
the recovery time. Under that constraint the chip therefore reads the
netlist's slack. A reset timed against a clock instead reads pessimistic by
the block's clock latency.

The LEF abstract read back clean (3,794.88 x 948.78 um, 601 pin shapes of
303 pins). The views of release 1.1 were written by ``make views`` inside
``make signoff`` of commit 6f12e16 (run 21), and ``make check-views`` read
them back at every corner there. The check's wrong-corner fault failed as
it must. The table lists the model's slack minus the netlist's over the
ports of each check, in ns, positive where the model is optimistic.

==========  ===================  ===================  ===================  ===================  ===================
Corner      Input setup          Input hold           Output setup         Output hold          Reset recovery
==========  ===================  ===================  ===================  ===================  ===================
slow        +0.0030 to +0.0034   +0.0028 to +0.0036   -0.0001 to +0.0001   -0.0001 to +0.0000   +0.0001 to +0.0004
typ         +0.0023 to +0.0028   +0.0021 to +0.0027   -0.0001 to +0.0001   -0.0001 to +0.0001   +0.0001 to +0.0004
fast        +0.0019 to +0.0024   +0.0017 to +0.0021   -0.0001 to +0.0000   -0.0001 to +0.0000   +0.0001 to +0.0005
==========  ===================  ===================  ===================  ===================  ===================

Run 20's views, read back the same way, had given the resets 6.06 and
6.11 ns of slack at the slow corner on the model against about 3.1 ns on
the netlist. The views of run 21 give the netlist's figures.

The check allows 0.005 ns of optimism and 0.010 ns of pessimism, and every
port passes at every corner. The small optimism at the inputs comes from
the clock pins, where the netlist's driver delay into the port's wire
spreads slightly more between early and late than a driver into the
lumped pin capacitance does (physical design document, section 12.4).

11 Open items
=============

What the chip must know of the block's open items and thin margins (each
also in the README):

- The Liberty views' arcs hold for an sg13g2_buf_4 driving every input and
  have no slew axis. A pin driven much more slowly is timed flat with the
  netlist and SPEF views (section 10).
- The block's own register skew limit (0.30 ns) is met on release 1.4's
  extracted layout with 0.032 ns to spare (0.268 ns, core_clk registers
  3.350 to 3.618 ns late arrival at the slow corner, run 25), and cfg_clk
  lies 0.035 ns ahead of core_clk. The mean insertion delay is 3.457 ns.
  Clock slew at registers is 125.3 ps against the sign-off's 150 ps at the
  typical corner, and port skew 0.103 ns against 0.5 ns.
- The block's GDS meets the kit's antenna rules read strictly, with the
  SRAMs' own metal and gates, but for one logic net at a ratio of 200.2
  against 200 (physical design document, section 11.3). The LEF abstract
  carries no antenna values for the block's pins, so the chip's antenna
  check counts neither the block's gate area at an input nor its wire: a
  chip net into an input should be protected at the chip's side of the pin.
- Release 1.4 is signed off: ``make signoff`` of commit 9220d0e exited 0
  and its release run passed (README).
