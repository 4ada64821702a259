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
own whole run (run 21 S) runs.
