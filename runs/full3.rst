.. ======================================================================
.. full3.rst  lane fences, trunk stages and repair margins, signed off
.. ======================================================================

==================================================
Run full3, the closure fixes of full1 and full2
==================================================

1 Run
=====

Run full3 is the flow of commit 23a4b85 from synthesis to GDS, with the
sign-off configuration, own checks and hand-off views of f981400. Against
full2 its flow has lane fences that hold only the rx_clk side of each lane
buffer, clock trunk stages of 1,400 um, a buffer of its own for a register
hung on an upper clock stage, hold repaired to 0.15 ns, more Metal3 and
Metal5 capacity and a 30% slew and 20% capacitance margin for the repair
after global routing, and the shift SDC holds the resets high. The SRAM read data fix of
543c399 came after this run's placement and is not in it. Placement,
tree and global routing ran at 4 threads, detailed routing and the
finish at 8.

The first global route overflowed by 108 (Metal3 27, Metal5 79) at the
east and west edges of the lane fences, up to 200 um from the south edge,
and stopped with GRT-0116. The capacity change of 23a4b85 was written
from that congestion report, and the second global route had no
overflow.

.. table:: Flow figures of run full3 at the slow corner, flow parasitics

   =============================== ============ ============
   Step                            full3        grt2 / full2
   =============================== ============ ============
   Placement WNS (ns), ideal       -1.327       -1.22
   After the tree and repair (ns)  -0.088       -0.159
   Hold buffers after the tree     1,490        246
   After global routing (ns)       -0.005       -0.032
   Hold after global routing (ns)  +0.069       +0.040
   Slew pins after global routing  56           39
   Global route overflow           0            0
   Detailed route violations       39,460 to 0  35,904 to 0
   Standard cells                  120,734      118,567
   =============================== ============ ============

At placement no endpoint of u_deskew or of the lane buffers failed any
more. The 193 failing endpoints were in u_buffer_manager (charge logic
from the forward extractor's admission queue), 7 in u_crossbar, 4 in
u_bb_segmenter and 3 in u_fwd_extractor. In full1 the lane read side and
the deskew had failed, on paths that crossed from one fenced lane to
another (``u_lane0.rd_word`` at x = 800 um to ``u_lane2.read_gray`` at
x = 2,696 um).

2 Sign-off
==========

The first verdict was ``SIGNOFF FAIL``, because the crossing entry for
the raw resets in shift matched nothing once the shift SDC held them
constant. With that entry removed (4868a27), ``signoff run --only
crossings`` on the same database passed, 5 of 5. Every other group but
slack, electrical and clocks passed: drc, lvs, ir (0.136%), routing,
antenna, equiv, gatesim, bench, coverage, mutants, sdc and the goals,
the outline among them.

.. table:: Sign-off misses of full3 against full2

   =================================== ================== ===================
   Figure                              full2              full3
   =================================== ================== ===================
   func setup, slow (ns)               -1.801             -1.155
   func setup endpoints over           170                167
   func hold, slow (ns)                -0.031             met
   shift setup, slow (ns)              -0.018             met
   Slew pins over 1 ns, slow           629 (1.98 ns)      686 (2.26 ns)
   Capacitance pins over, slow         5 (95.9 fF)        5 (352 fF, 98.6 fF)
   Clock slew over 150 ps, typ         3 (390 ps)         1 (174 ps)
   core_clk mean arrival, slow (ns)    2.578              2.413
   =================================== ================== ===================

::

   fail setup/func/slow_1p08V_125C: -1.1554 ns (at least 0),
        u_lane0.read_binary[0]$_DFFE_PN0P_/Q to u_lane0.rd_word[13]$_DFFE_PN0P_/D;
        167 of 30151 endpoints miss, by 45.33 ns in all
   fail slew/func/slow_1p08V_125C: 686 pins over; worst place55818/A 2.256 ns
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst place55820/X 352.3 fF
        (at most 300), u_crossbar.g_bank[0].bank.macro/A_DOUT[4] 98.58 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 173.95 ps (at most 150),
        u_lane3.u_overflow_sync.q$_DFF_PN0_/CLK; 1 of 14686 pins over

3 Diagnosis
===========

Hold and shift are closed. The remaining setup, slew and capacitance
misses sit on nets between the lane fences and the rest of the core: the
data inputs of the lane entries (each lane word bit drives 32 entry
flip-flops inside the fence), the lane clock gate enables, the read
select of each lane's read multiplexer, and the SRAM pins near the south
row. The fences are exclusive, so only the registers and clock gates of
a lane may sit inside. The lane's gates and every repair buffer on those
nets are placed outside, in columns along the fence edges, which the
unit picture shows as grey strips at x = 820, 1,800 and 3,200 um. The
repair after global routing aimed 30% under the slew limit, yet the
routed and extracted nets came out up to 2.26 ns: the wires run along
and across the fence edges on weak buffers (buf_1 stages with 80 to
170 fF on the worst path). The worst setup path is that read select
(``u_lane0.read_binary`` through five buf_1 stages, 0.5 to 1.06 ns
slews). The fence edges also held all the global-route overflow of the
first attempt.

The fix is in the placement of the lane strip, not in later repair:
either the fences take the lane's own gates (every cell whose nets reach
only rx_clk side cells of one lane) so that its fanout and gates sit
inside, or the region is made non-exclusive. Neither was tried in this
run.

The SRAM read data capacitance misses are the ones that 543c399 removes
at placement. This run's placement predates it, and the floorplan check
of 543c399 reports it on this database (58 DOUT nets over 80 um, worst
355.6 um).

4 Clock trees
=============

The own clock report read sign-off's corner extractions. The core_clk
mean arrival at the slow corner fell from 2.645 ns (full1, same
extraction) to 2.534 ns, and the latest register from 3.003 ns to 2.786
ns, still over 2.7 ns. Seven trunk and branch stages in place of nine took
1.69 ns against 1.79 ns, since the longer stages drive up to 470 fF, so
most of the gain came from the core_clk side of the lanes leaving the
fences. Three lane trees now miss: a lane clock gate inside its fence
drives the root of its tree, which the exclusive fence keeps outside
(``u_lane1.entry[20].u_gate``, slgcp_1 into 124 fF, 0.59 ns).

.. table:: Clock trees of full3, func mode, slow corner, sign-off's extraction

   ============== ======= ======= ======= ======= ============ ========
   Clock          min     mean    max     skew    limit        result
   ============== ======= ======= ======= ======= ============ ========
   core_clk       2.318   2.534   2.786   0.468   0.6 / 2.7    miss
   rx_clk0        1.091   1.280   1.764   0.674   0.5 / 1.5    miss
   rx_clk1        1.155   1.329   1.891   0.736   0.5 / 1.5    miss
   rx_clk2        1.101   1.232   1.352   0.250   0.5 / 1.5    ok
   rx_clk3        0.990   1.204   1.599   0.609   0.5 / 1.5    miss
   cfg - core     -0.161                          +/- 0.3      ok
   ============== ======= ======= ======= ======= ============ ========

At the typical and fast corners every clock figure is met (core_clk
1.839 and 1.292 ns).

5 Own checks and views
======================

The final checks ran after the sign-off run on the same database and read
sign-off's corner extractions. Each failing input failed as required.

.. table:: Own checks of full3

   ======================= ======== ===============================================
   Check                   Result   Figure
   ======================= ======== ===============================================
   floorplan-check         miss     58 SRAM read data nets over 80 um (355.6 um)
   scan-shift              pass     12 chains flushed
   clock-report            miss     table above
   gray-skew               pass     worst skew 0.791 ns, longest path 1.257 ns
   lanes-long              pass     worst lead 9 words, no overflow
   fourstate               pass     11 control and 7 qualified outputs known
   utilization             pass     rows 46.2% full
   topmetal2-check         pass     no TopMetal2 shape
   ======================= ======== ===============================================

``make views views-check-bad`` then built every hand-off view from this
database and read each back without an error. The slow Liberty model
matched flat timing without derates within 0.024 ns on all 646 port arcs
(scan outputs worst). With the SDC's 5% derates, flat timing is up to
0.276 ns worse for setup at ``bb_ready`` and 0.168 ns earlier for the
earliest clock to output, which the chip must cover with its own derates.

6 ECO trial
===========

``make eco`` (the committed stage, 6 threads) ran on a copy of the full3
database. It read the flow's extraction with the capacitance scaled by
1.12 and 0.88, which equals sign-off's corner files, and its figures
before the ECO matched sign-off's: func setup -1.155 ns, 686 slew pins,
5 capacitance pins. With the clock network held, repair_design fixed 194
slew, 9 fanout and 4 capacitance violations (142 cells resized, 53
buffers), and the setup repair brought the resizer's own worst slack to
+0.054 ns with 42 more cells resized. No hold repair was needed. 624 nets
lost their wires and were routed again.

Detailed routing converged this time, from 8,818 violations to 0 in
about 35 minutes, against 13,599 to 2,989 in 50 minutes on the full1
database, where the ECO had moved 301 cells. The antenna check then found
42 violations on 42 nets, one repair round and its reroute (80 violations
for several iterations, then 0) cleared them, and the stage wrote its
database, GDS and report in 102 minutes.

The routed ECO database is worse, by the stage's own figures on its new
extraction (same scaling):

.. table:: ECO trial on full3, flow STA on corner parasitics equal to sign-off's

   ============================ ============ ============
   Figure, func mode            before       after
   ============================ ============ ============
   setup slow (ns)              -1.155       -6.949
   setup endpoints over, slow   167          72
   setup typ (ns)               +1.586       -0.413
   hold fast (ns)               +0.059       +0.059
   slew pins over 1 ns, slow    686          219
   worst slew, slow (ns)        2.256        3.377
   capacitance pins over, slow  5            2
   ============================ ============ ============

Two thirds of the slew pins and most failing endpoints are gone, but a few
rerouted nets came out far worse than the repair estimated (``_223476_/Y``
into ``_223478_/C`` at 3.37 ns, a lane clock gate enable at 2.31 ns), and
their paths set the worst slack. The repair times the nets that it changes
with wire load models once their extraction is dropped (EST-0027), which
is the weakness to fix before the stage joins ``make signoff``: repair on
global-route parasitics of the changed nets, or a second round on the
ECO's own extraction. The SRAM A_DOUT loads (99 fF) were not repaired by
the stage at all. Sign-off's slack and electrical groups on the ECO database gave the same
figures: func setup -6.9493 ns at the slow corner and -0.41327 ns at the
typical one, from ``u_lane1.lane_k_q[1]`` to the enable of
``u_lane1.entry[8].u_gate``, 72 endpoints over, and 219 slew pins. The ECO
database was not adopted, and full3's base database stays the reference.

A placement trial with the lane regions made INCLUSIVE in place of
EXCLUSIVE (flow of this record's later commits, not landed) showed that
global placement keeps every cell outside a group out of the fences
either way: the same 239 tie cells and a few buffers sat inside lane 0's
fence in both. The region type alone does not bring a lane's gates and
buffers inside, so the fence rework has to put them in the groups.
