.. ------------------------------------------------------------------
.. release_notes.rst: release 1.0 of whinchat_hdr
.. ------------------------------------------------------------------

==============================
whinchat-hdr release 1.0 notes
==============================

1 Release
=========

Release 1.0 is commit 66a8447, tagged ``v1.0``: the frozen RTL of commit
b7f1a1a, the frozen outline (die 3,794.88 x 948.78 um), the flow of commit
5bc7ab1 and the record of figures that the sign-off holds a whole run to.
Later commits add documents and records, and six-digit power reports in
the project's power check (``scripts/power_ratio.tcl``).

The release run is run 20: ``make signoff`` from a clean checkout of
66a8447 with an empty build folder, 8 threads, and ``signoff run --release``
on the same final database. The release run was started once ``make
signoff`` had begun its own sign-off run, so that both ended within the
working session; both read the same build. The project's own checks ran
beside them on that build (``make views`` and ``make -k checks-rtl
checks-placed checks-routed``), the same commands that ``make signoff``
runs after its sign-off run.

2 Verdict
=========

The release run (``signoff run --release`` on run 20's final database)
ended::

    SIGNOFF PASS whinchat_hdr: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

with these figures: setup +0.201 ns and hold +0.070 ns (both modes, every
corner), 12.06 mW at the typical corner in the sign-off's workload window,
49,889 synthesized cells, cell area 1,030,100 um2 without the SRAMs, wire
length 3.71 m. The release bars leave out the kit's extra DRC rules and the
density check for a block of over 10,000 cells; ``make signoff``'s own
whole run (run 20 S) runs them, and ended ``SIGNOFF PASS whinchat_hdr: 30
passed`` too (DRC 6,664 s).

Signed off at ``whinchat_hdr``: the testbench on RTL and both netlists,
coverage, mutants, equivalence, crossings, structure, setup and hold in
func and shift at every corner on the sign-off's extraction, clocks (port
skew, clock slew at registers), electrical limits, constraints, exceptions,
placement, power grid, routing, antennas, static IR drop (0.05% on each
rail), DRC and LVS.

The project's own checks on run 20's build: four-state, operand isolation,
clock-gating share (99.84%), scan shift through all eight chains, current
density (18.9% of the limit), idle power 10.8% and 960-pixel lines 57.3%
of full load pass, and each rejects its bad input. With the six-digit power
reports of a later commit on the same layout, full load is 11.45 mW of
standard cells (clock 4.60, registers 5.49, logic 1.35, leakage 0.01 mW)
and 0.70 mW in the SRAMs, idle 1.24 mW (10.8%) and 960-pixel lines
6.59 mW (57.5%). Two checks fail and stand below.

3 Pending
=========

Two of the project's own checks fail, each in ``signoff/pending`` with its
figure and cause:

- **Clock skew, own limit.** core_clk registers spread over 0.431 ns at the
  slow corner on the extracted layout against the project's 0.30 ns
  (cfg_clk within 0.047 ns of core_clk passes). The tree stage balances on
  placement estimates, which read every leaf net 0.04 to 0.29 ns late
  against the extraction. A balance round on the extraction
  (``flow/clock_eco.tcl``, trial C2 on run 18's layout) brought the spread
  to 0.277 ns with setup and hold still met after the ECO round, and is not
  yet a stage of the flow. The sign-off's own clock checks (port skew, clock
  slew at registers) pass.
- **Liberty views.** Read back in a one-instance top against the netlist
  with its SPEF, the timing models are optimistic at the ports by up to
  0.27 ns of input hold, 0.22 ns of input setup and 0.11 ns of output setup
  at the slow corner. Until they carry the derate, the chip times the
  block's ports flat with the netlist and SPEF views, or keeps the margins
  that the integration notes give (section 10). The LEF abstract reads back
  clean.

4 Views
=======

``make views`` writes the hand-off views from the final database into
``build/whinchat_hdr/views``, and ``make signoff`` builds them on its way to
the own checks:

========================  ==============================================
View                      Content
========================  ==============================================
whinchat_hdr.gds          final layout with the kit's cells and SRAMs
whinchat_hdr.lef          abstract: pins on their edges, obstructions on
                          Metal1 to Metal5, VDD and VSS on TopMetal1
whinchat_hdr.v            final netlist without filler cells
whinchat_hdr_slow.lib     timing model, slow corner (1.08 V, 125 C)
whinchat_hdr_typ.lib      timing model, typical corner (1.20 V, 25 C)
whinchat_hdr_fast.lib     timing model, fast corner (1.32 V, -40 C)
whinchat_hdr_CORNER.spef  extracted parasitics at each corner
whinchat_hdr.sdc          functional constraints as read at the slow corner
========================  ==============================================

The scan shift constraints are ``constraints/shift.sdc``. The integration
notes (``doc/integration.rst``) give clocking, port timing, resets, the
supply and IR-drop assumptions, scan, the SRAMs, the views with what each
was checked against, and the open items. The build needs the tools of the
README, the sign-off command among them.
