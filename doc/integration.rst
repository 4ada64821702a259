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
are the GDS, the LEF abstract, Liberty views at the slow, typical and fast
corners, the netlist, SPEF at each corner and the functional SDC as read at
the slow corner (``make views``, listed in the physical design document,
section 12). The scan shift constraints are ``constraints/shift.sdc``.

2 Clocks
========

core_clk (8.340 ns) and cfg_clk (16.680 ns) must come from one source, with
cfg_clk divided by two so that every rising edge of cfg_clk coincides with a
rising edge of core_clk. The block times paths between them as single-cycle
paths of 8.340 ns. The skew between the two clock ports, measured at the
block pins, must stay within 0.1 ns at every corner. That skew is included in
the block's constraints as extra uncertainty between the two clocks.

In scan shift both ports carry the 40 ns test clock with the same 0.1 ns skew
limit.

3 Resets
========

core_rst_n resets the core domain and is also the reset of the block's
AXI4-Stream input and AXI4 master. The interconnect port that the master
drives, and the pixel source, must be reset with it. Otherwise a burst cut by
the reset leaves beats and responses owed across the interface. cfg_rst_n
resets only the AXI4-Lite port registers and the interrupt flop. Both resets
are asserted asynchronously and must be held for at least four cycles of
their clock. They are released inside the block by its own synchronizers.

4 Pixel source
==============

The pixel source must meet the line protocol of the specification, section
4.2: lines of exactly LINE_BEATS consecutive beats, the short line of a row
at most three line times after its long line, and at least six line times
without a line between frames. A line time at full width is 2,960 core
cycles.

5 Frame buffer
==============

The block writes 11,520 bytes a row pair from FB_BASE and 8 bytes a row pair
from REC_BASE. A 1920 x 1280 frame takes 7,372,800 bytes of tile data and
5,120 bytes of records. Software reads a pair's record to find its length and
row flags, and swaps frame buffers by writing FB_BASE and REC_BASE and setting
CTRL.COMMIT during a frame.

6 Power
=======

The block's supply pins are TopMetal1 stripes that run north to south across
the whole block, VDD and VSS alternating 37.8 um apart. TopMetal2 is left to
the chip, which is expected to strap VDD and VSS east to west across the
TopMetal1 pins, each net at a pitch of 100 um or less. The static IR-drop
limit of the specification (3% of the supply on each rail) is the block's own
share. It is measured with sources at the crossings of such straps with the
TopMetal1 pins of the same net, with VDD straps at y = 50 um and VSS straps at
y = 100 um from the block's south edge, each repeated every 100 um. The drop
in the chip's grid above those crossings comes on top of it.
