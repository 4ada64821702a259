.. ------------------------------------------------------------------
.. 01_trial_synthesis.rst: first full synthesis and the knee count
.. ------------------------------------------------------------------

=========================================
Run 01: first full synthesis, KNEES = 16
=========================================

The full RTL of commit 2fc0385 was synthesized with ORFS (``make synth``) at
16 knees, the planned value. The report gave the counts below.

.. code-block:: text

   synthesized cells                   53977
   buffers from ABC                    12389
   cells without buffers and ties      41586
   cell area                          884351 um2
   flops                               10070

The count is 39% over the plan's 30,000. The module syntheses of the same
RTL put the excess in the output path (three burst slots of 16 words, about
4,300 flops and 11,000 cells in the write master) and in the encoder pipeline
(1,790 flops). The knee count changes only the companders and the knee table,
about 3,100 cells between 16 and 8 knees, so no allowed setting reaches
30,000. Eight knees is the nearest, and the specification sets KNEES to 8
(commit db069aa). The first synthesis at 8 knees, with the clock gating of run
03, gave 50,016 cells and 38,317 without buffers and ties.

The size check of the sign-off limits allows 1.5 times the locked 60,000
cells, so the count is within its bar. Not run here: placement of the 16-knee
netlist beyond run 02.
