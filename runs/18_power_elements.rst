.. ------------------------------------------------------------------
.. 18_power_elements.rst: release 1.1's power by clock element
.. ------------------------------------------------------------------

=====================================================
Run 21 rebuilt: power by clock-network element (1.2)
=====================================================

Run 21's final layout was rebuilt on a new machine by ``make final`` at 8
threads from a clean clone of commit 30429d9 (same flow as 6f12e16). Its
tree stage reported the same balance target (3.010 ns) and 828 balance
stages as run 21. ``make views check-power`` then gave 11.4540 mW of
standard-cell power and 0.6979 mW in the SRAMs at full load, equal to
run 21. ``scripts/power_elements.tcl`` read the same three activity files
(workload, idle, crop) on the final database and its typical extraction
and wrote ``runs/18_power_elements.txt`` and ``runs/18_gate_openings.txt``
(both generated, copied unchanged). Full load, mW, typical corner:

=======================  =====  ======  ======  ======  ======
Element                  Cells  Cell    Wire    Pins    Total
=======================  =====  ======  ======  ======  ======
trunk                    8      0.086   0.177   0.020   0.282
chains ahead of gates    49     0.116   0.019   0.028   0.163
unit gates               12     0.028   0.001   0.006   0.034
stage gates              264    0.122   0.004   0.017   0.143
gate-output buffers      20     0.053   0.064   0.022   0.140
balance, tree stage      756    0.203   0.020   0.094   0.316
balance, clock-eco       201    0.059   0.005   0.032   0.097
balance, free registers  25     0.050   0.004   0.009   0.063
SRAM lead chains         30     0.087   0.008   0.015   0.110
leaf buffers             2,976  1.465   1.102   0.677   3.243
registers' clock pins    9,326  3.395   -       -       3.395
registers' data          9,326  1.941   -       0.150   2.091
logic                    -      0.411   -       0.953   1.364
leakage                  -      -       -       -       0.014
standard cells           -      -       -       -       11.454
=======================  =====  ======  ======  ======  ======

What the table shows, as read here:

- The balance stages of both stages cost 0.48 mW together, the trunk
  0.28 mW and the SRAM leads 0.11 mW. Removing all of them would not
  reach the goal's 1.21 mW.
- The leaf buffers (3.24 mW, 1.10 mW of it in their wires) and the
  registers' clock pins (3.40 mW) are 58% of standard-cell power. 1,628
  of the leaf buffers were made buf_8 or buf_16 for their span at the
  tree stage, because a gate's registers lie far apart. Placing registers
  with their gate, and so shorter leaf nets with small drivers, is the
  largest clock-distribution source that the table shows.
- Of the 152 gates that open in the workload, 12 are shown open in
  cycles in which none of their registers can have changed (the sum of
  their registers' Q toggles lies below their open cycles): the unit
  gates of the two companders (11,592 open, at most 144 with data), the
  two merge lanes (11,640, at most 240), pix_rx (23,088, at most 192),
  line_store (23,076, at most 11,619), tile_encoder's idle gate (35,520,
  at most 24,966), write_master's unit gate (5,940, at most 534) and
  four write_master and tile_encoder stage gates. These gates carry
  6 to 38 registers each; their own leaf trees, not the stage gates
  below them, are what a tighter enable would stop. The stage gates'
  bounds (open 11,520; data 4,000 to 11,520) cannot decide whether they
  are loose: the activity file gives toggle counts and no times.
- Known weakness of the gate table: a gate that is never open can show
  a lower bound of 1 toggle and an upper bound of 0 (the upper bound is
  capped at the open cycles; the toggle is the window's first value).

Not done in this session: no design change, no tree-stage trial, no
routed run for release 1.2. The power goal stays listed in
``tb/pending`` at 12.06 mW.
