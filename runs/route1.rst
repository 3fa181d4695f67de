.. ======================================================================
.. route1.rst  first routed trial and its sign-off run
.. ======================================================================

=========================================
Run route1, routed trial on trial 4
=========================================

1 Scope
=======

The trial 4 placement (commit 5dfe30d, no lane fences) was taken through
the tree, global and detailed routing, fill cells, the final report and
the GDS with the flow scripts of commit 1bbe07f, at 4 threads. The
whole sign-off run and every own check then ran on the result with the
configuration, constraints and scripts of commit 842f14b. It is a trial:
its placement predates the fences, and the flow's SDC still timed the
scan ports from the clock pin.

2 Flow
======

The post-tree repair left core_clk at -0.94 ns on scan_out[0], the only
miss, which traced to the scan ports' pin reference (fixed in d2d19e8).
Global routing had no overflow on any layer, and the repair after it
reached a WNS of 0.000 ns at the slow corner. Antenna repair at global
route cut 315 violations to 0. Detailed routing went from 32,829
violations after the first pass to 0, with two more rounds for antenna
diodes.

.. table:: Global route usage

   ========= ========= =========
   Layer     Usage     Overflow
   ========= ========= =========
   Metal2    53.7%     0
   Metal3    56.6%     0
   Metal4    17.0%     0
   Metal5    21.8%     0
   TopMetal1 1.4%      0
   ========= ========= =========

3 Sign-off
==========

``signoff run signoff/rse.toml`` took 22 minutes. Its verdict was
``SIGNOFF FAIL``, with 25 groups passed. DRC, LVS, IR drop (0.18% at the
371 feed points), routing, antenna, equivalence with synthesis and RTL,
gate simulation, crossings, power (167 mW) and the clock checks passed.
The groups that failed are listed below.

.. table:: Failing groups of route1

   =========== ===================================================== ==========================
   Group       Item                                                  Fix
   =========== ===================================================== ==========================
   electrical  slew up to 2.38 ns (232 pins) on lane reset nets      test_mode free in the flow
   electrical  fanout 16 at two tree-builder root buffers            clock_fanout.tcl
   electrical  scan_out[6,7,10,11] wired straight to logic           scan_out buffers
   sdc         shift-mode lane inputs timed from the rx_clk pin      at_mean_arrival
   slack       func setup -1.254 ns, scan_in to first flops          scan ports from the mean
   slack       func hold -0.009 ns at one SRAM data input, fast      open
   slack       shift setup -0.334 ns, core_rst_n through the bypass  test_mode free in the flow
   slack       shift hold -0.403 ns, lane inputs                     at_mean_arrival
   record      no runs/signoff.csv yet                               --record in make signoff
   =========== ===================================================== ==========================

The slew misses sat on nets behind the reset bypass muxes. The flow held
test_mode at 0, so those mux outputs were constant to the resizer and
never buffered. The fixes are in commits aa9cf9e and 9766cc9 and were
not routed in this run.

4 Own checks
============

Every own check and each failing input behaved as required (``make
final-checks``). The clock report read the flow's single extraction
at every corner.

.. table:: Clock trees of route1, func mode, slow corner, routed

   ============ ======================= ========== ==============
   Clock        Min / mean / max (ns)   Skew (ns)  Limit (ns)
   ============ ======================= ========== ==============
   core_clk     2.259 / 2.513 / 2.626   0.368      0.6 / 2.7
   cfg_clk      2.383 / 2.397 / 2.414   0.031      -
   rx_clk0      1.039 / 1.144 / 1.184   0.145      0.5 / 1.5
   rx_clk1      1.137 / 1.183 / 1.265   0.129      0.5 / 1.5
   rx_clk2      1.101 / 1.120 / 1.163   0.063      0.5 / 1.5
   rx_clk3      1.056 / 1.129 / 1.185   0.129      0.5 / 1.5
   ============ ======================= ========== ==============

cfg_clk ran 0.117 ns ahead of core_clk (limit 0.3 ns), and the SRAM
clocks 0.30 to 0.47 ns ahead of their registers. Routed, the trunk on
double-width Metal5 brought core_clk insertion from the placement
estimate of 3.18 ns to 2.63 ns. The Gray pointer skew passed on all
eight buses at every corner, the 50,000-cycle lane run passed with a
worst lead of 9 words, no shape lies on TopMetal2, and the placed rows
are 45.3% full.

5 Not checked
=============

The own clock and Gray reports used the flow's nominal extraction at
every corner, not the corner extractions that sign-off makes.
