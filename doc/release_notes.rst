.. ------------------------------------------------------------------
.. release_notes.rst: releases of whinchat_hdr
.. ------------------------------------------------------------------

==========================
whinchat-hdr release notes
==========================

1 Release 1.1
=============

Release 1.1 is commit 6f12e16: the frozen RTL of commit b7f1a1a, the frozen
outline (die 3,794.88 x 948.78 um), and the flow, views, testbench and
record of figures of that commit. Later commits add run records and
documents only. No tag marks it in this repository.

The release run is run 21: ``make signoff`` from a clean checkout of
6f12e16 with an empty build folder at 8 threads, and ``signoff run
--release`` on the same final database, started once ``make signoff`` had
begun its own sign-off run.

1.1 Changes from release 1.0
----------------------------

The following table lists what changed and why.

===============================  ==================================================
Change                           Reason
===============================  ==================================================
Every clock gate that drives     u_compander1's unit gate drove its eight loads
gates drives an sg13g2_buf_8     itself at 0.81 ns of slew and was the late tail of
first (tree stage)               the extracted skew
Clock balance on the extraction  The tree stage's estimate differs from the
(``make clock-eco``), both       extraction by leaf net, and release 1.0 missed the
clocks, window 0.27 ns           project's 0.30 ns skew limit (0.431 ns)
SRAM input slew repair in the    A trial layout failed the sign-off's slew check at
ECO stage                        an SRAM data input (0.601 ns against 0.5952 ns)
Liberty views carry the 5%       Release 1.0's views were up to 0.27 ns optimistic
derate in their check arcs,      at the ports, and the resets were not compared
early and late views, recovery
arcs for the resets
Extra bench with monitors on     Four surviving mutants change only clock gating
the tile encoder's unit gate     or the backlog SRAM's use, which the
and the backlog SRAM             microarchitecture now specifies
===============================  ==================================================

1.2 Verdict
-----------

The release run ended::

    SIGNOFF PASS whinchat_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

with these figures: setup +0.168 ns and hold +0.076 ns (both modes, every
corner), 12.06 mW at the typical corner in the sign-off's workload window,
49,889 synthesized cells, cell area 1,028,700 um2 without the SRAMs, wire
length 3.71 m, static IR drop 0.05% on each rail, clock slew at registers
124 ps at the typical corner, mutants 86.7% of all and 90% in control
logic (the release counts the sign-off bench alone), line and branch
coverage 100%. The release bars leave out the kit's extra DRC rules and the
density check for a block of over 10,000 cells, which ``make signoff``'s
own whole run (run 21 S) runs. That run ended ``SIGNOFF PASS whinchat_hdr:
30 passed`` too (DRC with 862 rules in 6,085 s), with mutants at 93.3% and
100% with the extra bench.

``make signoff`` exited 0. The project's own checks after its sign-off run
all passed, and each rejected its bad input:

==============================  ==================================================
Own check                       Run 21
==============================  ==================================================
Clock skew, core_clk            0.291 ns over 9,215 registers (limit 0.30 ns)
cfg_clk against core_clk        0.026 ns ahead (limit 0.10 ns)
Idle power                      10.1% of full load (limit 15%)
960-pixel-line power            57.2% of full load (limit 62%)
Clock-gating share              99.84% of 9,326 flops
Current density                 20.1% of the limit at worst
Views read-back                 LEF clean; Liberty at most 0.0036 ns optimistic,
                                every port and both resets at all three corners
Four-state, isolation, scan     pass
==============================  ==================================================

2 Pending
=========

``signoff/pending`` is empty. The margins that remain thin are the clock
skew limit (0.009 ns), the inputs' optimism in the Liberty views (0.0036 ns
of the read-back's 0.005 ns), which have no slew axis, and the
all-mutants bar at a release (26 of 30 against 26, with two survivors
whose change the specification leaves free). The integration notes,
section 11, give what a chip must know of them.

3 Views
=======

``make views`` writes the hand-off views from the final database into
``build/whinchat_hdr/views``, and ``make signoff`` builds them on its way to
the own checks. The integration notes (``doc/integration.rst``, section 10)
list them with what each was checked against and how a chip reads the late
and early Liberty views.

4 Release 1.0
=============

Release 1.0 is commit 66a8447 (run 20). A ``v1.0`` tag was made only in a
local checkout and is not in this repository. Its release run and its
whole sign-off run both ended ``SIGNOFF PASS whinchat_hdr: 30 passed``
(setup +0.201 ns, hold +0.070 ns, 12.06 mW), but ``make signoff`` exited
non-zero, because two of the project's own checks failed: the clock skew
limit (0.431 ns against 0.30 ns) and the Liberty views' read-back (up to
0.27 ns optimistic at the ports). Release 1.0 is therefore not signed off
in full, and release 1.1 replaces it.
