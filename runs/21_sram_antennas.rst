.. ------------------------------------------------------------------
.. 21_sram_antennas.rst: antenna diodes at the SRAMs, runs 25 A and 25
.. ------------------------------------------------------------------

===========================================================
Runs 25 A and 25: antenna diodes at the SRAMs (release 1.4)
===========================================================

Without diodes at the SRAMs, the final GDS of release 1.3's flow (commit
c978ae6, rebuilt as run 25 A) breaks the kit's cumulative antenna rule
(metal over gate area, limit 200) on two nets into line-store SRAM 1:
A_ADDR[4] (net25827) and A_ADDR[5] (rx_beat[6]), from Metal4 up.
check_antennas and the sign-off's antenna and routing checks pass it, since
the SRAM abstract shows neither the macro's own wire nor where the route
joins the gate, and the kit's antenna deck passes it too, since it counts
any diffusion on a net as protection on every layer. Physical design
document, section 11.3, gives the mechanism and the remedy.

1 Checks added
==============

- ``scripts/antenna_strict.sh`` (``make check-antenna-strict``, part of
  ``checks-routed``): the kit's antenna deck with three edits made at run
  time, so that a layer's area counts unless a driver or diode joins the
  gate on that layer or below, and no diode limit applies. Markers of the
  cumulative metal rule up to a ratio of 220 are listed and stand; any
  other marker fails.
- ``make check-antenna-strict-fault`` (part of ``checks-rtl`` and so of
  CI): three generated layouts of one gate under 200 um of Metal4
  (``tests/cases/antenna_long_wire.py``). Without a diode, and with a diode
  joined only through Metal5, the check fails with ratio 402.4 on Metal4;
  with the diode joined on Metal1 it passes. The kit's deck as installed
  passes the Metal5 case (0 markers), and fails the bare one.
- ``scripts/macro_diodes.tcl`` (``make check-macro-diodes``): every SRAM
  input that a logic cell drives has a diode on its net within 30 um, and
  every gate that an SRAM output drives one within 12 um. Its bad input
  (``tests/cases/diode_removed.tcl``) takes the diode off u_ram1's
  A_ADDR[4], and the check fails naming that pin.

2 Runs
======

Run 25 A is ``make final`` of commit c978ae6 at NUM_CORES=7, in a clone of
its own beside run 25. Run 25 is ``make final`` of commit aa45cbd (the
diodes of ``flow/macro_diodes.tcl``) at the default eight threads, from an
empty build folder, followed by ``make views``. On run 25 A's GDS the kit's antenna deck as
installed reports no marker, and ``signoff run --only antenna,routing``
passes both checks (``runs/21_kit_checks_25A.txt``). Both strict readings
ran on the final GDS with ``scripts/antenna_strict.sh`` at seven threads (697 s for run 25 A,
706 s for run 25). ``runs/21_antenna_strict_25A.txt`` holds run 25 A's
output; run 25's is in ``runs/21_own_checks_run25.txt``.

=====================================  ==============================  ==============================
Figure                                 Run 25 A                        Run 25
=====================================  ==============================  ==============================
Diodes (sg13g2_antennanp) in the DEF   313                             851, of which 685 at SRAMs
Strict markers over 220                16: 4 gates of u_ram1 at        none
                                       254.9 and 222.5, Metal4 to
                                       TopMetal2
Strict markers 200 to 220              24: 4 gates of u_ram2 at        15: 3 gates of sg13g2_buf_4
                                       202.1 and 207.0, Metal2 to      wire25869 (net25858) at 200.2,
                                       TopMetal2                       Metal3 to TopMetal2
check-antenna-strict                   FAIL                            PASS
Own register skew, core_clk            not measured                    0.268 ns (3.350 to 3.618 ns)
Final area with SRAMs (um2)            1,859,425                       1,856,752
=====================================  ==============================  ==============================

In run 25 the grt stage placed 685 diodes before the first global route
(381 SRAM inputs, 304 gates driven by SRAM outputs) and one more after its
repair; the clock-eco passes and ECO rounds kept all of them. Legalization
moved them up to 15.8 um, and the farthest diode lies 27.91 um from its
SRAM pin (the halo is 10 um) and 10.13 um from its gate. 1,321 SRAM inputs
held by tie cells have no diode, and the strict reading shows no marker on
their nets.

The one net listed in run 25 is a repeater net of logic, 380 um from
sg13g2_buf_4 wire25870 to wire25869, whose driver joins the gates only
above Metal3 (the ratio grows on Metal3 and no further). The flow places no diode for such a net, so another route can
bring more like it; only the check sees them.

3 Sign-off of run 25
====================

The partial run with ``--record`` on run 25 wrote ``runs/signoff.csv``
(commit 9220d0e). ``make signoff NUM_CORES=8`` from a clean checkout of
9220d0e on a copy of run 25's build (no stage rebuilt) ended ``SIGNOFF PASS
whinchat_hdr: 30 passed`` with the kit's extra DRC rules (862 rules, 0
markers), and every own check after it passed, each bad input rejected,
among them the strict antenna reading (786 s on eight threads) and the
diode check (run 25 S: ``runs/21_whole_signoff_25S.txt``,
``runs/21_own_checks_run25.txt``). ``make`` exited 0. The release run,
``signoff run --release -j 5`` from another clean checkout of 9220d0e on
another copy of the build, ended with the same verdict (run 25 R,
``runs/21_release_run_25R.txt``): power_mw 10.341 mW, setup +0.199 ns,
hold +0.067 ns, clock slew at registers 125.3 ps, port skew 0.103 ns
(functional mode; 0.162 ns in shift against 1.2 ns), IR
drop 0.040% (VDD) and 0.038% (VSS).

Not done: run 25 A was not signed off and its timing was not read; the
worst paths of run 25 were not read.
