.. ------------------------------------------------------------------
.. README.rst: table of runs and run records
.. ------------------------------------------------------------------

===========
Run records
===========

1 Table of runs
===============

Every run that decided something is listed below, failed ones too. Slack is
at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's
uncertainty, from the flow's own timing at that stage (ideal clocks before
the tree, estimated parasitics before extraction). Area is the standard-cell
area of the stage's database without the SRAMs. A dash means that the stage
did not produce the figure. Runs 04 A to 06 were built from working trees
between the commits named (a plus sign). Run 07 showed that run E's reg_file
predates the LINE_BEATS clamp of b7f1a1a.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - 2fc0385
     - synthesis, KNEES 16
     - -
     - -
     - -
     - -
     - -
     - 884,351
   * - 02
     - 2fc0385
     - placement
     - +0.15
     - 0
     - -
     - -
     - -
     - 1,001,669
   * - 03
     - ba7baf9
     - scan, power check
     - -0.14
     - -
     - -
     - -
     - -
     - 931,733
   * - 04 A
     - da314ea+
     - clock tree, died in report
     - -
     - -
     - -0.74
     - -
     - -
     - -
   * - 04 B
     - da314ea+
     - clock tree
     - -3.18
     - -
     - -
     - -
     - -
     - -
   * - 04 C
     - ba7baf9+
     - clock tree
     - -56
     - -
     - met
     - -
     - -
     - -
   * - 04 D
     - ba7baf9+
     - clock tree
     - -2.33
     - -89
     - +0.10
     - -
     - -
     - -
   * - 04 E
     - ba7baf9+
     - clock tree
     - -2.61
     - -102.5
     - +0.10
     - -
     - -
     - -
   * - 05
     - ba7baf9+
     - global route
     - -0.21
     - -0.29
     - +0.05
     - 0
     - -
     - 1,127,743
   * - 06
     - ba7baf9+
     - detailed route, GDS, sign-off timing
     - -0.713
     - -3.34
     - -0.083 (fast)
     - 0
     - 0 (router)
     - 1,127,853
   * - 07
     - ba7baf9+
     - whole sign-off on run 06
     - -0.713
     - -3.34
     - -0.083 (fast)
     - 0
     - 0 (kit decks)
     - 1,127,852
   * - 08
     - b7f1a1a
     - clean build to GDS, one ECO round (flow's timing after routing)
     - -1.14
     - -18.91
     - -0.17
     - 0
     - 0 (router)
     - 1,169,678
   * - 09
     - b7f1a1a
     - whole sign-off on run 08
     - -0.524
     - -3.31
     - met
     - 0
     - 0 (kit decks)
     - 1,169,678
   * - 10
     - b7f1a1a
     - second ECO round on run 08, sign-off timing
     - -0.711
     - -2.03
     - met
     - 0
     - 0 (router)
     - -
   * - 11
     - b7f1a1a
     - tree buffers sg13g2_buf_8 and buf_4, trial to global route
     - -0.42
     - -2.01
     - +0.11
     - 0
     - -
     - 1,091,236
   * - 12
     - b7f1a1a
     - designed clock distribution, tree stage
     - -0.64
     - -6.76
     - +0.08
     - -
     - -
     - 1,882,928 (with SRAMs)
   * - 12
     - b7f1a1a
     - designed clock distribution, global route (stopped in detailed route)
     - -1.20
     - -33.01
     - +0.06
     - 0
     - -
     - -
   * - 13
     - b7f1a1a
     - SRAM lead at both corners, global route
     - -0.19
     - -0.19
     - +0.02
     - 0
     - -
     - -
   * - 13
     - b7f1a1a
     - detailed route and one ECO round, own extraction
     - -0.886
     - -2.39
     - +0.015
     - 0
     - 0 (router)
     - -
   * - 14
     - b7f1a1a
     - balance rounds legalized, global route
     - -0.55
     - -0.57
     - -0.04
     - 0
     - -
     - -
   * - 13 S
     - b7f1a1a
     - whole sign-off of run 13: FAIL (electrical), setup and clocks open
     - -0.604
     - -0.90
     - +0.052
     - 0
     - 0 (kit decks)
     - 1,018,700
   * - 16
     - b7f1a1a
     - unit gates' balance ahead of them, slew 0.75 ns, global route
     - +0.05
     - 0
     - +0.02
     - 0
     - -
     - 1,862,108 (with SRAMs)
   * - 17
     - b7f1a1a
     - tree stage of trial t10, global route
     - 0.00
     - 0
     - +0.03
     - 0
     - -
     - -
   * - 16 S
     - b7f1a1a
     - sign-off timing only, routed layout without ECO
     - +0.061
     - -
     - -0.203
     - 0
     - -
     - -
   * - 17
     - b7f1a1a
     - detailed route (0 violations), own extraction; its ECO round was lost
       with the machine
     - -0.592
     - -
     - -0.046
     - 0
     - 0 (router)
     - 1,879,428 (with SRAMs)
   * - 18
     - b7f1a1a
     - ``make signoff`` from a clean checkout of af95e78: detailed route,
       own extraction (its ECO round read -0.495 ns and was dropped)
     - -0.197
     - -0.919
     - -0.017
     - 0
     - 0 (router)
     - 1,872,985 (with SRAMs)
   * - 18 S
     - b7f1a1a
     - whole sign-off of run 18 (see its record for the verdict)
     - -0.031
     - -0.057
     - met
     - 0
     - see record
     - -
   * - E2
     - b7f1a1a
     - ECO trial on run 18's routed layout, placement estimates for changed
       nets, one round, own extraction
     - +0.042
     - 0
     - +0.050
     - -
     - 0 (router)
     - -
   * - C2
     - b7f1a1a
     - clock balance on run 18's extraction (core_clk registers 0.277 ns),
       then one ECO round, own extraction
     - +0.031
     - 0
     - +0.050
     - -
     - 0 (router)
     - -
   * - 19
     - b7f1a1a
     - ``make signoff`` from a clean checkout of 5bc7ab1: ECO round 1 kept,
       own extraction
     - +0.042
     - 0
     - +0.050
     - 0
     - 0 (router)
     - -
   * - 19 S
     - b7f1a1a
     - whole sign-off of run 19 (see its record for the verdict)
     - +0.201
     - 0
     - +0.070
     - 0
     - see record
     - -
   * - 20
     - b7f1a1a
     - ``make signoff`` from a clean checkout of 66a8447 (release 1.0):
       ECO round 1 kept, own extraction
     - +0.042
     - 0
     - +0.050
     - 0
     - 0 (router)
     - 1,873,775 (with SRAMs)
   * - 20 S
     - b7f1a1a
     - whole sign-off of run 20 inside ``make signoff``: SIGNOFF PASS, 30
       passed
     - +0.201
     - 0
     - +0.070
     - 0
     - 0 (kit decks with extra rules)
     - 1,030,100
   * - 20 R
     - b7f1a1a
     - ``signoff run --release`` on run 20: SIGNOFF PASS, 30 passed
     - +0.201
     - 0
     - +0.070
     - 0
     - 0 (kit decks, release bars)
     - 1,030,100
   * - t22a
     - b7f1a1a
     - tree with every gate buffered, to final at 8 threads; clock-eco
       stage on core_clk only, ECO round 1 kept
     - +0.005
     - 0
     - +0.049
     - 0
     - 0 (router)
     - -
   * - t22a S
     - b7f1a1a
     - ``signoff run --only timing,bench,power,routing,size,placement
       --record`` on t22a: electrical failed (SRAM input slew 0.601 ns)
     - +0.178
     - 0
     - +0.076
     - 0
     - -
     - 1,028,500
   * - t25
     - b7f1a1a
     - ECO of 6f12e16 on trial t23's clock-eco layout (both clocks):
       round 1 kept, SRAM input slew at most 0.519 ns
     - +0.006
     - 0
     - +0.049
     - 0
     - 0 (router)
     - -
   * - 21
     - b7f1a1a
     - ``make signoff`` from a clean checkout of 6f12e16 (release 1.1):
       clock-eco stage, ECO round 1 kept; exit 0, every own check passes
     - +0.006
     - 0
     - +0.049
     - 0
     - 0 (router)
     - 1,872,441 (with SRAMs)
   * - 21 S
     - b7f1a1a
     - whole sign-off of run 21 inside ``make signoff``: SIGNOFF PASS, 30
       passed
     - +0.168
     - 0
     - +0.076
     - 0
     - 0 (kit decks with extra rules)
     - 1,028,700
   * - 21 R
     - b7f1a1a
     - ``signoff run --release`` on run 21: SIGNOFF PASS, 30 passed
     - +0.168
     - 0
     - +0.076
     - 0
     - 0 (kit decks, release bars)
     - 1,028,700
   * - t1
     - b7f1a1a
     - release 1.1's flow rebuilt (commit 4eb0c26) to the final layout, for
       the power table by element (tree stage's figures)
     - +0.13
     - 0
     - +0.05
     - -
     - -
     - 1,866,983 (tree stage, with SRAMs)
   * - t3d
     - b7f1a1a
     - tree stage alone on t1's scan database: clusters of eight sized by
       slew from sg13g2_buf_2, buf_8 trunk (10.01 mW estimate)
     - +0.16
     - 0
     - -0.02
     - -
     - -
     - -
   * - 22
     - fafe24f
     - ``make final`` of release 1.2's design to detailed route; clock
       balance on the extraction in two passes (commit 6e66fd8), then ECO
     - +0.06 (global route)
     - 0
     - +0.01 (global route)
     - 0
     - -
     - 1,845,648 (global route, with SRAMs)
   * - 23
     - c8d3d33
     - ``make final`` of the RTL repairs with release 1.2's flow; record
       run failed clock slew (180.4 ps), own skew 0.452 ns
     - +0.239 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 0
     - 0
     - 1,866,385 (final, with SRAMs)
   * - 24 A
     - c8d3d33
     - clock-eco from run 23's route, far registers behind one buffer;
       stopped in the second pass (1,540 stages)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 24 B
     - c8d3d33
     - clock-eco with spread nets split; second pass stopped with
       EST-0104
     - -
     - -
     - -
     - -
     - -
     - -
   * - 24
     - c8d3d33
     - clock-eco (three passes, commit 681a30f), ECO, final; own skew
       0.297 ns
     - +0.249 (sign-off)
     - 0
     - +0.070 (sign-off)
     - 0
     - 0
     - 1,859,425 (final, with SRAMs)
   * - 25 A
     - c8d3d33
     - ``make final`` of commit c978ae6 at 7 threads, to read the kit's
       antenna rules strictly on its GDS: 16 markers over 220 at line
       store 1's A_ADDR[4] and A_ADDR[5]
     - -
     - -
     - -
     - -
     - -
     - 1,859,425 (final, with SRAMs)
   * - 25
     - c8d3d33
     - ``make final`` of commit aa45cbd (diodes at the SRAMs); strict
       antenna reading passes, own skew 0.268 ns
     - +0.199 (sign-off)
     - 0
     - +0.067 (sign-off)
     - 0
     - 0
     - 1,856,752 (final, with SRAMs)

``signoff.csv`` is written by ``signoff run --record``; the sign-off's
record check holds each whole run's main figures to it within 2%. It now
holds the figures of a partial sign-off run (timing, power, bench, routing,
size and placement checks, ``--only`` without the decks, ``--record``) on
run 25's final layout, written at commit 9220d0e, which runs 25 S and 25 R
met.

2 Records
=========

Each run that decided something has a short record beside this file:

- ``01_trial_synthesis.rst``: first full synthesis and the knee count;
- ``02_trial_placement.rst``: first floorplan and placement;
- ``03_clock_gating.rst``: idle power and unit-level clock gates;
- ``04_clock_tree.rst``: clock tree runs A to E;
- ``05_global_route.rst``: global route of run E;
- ``06_detailed_route.rst``: detailed route, GDS and sign-off timing of run E;
- ``07_whole_signoff.rst``: first whole sign-off run, on the layout of run E;
- ``08_clean_build.rst``: run G, the frozen RTL from a clean synthesis to the ECO;
- ``09_whole_signoff_g.rst``: whole sign-off of run 08;
- ``10_second_eco.rst``: a second ECO round, which made the worst slack worse;
- ``11_tree_buffers.rst``: smaller clock tree buffers for idle power, to global route;
- ``12_designed_tree.rst``: the designed clock distribution, rebuilt from the floorplan;
- ``13_both_corner_lead.rst``: SRAM lead at both corners, routed, ECO and whole sign-off;
- ``14_unit_gate_timing.rst``: runs 14 to 16, unit gate timing and the balance rounds.
- ``15_clean_checkout.rst``: runs 18 and 19, ``make signoff`` from clean
  checkouts, the ECO trials E1 to E3 and the clock-arrival correlation.
- ``16_view_derate.rst``: the Liberty views with the derate, written and
  read back on run 20's final database.
- ``17_clock_balance.rst``: trials t21 to t25, the gate-buffer rule, the
  wire model's correlation with the extraction, the clock-eco stage and the
  SRAM input slew repair.
- ``18_power_elements.rst``: release 1.1's power by clock element and the
  gates' open cycles.
- ``19_power_recovery.rst``: release 1.2's tree-stage trials t1 to t4, the
  tighter gate enables and run 22.
- ``20_rtl_repairs.rst``: release 1.3's RTL repairs and their tests, runs
  23, 24 A, 24 B and 24.
- ``21_sram_antennas.rst``: release 1.4's antenna diodes at the SRAMs, the
  strict antenna reading, runs 25 A and 25 and their sign-off (25 S, 25 R).
