.. ======================================================================
.. grt2.rst  fixes of full1 judged at global route
.. ======================================================================

===========================================
Run grt2, the fixes of full1 at global route
===========================================

The placement of the CI run of commit 66c9954 (test_mode free in the
flow, scan port buffers at both chain ends, lane fences) was taken
through the tree and global routing with the flow of that commit, at 8
threads. Detailed routing and sign-off were not run, so the figures
below are the flow's own, with global-route parasitics, at the slow
corner and with test_mode and scan_en free. Both columns are the
step's final metrics.

.. table:: full1 and grt2 after global routing

   ======================================= ============ ============
   Figure                                  full1        grt2
   ======================================= ============ ============
   Setup WNS at the end of the step (ns)   -0.214       -0.032
   Setup endpoints over                    51           5
   Pins over the 1 ns slew limit           82           39
   Worst slew excess (ns)                  1.427        0.250
   Pins over the fanout limit              4            4
   Hold WNS (ns)                           +0.029       +0.040
   Overflow                                0            0
   Standard cells                          118,745      118,567
   ======================================= ============ ============

With test_mode free, the resizer buffered most of the reset bypass
nets, whose slew reached 4.74 ns at sign-off in full1. The post-tree
repair ended at -0.159 ns against -0.344 ns in full1. The clock fanout
split found no tree buffer over 8 loads in this tree. The four fanout
misses that the flow reports in both runs were not traced. Whether the
sign-off slack and electrical misses of full1 close needs the routed
run.
