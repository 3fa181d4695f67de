.. ======================================================================
.. full1.rst  first full make signoff run
.. ======================================================================

===============================
Run full1, first full sign-off
===============================

1 Scope
=======

``make signoff`` ran in a clean export of the repository, at 8 threads,
from synthesis to GDS and then the whole sign-off run and the own
checks. It took three starts:

.. table:: Starts of run full1

   ===== =============================== ================================================
   Start Flow of commit                  End
   ===== =============================== ================================================
   1     1bbe07f                         placement check failed, 39 lane registers half
                                         outside their fence (fence edge cut a row)
   2     b96fd0d, from the floorplan     global route stopped with GRT-0183 (heap
                                         underflow) on a lane tree's root net
   3     9766cc9's pre_global_route.tcl, GDS, sign-off and own checks
         from global route
   ===== =============================== ================================================

Synthesis, floorplan, placement and the tree therefore come from the
flow of b96fd0d, and routing from there on adds the tree-rule removal of
9766cc9. The sign-off configuration, SDC and own checks are those of
ea81ef8. The scan port buffers, the test_mode change in the flow SDC
(aa9cf9e), the clock fanout split and the scan input buffers (4031f4c)
were written after this run's placement and are not in it.

2 Flow
======

With the lane fences, the placed slow-corner WNS was -1.127 ns on ideal
clocks, against -0.060 ns in trial 4, on long paths from the extractors
to the buffer manager and from bb_ready into the backbone segmenter.
Repair after the tree brought it to -0.344 ns and after global routing
to -0.065 ns, with hold met at a margin of 0.05 ns. Global routing had no
overflow (Metal2 58.3%, Metal3 61.1%, Metal4 21.6%, Metal5 26.9%).
Detailed routing went from 35,904 violations to 0, then two rounds of
antenna diodes. The stages took 2 min (synthesis), 27 min (placement),
24 min (tree), 12 min (global route) and 45 min (detailed route).

.. table:: Result of run full1

   ================================= ============================
   Figure                            Value
   ================================= ============================
   Placed standard cells             113,614 (84,407 logic cells)
   Rows filled                       45.8% (make utilization)
   Core                              4017.6 x 1341.9 um
   Power, func workload              168.4 mW
   IR drop, worst rail               0.13% (1.56 mV)
   Clock skew, sign-off              0.485 ns
   ================================= ============================

3 Sign-off
==========

The verdict was ``SIGNOFF FAIL``, with 25 groups passed, among them
drc, lvs, ir, routing, antenna, equiv, rtl, gatesim, crossings, sdc,
power and the bench, coverage and mutants. Three groups missed.

.. table:: Misses of run full1

   =========== ========================================================= ===============
   Group       Miss                                                      Fix
   =========== ========================================================= ===============
   slack       func setup -3.388 ns slow, 258 endpoints, TNS -104.9 ns   aa9cf9e, open
   slack       func hold -0.080 ns slow, one lane input                  open
   slack       shift setup -3.501 ns slow from core_rst_n, 264 endpoints aa9cf9e, open
   electrical  slew up to 4.74 ns at 881 pins on reset bypass nets       aa9cf9e
   electrical  SRAM A_DOUT load up to 78.6 fF against 64 fF, six pins    open
   electrical  scan_in[5], scan_out[6,7,11] with no buffer               9766cc9, 4031f4c
   clocks      clock slew 179 ps against 150 ps at one register, typ     open
   =========== ========================================================= ===============

The slack misses at the typical and fast corners are all met (setup
+1.43 ns and +2.47 ns in func). At the slow corner most failing paths
run through the reset nets behind the test_mode bypass muxes, which the
flow left unbuffered because its SDC held test_mode at 0, so the muxes'
outputs were constant to the resizer. The others are core-side paths
between the fenced lanes, such as u_lane0.rd_word to u_lane2.read_gray,
and lane clock gate enables.

4 Own checks
============

``make final-checks`` ran after the sign-off run on the same database,
with the flow's single extraction (6_final.spef) at every corner. The
clock report missed one figure, and every other check and each failing
input behaved as required.

.. table:: Clock trees of full1, func mode, routed

   ============ ==================================== ==========================
   Clock        Slow min / mean / max (ns), skew     Limit (ns)
   ============ ==================================== ==========================
   core_clk     2.401 / 2.552 / 2.891, 0.490         0.6 / 2.7, insertion miss
   cfg_clk      2.375 / 2.385 / 2.395, 0.021         -
   rx_clk0      1.101 / 1.185 / 1.275, 0.174         0.5 / 1.5
   rx_clk1      1.168 / 1.246 / 1.343, 0.174         0.5 / 1.5
   rx_clk2      1.135 / 1.237 / 1.410, 0.275         0.5 / 1.5
   rx_clk3      1.006 / 1.162 / 1.306, 0.301         0.5 / 1.5
   ============ ==================================== ==========================

cfg_clk ran 0.167 ns ahead of core_clk, and the SRAM clocks 0.35 to 0.50
ns ahead of their registers. The typical and fast corners met every
figure (core_clk 2.008 and 1.498 ns at most). The core insertion miss
sits on the latest local trees, 0.34 ns behind the mean, while route1
without fences read 2.626 ns. The Gray pointer skew was at most 0.427
ns (u_lane2.read_gray, slow) with the longest crossing path 0.809 ns.

5 Not checked
=============

The own clock and Gray reports read the flow's nominal extraction at
every corner. No ECO ran on this database.
