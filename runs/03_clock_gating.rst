.. ------------------------------------------------------------------
.. 03_clock_gating.rst: idle power and unit-level clock gates
.. ------------------------------------------------------------------

=======================================
Run 03: idle power and unit clock gates
=======================================

The power-ratio check (``scripts/power_ratio.sh``) was run on the scanned
placement of commit da314ea, with activity from the testbench's workload,
idle and crop runs over 12-line windows. Both ratios missed.

.. code-block:: text

   full load   10.20 mW
   idle         3.28 mW   32.1 %   (limit 15 %)
   crop         6.93 mW   67.9 %   (limit 62 %)

At idle, 289 flops still ran on the free clock (169 of them in the write
master's record queue, pointers and counters) and took about 2.24 mW, and the
251 clock gates took 0.77 mW more. The clock tree was not built yet, and its
ungated part would add to idle power.

Each unit was put behind one clock gate near the root, whose enable is the
unit's same-cycle activity (input valid or any stage valid), with the stage
gates below it. The write master's bookkeeping flops were gated by their own
update enables (commit ba7baf9). The same check on a rebuilt placement gave
the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Full load
     - 10.20 mW
     - 7.86 mW
   * - Idle
     - 32.1 %
     - 4.1 %
   * - Crop (960-pixel lines)
     - 67.9 %
     - 54.9 %
   * - Flops gated
     - 96.9 %
     - 99.8 %
   * - Clock pins on the ungated core_clk network
     - 519
     - 23

These are estimates at the typical corner with placement parasitics and no
clock tree. The figures on the routed database are in the README table once
measured. The RTL change was compared with the previous RTL on every bench
run, output by output and cycle by cycle, with no difference.
