.. ======================================================================
.. full2.rst  the fixes of full1 routed and signed off
.. ======================================================================

=======================================
Run full2, the fixes of full1 routed
=======================================

1 Run
=====

Run full2 continued the database of run grt2 (flow of 66c9954: test_mode
free in the flow SDC, scan port buffers, lane fences, clock fanout split,
tree rules taken off before global routing) through detailed routing,
fill, GDS, ``signoff run --record`` and the own checks, at 8 threads.
Its placement, tree and global route are those recorded for grt2. The
sign-off configuration and constraints are those of 66c9954, so the
shift SDC still bounded the raw resets by 8.331 ns. Detailed routing
took 69 minutes, on a machine loaded to about 20 threads by other runs.

2 Sign-off
==========

The verdict was ``SIGNOFF OPEN``: 25 groups passed, among them drc, lvs,
ir (0.145%), routing, antenna, equiv, gatesim and crossings, and slack,
electrical and clocks missed under their pending rows.

.. table:: Misses of run full2 against run full1

   =================================== ================== ===================
   Figure                              full1              full2
   =================================== ================== ===================
   func setup, slow (ns)               -3.388             -1.801
   func setup endpoints over           258                170
   func hold, slow (ns)                -0.080             -0.031
   shift setup, slow (ns)              -3.501             -0.018
   Slew pins over 1 ns, slow           881 (4.74 ns)      629 (1.98 ns)
   SRAM DOUT pins over 64 fF, slow     5                  5 (95.9 fF)
   Clock slew over 150 ps, typ         1 (179 ps)         3 (390 ps)
   =================================== ================== ===================

Freeing test_mode in the flow removed the reset bypass nets from the
slew list, and shift setup fell from -3.501 to -0.018 ns. The worst
shift path still starts at ``core_rst_n``, which the later shift SDC
holds high while the chains shift.

The slew misses are now on the enables of the lane clock gates and on
the read pointer fanout of each lane buffer, weakly driven nets that
cross the exclusive lane fences. Global routing had estimated 39 pins
over the limit, 0.25 ns at worst. Detailed routing, the antenna diodes
on those nets (``ANTENNA_118`` on ``u_lane3.entry[2].u_gate``) and
sign-off's extraction put 629 over it. The worst setup path,
``u_lane3.read_binary[1]`` to ``u_lane3.rd_word[3]``, runs through that
fanout (0.8 to 1.1 ns slews on buf_1 and buf_2 stages).

The SRAM read data misses are on bank 3 and bank 0, where timing-driven
global placement had put a buffer on the DOUT net before the read
registers were moved, so the move skipped them.

::

   fail setup/func/slow_1p08V_125C: -1.8005 ns (at least 0),
        u_lane3.read_binary[1]$_DFFE_PN0P_/Q to u_lane3.rd_word[3]$_DFFE_PN0P_/D;
        170 of 30154 endpoints miss, by 53.22 ns in all
   fail hold/func/slow_1p08V_125C: -0.030875 ns (at least 0),
        lane0_k[1] to u_lane0.lane_k_q[1]$_DFF_PN1_/D
   fail capacitance/func/slow_1p08V_125C: 5 pins over;
        worst u_crossbar.g_bank[3].bank.macro/A_DOUT[25] 95.88 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 390.14 ps (at most 150),
        u_deskew.hold_data[8]$_DFFE_PN0P_/CLK; 3 of 14686 pins over

3 Fixes that followed
=====================

.. table:: Causes and fixes

   ========================================= ====================================================
   Cause                                     Fix
   ========================================= ====================================================
   lane core_clk side inside the fences      fences hold the rx_clk side only (b7b41ab)
   slew estimated low at global routing      30% slew and 20% capacitance margin there (23a4b85)
   DOUT buffers from global placement        bypassed, read registers moved to the pin (543c399)
   register on an upper clock stage          own buffer beside the driver (d71d86e)
   raw resets timed in shift                 held high by the tester, case analysis (dbd1464)
   residual misses                           scripted ECO on the routed database
   ========================================= ====================================================

4 Own checks
============

The own checks ran with the scripts of 66c9954, which read the flow's
nominal extraction at every corner; their figures are in the final
checks summary of that build and are not repeated here.
