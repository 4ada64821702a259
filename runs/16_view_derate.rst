.. ------------------------------------------------------------------
.. 16_view_derate.rst: Liberty views with the derate, read back
.. ------------------------------------------------------------------

==========================================
Liberty views with the derate, read back
==========================================

Run 20's Liberty views, read back in a one-instance top against the netlist
with its SPEF, were optimistic at every port. At the slow corner the
release run's read-back gave::

    views_read_back slow input setup   113 ports, model minus flat +0.0669 (s_axil_awvalid) to +0.2157 ns (m_axi_awready)
    views_read_back slow input hold    113 ports, model minus flat +0.2428 (m_axi_bresp[1]) to +0.2743 ns (m_axi_awready)
    views_read_back slow output setup  141 ports, model minus flat +0.1064 (s_axil_rdata[29]) to +0.1079 ns (m_axi_wdata[41])
    views_read_back slow: setup at core_rst_n not compared (set_max_delay -ignore_clock_latency): 3.0786 ns flat, 6.0566 ns on the model

Cause
=====

Four faults added up. ``write_timing_model`` sets the SDC's timing derate
aside while it times the ports, so no check arc held the 5% OCV, which the
chip's own derate never adds to a constraint. It also times each port from
an ideal edge, so the block's clock latency lacked the part that the
slew at a clock pin adds (about 0.06 ns for 0.1 ns of slew at the slow
corner). A single delay table per clock-to-output arc cannot hold both the
latest and the earliest path. And the read-back itself counted the driver
delay at the clock pin twice, because the top's port delays refer to the
block's clock pin, which the top's driver had already delayed.

Fix
===

``flow/view_arcs.tcl`` times every port arc again on the netlist and SPEF
views with the functional SDC and its drivers, and rewrites the written
model. Check arcs carry the derate, clock-to-output arcs do not and come as
a late and an early view per corner, every arc starts at the first load of
its pin, and the resets get recovery arcs of their wire's max-delay figure
(physical design document, section 12). The read-back moves the top's port
delays by the reference register's latency from the clock port, reads the
late and early views as the corner's maximum and minimum libraries,
compares the resets, and allows 0.005 ns of optimism and 0.010 ns of
pessimism.

Run
===

The views were written from run 20's final database (``make signoff`` of
release commit 66a8447 from a clean checkout) by the recipe of ``make
views`` run by hand at three threads: extraction, the physical views, then
``flow/views.tcl`` and ``flow/view_arcs.tcl`` for each corner.
``scripts/views_read_back.sh`` read them back at every corner, and the
check's wrong-corner fault was run by hand on the same views. The slow
corner's read-back::

    views_read_back slow input recovery   2 ports, model minus flat +0.0001 (cfg_rst_n) to +0.0002 ns (core_rst_n)
    views_read_back slow input setup    113 ports, model minus flat +0.0029 (s_axil_awvalid) to +0.0035 ns (m_axi_bresp[1])
    views_read_back slow input hold     113 ports, model minus flat +0.0027 (s_axis_tdata[12]) to +0.0035 ns (s_axil_awvalid)
    views_read_back slow output setup   141 ports, model minus flat -0.0001 (m_axi_awvalid) to +0.0000 ns (irq)
    views_read_back slow output hold    141 ports, model minus flat -0.0001 (m_axi_awaddr[14]) to +0.0001 ns (s_axil_rdata[18])
    PASS views_read_back model slow: 510 port slacks at most 0.005 ns optimistic and 0.010 ns pessimistic against the flat netlist

The typical and fast corners passed as well, with at most 0.0026 and
0.0023 ns of optimism (integration notes, section 10). The fault run, the
slow netlist against the fast views, failed with output setup 2.17 to
2.82 ns optimistic.

The table compares the slow corner before and after, as the model's slack
minus the netlist's.

=================================  ====================  ====================
Slow corner, model minus netlist   Run 20 views (ns)     New views (ns)
=================================  ====================  ====================
Input setup                        +0.067 to +0.216      +0.0029 to +0.0035
Input hold                         +0.243 to +0.274      +0.0027 to +0.0035
Output setup                       +0.106 to +0.108      -0.0001 to +0.0000
Output hold                        -0.033 to -0.011      -0.0001 to +0.0001
Reset recovery (setup before)      not compared          +0.0001 to +0.0002
=================================  ====================  ====================

The ``make views`` and ``make check-views`` targets themselves were not
run, because their recipes were run by hand as above, and neither was the
sign-off command, which does not read the views. The arcs have no slew axis and hold for the SDC's
drive (physical design document, section 12.1). The written model's clock
tree latencies are left as written and are not checked.

