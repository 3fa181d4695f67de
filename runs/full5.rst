.. ======================================================================
.. full5.rst  closure round three, run full5 and its ECO round
.. ======================================================================

==============================================
Run full5, closure round three
==============================================

1 Run
=====

Run full5 is ``make signoff`` in a clean clone of commit 0b5a11f placed
beside the project, where the sign-off command finds the locked limits,
with build/ empty and every OpenROAD stage at 12 threads, the count that
the flow configuration pins. Against run full4 its flow has:

- each SRAM clock buffer driven from the spine segment of its row and
  column instead of two star nets from the pin,
- two buffers at the end of each scan chain, one beside the last
  flip-flop and one beside the ``scan_out`` pin,
- up to two further setup and hold repair passes after global routing,
  each legalized and rerouted,
- the repair after global routing aiming 45% under the slew limit (30%
  before),
- the bench's ``fwd7`` run and its corrected drop rule.

The placement is that of run full4. The run took 2 h 12 min to the GDS
(placement 21 min, tree 9, global route 15, detailed route 33 with two
antenna rounds, finish 8) and 23 min for the sign-off run. The own checks
and the views followed.

Its sign-off run left setup, hold and slew open, each by a little, so
the ECO stage ran on its routed database as a second round (section 5),
from commit bbac26f, whose flow differs from 0b5a11f in the ECO stage and
the sign-off configuration's variant only.

2 Trials
========

Six trials came before run full5. D, E, F and G ran the flow of the
working tree from copies of run full4's database (D and E from its
floorplan, F from its legal placement, G from its tree), and eco4 and
eco5 ran the ECO stage on copies of full4's routed database. Placement figures below are the flow's
own STA on ``3_place.odb`` with placement parasitics and ideal clocks at
the slow corner, the same script for every run.

.. table:: Placement of the trials against run full4

   ====================================== ============ ============ ============
   Figure                                 full4        trial D      trial E
   ====================================== ============ ============ ============
   fanout buffers ahead of placement      none         10,555       none
   placer's repair: buffers inserted      14,179       2,137        14,349
   placer's repair: added area            +11.2%       -0.2%        +22.9%
   wirelength at the second timing pass   5.92e9       7.48e9       5.94e9
   setup WNS / TNS (ns)                   -0.15 / -1.5 -1.38 / -298 -0.74 / -17.6
   ====================================== ============ ============ ============

Trial D buffered every net over a fanout of 8 by gain ahead of global
placement (``repair_design -pre_placement``), which added 5.0% of cell
area in 10,555 buffers. It left no fanout violation,
but the placement came out 26% longer, inter-unit paths such as
``u_fwd_extractor.op_queue`` to ``u_buffer_manager.charge`` ran through
long-wire repeaters and weak gates, and the repair after the tree started
at -1.793 ns (584 endpoints) and stalled at -0.93 ns. The trial was
stopped there.

Trial E held buf_1 and buf_2 back in the placer's repair and the one after
it, so that their fanout repeaters would be buf_4 or stronger. A first
attempt left the delay gates free, and the repair took
``sg13g2_dlygate4sd3_1`` as its weakest buffer, 0.9 ns a stage (-3.42 ns).
With the delay gates held back as well, the repeaters doubled the repair's
area and the placement read -0.74 ns. Both ideas were dropped, and run
full5 places as run full4 did.

Trial D also built the changed clock tree. Its balancing padded the taps
to 2.153 ns on estimates (full4: 2.312 ns), and every SRAM came within
the advance window in four rounds (full4 needed all eight).

Trial F built the changed tree on full4's legal placement (taps to
2.167 ns, SRAMs in four rounds, setup repaired to +0.001 ns) with hold
repaired to 0.30 ns. The repair took 15,784 delay gates, 226,000 um2 of
cells, and still ended at +0.174 ns, and the first global route then
overflowed (23, most on Metal4). On full4's tree after its repair, about
24,500 endpoints lie under 0.30 ns against 3,400 under 0.15 ns, so the
margin went back to 0.15 ns.

Trial G ran global routing on full4's tree with the further repair
passes and the 45% slew margin. The stock repair ended at -0.039 ns
setup and +0.120 ns hold; one further pass reached +0.001 ns and
+0.150 ns, and the second was not needed.

The ECO trial eco4 ran ``make eco ECO_ROUNDS=1`` on a copy of full4's
routed database at 6 threads, in 47 minutes. Its repair on global routes
of the changed nets reached +0.086 ns setup and +0.032 ns hold (24 cells
inserted, 21 resized, 184 nets rerouted), and detailed routing ended with
no violation. On its own extraction, though, hold had fallen to -0.833 ns
at the slow corner and -0.555 ns at the fast one (343 endpoints), on
paths such as ``u_crossbar.g_bank[6].bank.wdata_q[54]`` to the macro's
``A_DIN[54]`` that the ECO had not touched. Detailed routing had rerouted
the spine nets: ``clock_spine_north_east_inner_out`` went from 1,734 um of
wire (0.237 pF extracted) to 1,235 um (0.167 pF), and its taps came about
0.5 ns earlier. The stage kept its input, as it should, and is not part
of ``make signoff``.

.. table:: ECO trial eco4, sign-off modes, each corner on its own SPEF

   ====== ====== ====== ======== ====== ======== ====== ======
   Stage  Mode   Corner Setup    Fail   Hold     Fail   Slew
   ====== ====== ====== ======== ====== ======== ====== ======
   before func   slow   -0.202   45     +0.058   0      13
   before func   fast   +2.520   0      -0.089   4      4
   round1 func   slow   -0.151   4      -0.833   168    18
   round1 func   fast   +2.485   0      -0.555   343    7
   ====== ====== ====== ======== ====== ======== ====== ======

Trial eco5 ran the stage again on a fresh copy after three changes: the
wire of every held clock net is encoded with a FIXED first path before
the stage's routing, which the router then leaves alone, every cell on a
clock net is locked in place with its master kept, and the drivers of
pins over a limit on the extraction are sized up or buffered first (7
found, 3 sized, 3 buffered). Its routing started at 120 markers where
eco4's started at 902, ended with none, and one antenna round followed.
It took 64 minutes at 4 threads, and no figure came out worse.

.. table:: ECO trial eco5, sign-off modes, each corner on its own SPEF

   ====== ====== ====== ======== ====== ======== ====== ======
   Stage  Mode   Corner Setup    Fail   Hold     Fail   Slew
   ====== ====== ====== ======== ====== ======== ====== ======
   before func   slow   -0.202   45     +0.058   0      13
   before func   fast   +2.520   0      -0.089   4      4
   round1 func   slow   +0.045   0      +0.188   0      4
   round1 func   fast   +2.520   0      +0.034   0      3
   ====== ====== ====== ======== ====== ======== ====== ======

The four slew pins left in eco5 are on held clock nets and the scan
outputs of full4's layout, which the changed tree and scan buffers of
run full5 remove.


3 Global route
==============

The lane groups held 1,757 to 1,766 cells each, none outside its fence,
and the global route ended with no overflow. The stock repair after it
found 824 setup and 241 hold endpoints and ended at -0.035 ns setup and
+0.148 ns hold on the new routes. One further pass reached 0.000 ns and
+0.150 ns (5 setup endpoints and 1 hold endpoint repaired), and the
second was not needed.

.. table:: Global route figures, slow corner, flow parasitics

   ======================================= ============== ==============
   Figure                                  full4          full5
   ======================================= ============== ==============
   setup WNS at global route (ns)          -0.36          0.000
   hold WNS (ns)                           +0.119         +0.150
   slew / capacitance pins                 10 / 0         2 / 0
   read select, worst lane (ns)            +0.697         +0.741
   SRAM read data, worst load              11.9 fF        12.2 fF
   core_clk insertion / skew (ns)          2.674 / 0.350  2.531 / 0.370
   rx_clk worst insertion / skew (ns)      1.173 / 0.160  1.175 / 0.160
   Metal3 / Metal5 use                     53.9% / 17.8%  53.8% / 17.7%
   ======================================= ============== ==============

4 Sign-off, first round
=======================

The sign-off run of the flow's database (``build/signoff/full``) passed 27
groups, ``lock`` among them, and left ``slack`` and ``electrical`` open on
their pending rows:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  electrical   17 of 19 items passed, 623 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _253407_/B 1 ns (at most 1), _253376_/Y 1 ns (at most 1)
   OPEN  slack        31 of 36 items passed, 638 s
           fail setup/func/slow_1p08V_125C: -0.14585 ns (at least 0), u_crossbar.bb_valid$_DFFE_PN0P_/Q to
                u_crossbar.g_bank[0].bank.wdata_q[59]$_DFFE_PP_/D; 7 of 30150 endpoints miss, by 0.583 ns in all
           fail hold/func/typ_1p20V_25C: -0.000759 ns (at least 0), u_crossbar.g_bank[7].bank.wdata_q[51]$_DFFE_PP_/Q
                to u_crossbar.g_bank[7].bank.macro/A_DIN[51]; 1 of 30082 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.05162 ns (at least 0), same path; 11 of 30082 endpoints miss, by 0.3365 ns in all
   PASS  clocks       40 of 40 items passed, 958 s
   SIGNOFF OPEN rse (not signed off): 27 passed; open: slack, electrical

.. table:: Sign-off misses, run full4 against run full5

   =============================== ======================== ========================
   Figure                          full4                    full5
   =============================== ======================== ========================
   func setup, slow                -0.202 ns, 45 endpoints  -0.146 ns, 7 endpoints
   func setup TNS                  -2.749 ns                -0.583 ns
   hold, fast (both modes)         -0.089 ns, 4 endpoints   -0.052 ns, 11 endpoints
   hold, typical                   -0.060 ns, 2 endpoints   -0.0008 ns, 1 endpoint
   slew pins over 1 ns, slow       13 (worst 1.787 ns)      2 (1.0004 ns)
   power, func workload            170.8 mW                 170.58 mW
   =============================== ======================== ========================

The slew misses of full4 at the scan outputs and the SRAM clock pads are
gone. The two pins left are the same net as in full4: ``_253376_``, a
nand3_1 (the library's only size), drives a net that reaches 1.0004 ns.
The worst setup path runs from ``u_crossbar.bb_valid`` to bank 0's write
data register through 31 cells, among them three buf_2 repeaters of the
placer's repair that drive 138 to 146 fF at 0.43 to 0.47 ns slew. The worst
hold path is a bank 7 write data register (on a north tap) to its
macro's ``A_DIN[51]`` (on the south spine), where the macro's 0.338 ns
hold time leaves -0.052 ns at the fast corner.

5 ECO round on run full5
========================

The ECO stage of commit 38a3dab ran on full5's routed database at 12
threads. It found one driver over a limit on the extraction (the nand3_1
of the slew pins, buffered), and its repair on the global routes of the
changed nets reached +0.150 ns setup and +0.046 ns hold with no slew,
capacitance or fanout pin left (26 cells inserted, 10 resized, 36 moved,
153 nets rerouted, 3,616 clock wires fixed).

.. code-block:: text

   flow view slow         setup   -0.146 ns  hold    0.092 ns  slew 2  capacitance 0  fanout 6
   flow view fast         setup    2.471 ns  hold   -0.052 ns  slew 0  capacitance 0  fanout 6
   extracted rules        1 drivers of pins over a limit on the extraction, 0 sized up, 1 buffered
   global route 1 slow    setup    0.150 ns  hold    0.182 ns
   global route 1 fast    setup    2.471 ns  hold    0.046 ns
   global route slow      slew 0  capacitance 0  fanout 0
   fixed wires            3616 clock nets
   wires freed            1 clock nets named by a marker, routed anew

Its detailed routing did not close. After the first 20 iterations two
Metal2 shorts stayed at (3310.0, 890.3) um between ``net64326``, a net
that the repair made, and ``clknet_5_9__leaf_clock_tap_north_lower_3400_out``,
a leaf net of a local clock tree:

.. code-block:: text

   violation type: Short
           srcs: net:net64326 net:clknet_5_9__leaf_clock_tap_north_lower_3400_out
           bbox = (3309.9800, 890.2550) - (3310.1800, 890.5450) on Layer Metal2

A first attempt gave the clock net its old wire back and routed on for
64 iterations, a second (commit 38a3dab) took the clock net's wire away
so that it was routed anew; both kept the same two shorts, so the
conflict lies at the pins of the repair's new cell and the clock net's
sinks, not in the fixed wire. Both were stopped by hand once the count
had stayed at two for more than 15 iterations. A third attempt (commit
aa22f23) kept a free site on either side of every changed cell while it
was legalized. It left four such shorts, two at a new net and two at an
existing signal net, each against a local clock tree's leaf net, after
20 iterations and 64 more with both clock nets routed anew, and its
antenna round left unrouted nets. The padding was taken out again.

Since commit cfab553 a round that stops on an error is dropped with its
error in the stage's report and the input is kept. The third attempt ran
that way to its end in 33 minutes and returned the input unchanged:

.. code-block:: text

   Round 1 stopped and was dropped: Error: eco.tcl, 645 eco: the design has unrouted nets
   result  input

So the ECO stage has no routed figure on run full5, and its layout stays
the flow's own. In full5's layout the first short lies in a 2.4 um gap
between a flip-flop (``u_crossbar.fwd_entry[0][508]``) and an a21oi, and
the third attempt's other two shorts beside an inverter of net
``_120350_``, where the ECO's legalization had room to place or move
cells. The ECO's own database was not kept, so which cell took each gap,
and why the router could not move either net, has not been read.

6 Own checks and views
======================

Every own check ran on full5's routed database with sign-off's extraction
and passed, each with its failing input:

.. code-block:: text

   PASS  floorplan-check        PASS  floorplan-check-bad
   PASS  scan-shift             PASS  scan-shift-bad
   PASS  clock-report           PASS  clock-report-bad
   PASS  gray-skew              PASS  gray-skew-bad
   PASS  lanes-long             PASS  lanes-long-fail
   PASS  fourstate              PASS  fourstate-bad
   PASS  utilization            PASS  utilization-bad
   PASS  topmetal2-check        PASS  topmetal2-check-bad

.. table:: Clock figures at the slow corner, sign-off's extraction

   ===================================== ============== ==============
   Figure                                full4          full5
   ===================================== ============== ==============
   core_clk insertion / skew (ns)        2.638 / 0.514  2.346 / 0.396
   SRAM clock advance (ns)               up to 0.640    0.355 to 0.497
   rx_clk worst insertion / skew (ns)    1.138 / 0.169  1.136 / 0.180
   cfg_clk offset against core_clk (ns)  -0.144         +0.003
   tap arrival, extraction minus the     0.104 / 0.235  0.049 / 0.079
   tree's estimate, deviation / worst
   Gray pointer skew / longest path (ns) 0.641 / 0.781  0.565 / 0.784
   ===================================== ============== ==============

Every clock figure is within its limit at every corner in both modes, and
the SRAM advance window (0.2 to 0.6 ns) holds at every bank. The spine
segments now carry the SRAM buffers as well, and the fanout repair of the
tree split each of them once (``clock_spine_*_split_*``), so every spine
net is shorter, and the tree step's estimate of a tap's arrival lies
within 0.079 ns of the extracted one (``make clock-estimate``). The
50,000-cycle lane run kept a worst lead of 9 words, the four-state check
found 11 control and 7 qualified outputs known, and the standard cells
fill 45.4% of the rows.

The views were built and read back beside the sign-off run. The slow
model's port timing lies within 0.002 ns of flat timing without derates
at every port group (646 arcs).

.. figure:: images/full5_final.png

   Run full5, routed layout before the ECO round.

.. figure:: images/full5_units.png

   Run full5, cells by unit.

7 What is left
==============

The misses of run full5 are small and local: 7 setup endpoints
(-0.146 ns) on one crossbar path group, 11 hold endpoints (-0.052 ns) at
bank 7's write data, and one net 0.4 ps over the slew limit. The ECO
stage repairs all three on global routes, but in three attempts its
routing left Metal2 shorts between signal nets and local clock leaf nets
next to the cells it locks, so it returned full5's layout unchanged. The
one ``make signoff`` from a clean checkout with the ECO stage inside it
is still to be made once those shorts are understood.
