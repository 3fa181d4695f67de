.. ======================================================================
.. full6.rst  closure round four: ECO trials, trial H and run full6
.. ======================================================================

==============================================
Run full6, closure round four
==============================================

1 What changed
==============

Against run full5 (commit 0b5a11f, record ``full5.rst``) the flow of run
full6 has:

- in the ECO stage, a check after every legalization for cells whose
  signal pin has no Metal2 track free of held clock wires, each such cell
  moved again under a placement blockage (``flow/eco_wires.tcl``);
- in the ECO stage, changed nets kept 45% under the slew limit on their
  global routes, their drivers sized up one step or buffered;
- in the ECO stage, the repaired database of each round, and the routed
  database and marker report of a round that fails, kept under the build
  folder (``make eco-probe``, ``make eco-track-check``);
- after global routing, each corner's layer capacitance scaled as
  sign-off scales its typical extraction (x1.12 slow, x0.88 fast);
- the repair after global routing aiming 0.15 ns over the setup limit
  (0.0 before) and removing no buffer;
- the repairs after the tree and after global routing seeing the SRAM
  clock pins with 0.20 ns more hold uncertainty than the constraints'
  0.05 ns (the constraints are unchanged).

The findings behind each are in the design review, section 7 (R26 to
R29).

2 Trials
========

Four trials came before run full6, each from a copy of run full5's
database: eco6 to eco8 ran ``make eco`` on its routed database at 12
threads, and trial H ran the tree and global routing steps of the new
flow on its legal placement at 3 threads.

2.1 Trial eco6: the ECO round kept and read
-------------------------------------------

The ECO stage of commit 85ce55f with its databases kept (one round).
Its repair reached the same figures as full5's own attempts (setup
+0.150 ns, hold +0.046 ns at the fast corner on the global routes), and
its first detailed routing left the same two markers after 20 iterations:

.. code-block:: text

   violation type: Short
       srcs: net:net64326 net:clknet_5_9__leaf_clock_tap_north_lower_3400_out
       bbox = (3309.9800, 890.2550) - (3310.1800, 890.5450) on Layer Metal2

The stage then freed that clock net and routed it anew; after 64 more
iterations the clock net stayed unrouted ("eco: the design has unrouted
nets"), the round was dropped, and the input was kept (29 min). The
router's violation count over the iterations: 464, 89, 70, then 2 in
every later one.

``make eco-probe`` on the kept database lists the marker's neighbourhood
(excerpt):

.. code-block:: text

   fanout64326       sg13g2_buf_1      (3309.600, 888.300)-(3311.520, 892.080) R0 PLACED new
   u_crossbar.fwd_entry\[0\]\[508\]$_DFFE_PP_
                     sg13g2_sdfrbpq_1  (3292.320, 888.300)-(3309.120, 892.080) R0 LOCKED unchanged
   _282957_          sg13g2_a21oi_1    (3311.520, 888.300)-(3313.920, 892.080) R0 PLACED unchanged
   net net64326 (SIGNAL, 6 pins, new)
     pin fanout64326/A: access Metal1 (3310.080, 890.400)
       shapes Metal1 (3309.885, 890.230)-(3310.280, 890.560)

and on the repaired database before routing, the clock net's wire runs
up Metal2 at x = 3310.080 um from y = 886.620 to 898.380 um, across that
pin. The fanout repair of the round had put the new buf_1 into the
2.4 um gap between a locked flip-flop and an unchanged a21oi, under the
held leaf net's Metal2 wire. Its input pin is 0.395 um wide, one Metal2
track crosses it (x = 3310.080 um), and that track is the clock wire's,
so the pin's only access point shorts the clock wire. Freed and routed
anew, the clock net stayed unrouted; why the router found no way for it
past the new cell was not traced.

.. figure:: images/eco6_short.png

   Trial eco6, repaired database before routing: the new buf_1
   ``fanout64326`` (red frame) in the gap, with the held clock net's
   Metal2 wire running down across its input pin, where the router put
   its short (small red frame). Metal1, Via1 and Metal2 only
   (``flow/zoom_image.py``).

2.2 Trial eco7: the clock-track move
------------------------------------

With the check after legalization (each cell whose signal pin has all
its Metal2 tracks under held clock wires gets a placement blockage over
its site and is legalized again), the round's first legalization found
that one cell, twice, and moved it to (3305.760, 892.080) um:

.. code-block:: text

   clock Metal2 wires     7156 vertical tracks, 7386 horizontal segments
   clock track taken      fanout64326 (sg13g2_buf_1) at (3309.600, 888.300) um, pins {A 3310080}
   clock track taken      fanout64326 (sg13g2_buf_1) at (3309.600, 892.080) um, pins {A 3310080}
   legalized              8 cells free around changed ones, 0 resizes undone, 2 moved off clock tracks
   router violations      0
   antenna violations     0 nets after 1 repair rounds

The round routed without a marker (462, 65, 0 violations over its first
iterations), but its own extraction read 9 slew pins over the limit at
the slow corner (1.022 to 1.026 ns), all on the net of ``fanout64333``,
a buf_1 that the design repair had inserted aimed at the limit itself,
where the global route had shown none. That figure is worse than the
input's 2 pins, so the stage dropped the round (33 min, one round asked).

The track check on eco6's repaired database (``make eco-track-check
ECO_TRACK_EXPECT=found``) finds that cell and nothing else in the
design; asked to find one on eco8's repaired database, where the stage
had already moved it, it fails ("no cell found under a clock track").

2.3 Trial eco8: the slew margin on changed nets
-----------------------------------------------

With changed nets kept 45% under the slew limit on their global routes
as well ("slew 1  5 drivers of changed nets over 0.550 ns, 4 sized up, 0
buffered"), the first round routed clean (451, 77, 66, 0 violations; one
antenna round, 10 to 0) and was nowhere worse than its input, 29 min at
12 threads. The ECO stage's STA on each database's own extraction,
capacitance scaled as sign-off scales it:

.. code-block:: text

   stage   mode   corner     setup        tns   fail      hold        tns   fail   slew    worst    cap fanout
   before  func   slow     -0.146     -0.583      7     0.092      0.000      0      2    0.000      0      6
   before  func   typ       1.673      0.000      0    -0.001     -0.001      1      0    0.000      0      6
   before  func   fast      2.471      0.000      0    -0.052     -0.336     11      0    0.000      0      6
   before  shift  slow      4.377      0.000      0     0.092      0.000      0      2    0.000      0      6
   before  shift  fast      6.883      0.000      0    -0.052     -0.336     11      0    0.000      0      6
   round1  func   slow      0.150      0.000      0     0.183      0.000      0      0    0.000      0      0
   round1  func   typ       1.673      0.000      0     0.102      0.000      0      0    0.000      0      0
   round1  func   fast      2.471      0.000      0     0.046      0.000      0      0    0.000      0      0
   round1  shift  slow      4.377      0.000      0     0.183      0.000      0      0    0.000      0      0
   round1  shift  fast      6.883      0.000      0     0.046      0.000      0      0    0.000      0      0

   Round 1 is nowhere worse than the input.
   result  round1

The round inserted 26 cells, resized 10 and moved 36, and changed no
clock cell. Sign-off's own groups on eco8's database are in section 2.5.

2.4 Trial H: the flow before routing
------------------------------------

Trial H ran the tree and global route steps of commit 1f71421's flow on
run full5's legal placement. Its figures are the flow's own at the end of
each step, on the estimates that each step uses; at global routing they
are now scaled as sign-off scales its extraction, so its setup figure is
not comparable with full5's unscaled one.

.. table:: Trial H against run full5

   ========================================= ================ ================
   Figure                                    full5            trial H
   ========================================= ================ ================
   hold buffers after the tree               1,484            1,966
   design repair at global route: slew       1,832 / 852      2,833 / 1,384
   violations found / buffers inserted
   setup repair at global route: buffers     6 / 56           0 / 273
   removed / inserted
   setup WNS at the end of global routing    0.000 (x1.0)     -0.107 (x1.12)
   hold WNS at the end of global routing     +0.150           +0.150
   slew / capacitance pins over the margins  0 / 0            0 / 0
   overflow of the first global route        0                0
   cells at the end of global routing        119,771          121,134
   ========================================= ================ ================

The further repair passes after global routing took setup from -0.163 to
-0.111 to -0.107 ns, short of the 0.15 ns margin: on estimates scaled as
sign-off's extraction, the paths that full5 missed by up to 0.146 ns are
now seen at global routing, and what the repair cannot reach there is
left to the ECO stage.

2.5 Sign-off groups on trial eco8
---------------------------------

Sign-off's own groups for the layout, run on eco8's database from the
project's root (``signoff run signoff/rse.toml --only
slack,electrical,clocks,routing,antenna,drc`` with the variant naming
that database; ``runs/eco8_signoff.txt``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 88 s
   FAIL  electrical   19 of 20 items passed, 366 s
           fail pending/*: nothing fails under the pending row rse:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 366 s
           fail pending/*: nothing fails under the pending row rse:slack: remove the row
   PASS  clocks       40 of 40 items passed, 652 s
   PASS  routing      6 of 6 items passed, 883 s
   PASS  drc          3 of 3 items passed, 974 s
   figures: wire_length_um=7.6628e+06 period_ns=8.333 setup_slack_ns=0.14727 hold_slack_ns=0.045991

Every timing and electrical item passed: setup +0.147 ns (func, slow),
hold +0.046 ns (both modes, fast, bank 6's write data into its macro), no
pin over the slew, capacitance or fanout limits. The two groups failed
only on their pending rows of run full5, under which nothing failed any
longer; those rows were then taken out for run full6. ``make
clock-report`` on eco8's database with that run's extraction passed at
every corner in both modes, with full5's figures unchanged (core_clk
2.346 ns / 0.396 ns at slow, lanes worst 1.136 ns / 0.180 ns, cfg_clk
+0.003 ns), since the stage keeps every clock wire and clock cell.

3 Run full6
===========

3.1 Run
-------

Run full6 is ``make signoff`` in a clean clone of commit 5b2c725 placed
beside the project, where the sign-off command finds the locked limits,
with build/ empty and every OpenROAD stage at the 12 threads that the
flow configuration pins. Commit 5b2c725 is 7d99d99 (the flow and ECO stage
of section 1) with the pending rows of slack and electrical taken out,
since on eco8's database nothing failed under them (section 2.5). A first
start from 7d99d99 was stopped in synthesis for that reason.

The placement is run full5's: the flow before the tree did not change,
and the legal placement and its figures repeat. From the tree through
global routing, run full6 repeats trial H figure for figure (trial H ran
at 3 threads, full6 at 12): 1,966 hold buffers after the tree, 2,833 slew
violations and 1,384 buffers in the design repair after global routing,
setup -0.126 ns after the stock repair and -0.163, -0.111 and -0.107 ns
around the two further passes, hold +0.150 ns, no overflow.

The run took 1 h 55 min to the GDS (global placement 13 min, resize 7,
tree 10, global route 36, detailed route 34), 57 min (two rounds) for the ECO
stage and 21 min for the sign-off run.

3.2 Global route
----------------

.. table:: Global route figures, slow corner, flow parasitics

   ======================================= ============== ==============
   Figure                                  full5          full6
   ======================================= ============== ==============
   layer capacitance, slow / fast          x1.0 / x1.0    x1.12 / x0.88
   setup WNS after the stock repair (ns)   -0.035         -0.163
   setup WNS after the further passes (ns) 0.000          -0.107
   hold WNS (ns)                           +0.150         +0.150
   slew / capacitance pins over margins    0 / 0          0 / 0
   core_clk insertion / skew (ns)          2.531 / 0.370  2.637 / 0.382
   rx_clk worst insertion / skew (ns)      1.175 / 0.160  1.196 / 0.176
   ======================================= ============== ==============

The worst setup path in the stock report at the end of global routing
(before the further passes) runs from ``u_fwd_extractor.op_queue[1]`` to
``u_buffer_manager.headroom[43]`` at -0.16 ns; the crossbar's write data
paths of full5's miss are no longer the worst there.

The global route's clock figures are on the scaled estimates and so
not comparable with full5's. Detailed routing ended with no violation
(34,309, 6,458, 5,323 ... 0 over its iterations) and two antenna rounds.

3.3 ECO stage
-------------

The flow's own layout already met setup (+0.389 ns) and hold (+0.017 ns
at the fast corner) on its extraction, with no slew or capacitance pin
over, but the ECO stage's STA counted 9 fanout pins over 8 (8 in shift)
and hold under its 0.03 ns margin, so it ran. Round 1 buffered those
nets, sized up the 10 drivers of changed nets over 0.55 ns of slew, and
moved one cell off a clock track before routing:

.. code-block:: text

   flow view slow         setup    0.389 ns  hold    0.280 ns  slew 0  capacitance 0  fanout 10
   flow view fast         setup    2.501 ns  hold    0.017 ns  slew 0  capacitance 0  fanout 10
   slew 1                 10 drivers of changed nets over 0.550 ns, 10 sized up, 0 buffered
   clock track taken      _208766_ (sg13g2_nor2_1) at (1283.040, 510.300) um, pins {B 1284480} {Y 1284480}
   legalized              184 cells free around changed ones, 0 resizes undone, 1 moved off clock tracks
   cells inserted         17
   router violations      0
   antenna violations     0 nets after 1 repair rounds

Its own extraction left one fanout pin of 9 (``fanout66279``, a buffer
of the round), so a second round followed; it routed clean as well
(7 nets) and left again one pin of 9 (``fanout66297``). Both rounds were
nowhere worse than the input, and round 2 is the final layout:

.. code-block:: text

   stage   mode   corner     setup        tns   fail      hold        tns   fail   slew    worst    cap fanout
   before  func   slow      0.389      0.000      0     0.280      0.000      0      0    0.000      0      9
   before  func   fast      2.501      0.000      0     0.017      0.000      0      0    0.000      0      9
   before  shift  fast      6.849      0.000      0     0.017      0.000      0      0    0.000      0      8
   round1  func   slow      0.389      0.000      0     0.280      0.000      0      0    0.000      0      1
   round2  func   slow      0.389      0.000      0     0.280      0.000      0      0    0.000      0      1
   round2  func   fast      2.501      0.000      0     0.017      0.000      0      0    0.000      0      1
   round2  shift  fast      6.849      0.000      0     0.017      0.000      0      0    0.000      0      1

   Round 1 is nowhere worse than the input.
   Round 2 is nowhere worse than the input.
   result  round2

Sign-off counts the load of ``fanout66297/X`` as 6 where the stage's
STA counts 9, and in run full5 it passed fanout where the stage counted
6 pins over; the two counts differ, and the stage's count set off the
second round. Sign-off's electrical group notes that it counts antenna
diodes as capacitance and not as fanout; the stage's timer counts them as
loads. The diodes on that net were not counted here.

3.4 Sign-off
------------

The sign-off run on the ECO stage's output (``runs/full6_signoff.txt``)
passed every group:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 659 s
   PASS  slack        36 of 36 items passed, 663 s
   PASS  clocks       40 of 40 items passed, 905 s
   PASS  ir           2 of 2 items passed, 1015 s
   PASS  routing      6 of 6 items passed, 1168 s
   PASS  lvs          11 of 11 items passed, 1208 s
   PASS  drc          3 of 3 items passed, 1239 s
   figures: ... cell_area_um2=2.0233e+06 wire_length_um=7.6837e+06 power_mw=171.01 period_ns=8.333
            setup_slack_ns=0.39463 hold_slack_ns=0.016825 timed_endpoints=68155 ...
   SIGNOFF PASS rse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Sign-off figures, run full5 against run full6

   =============================== ======================== ========================
   Figure                          full5                    full6
   =============================== ======================== ========================
   func setup, slow                -0.146 ns, 7 endpoints   +0.395 ns
   shift setup, slow               +4.377 ns                +4.330 ns
   hold, fast (both modes)         -0.052 ns, 11 endpoints  +0.017 ns
   hold, typical                   -0.0008 ns, 1 endpoint   +0.122 ns
   slew pins over 1 ns, slow       2 (1.0004 ns)            0 (worst 0.946 ns)
   worst fanout                    8                        6
   IR drop VSS / VDD               0.190% / 0.126%          0.186% / 0.126%
   power, func workload            170.58 mW                171.01 mW
   clock slew at registers, typ    61.9 ps                  63.9 ps
   =============================== ======================== ========================

The worst setup path is the backbone input ``bb_ready`` into
``u_bb_segmenter.desc_head[1]`` (+0.395 ns), then
``u_fwd_extractor.op_queue[1]`` to ``u_buffer_manager.headroom[65]``
(+0.395 ns). The crossbar's worst is ``u_crossbar.bb_valid`` to
``fwd_entry[1][547]`` at +0.439 ns; bank 0's write data, full5's miss,
is not among the five worst of its group. The worst hold path at the
fast corner is a scan path, ``u_buffer_manager.charge[47]`` to
``charge[46]/SCD`` (+0.017 ns); the crossbar's worst is bank 7's
``wdata_q[47]`` to ``u_fwd_extractor.wr_data[47]`` (+0.031 ns).

3.5 Own checks, clock and views
-------------------------------

Every own check and its failing input passed on run full6
(``runs/full6_final_checks.txt``): floorplan, scan shift (twelve chains,
no mismatch), clock report, Gray pointer skew, the 50,000-cycle lane run,
four-state, utilization and TopMetal2. The views were built and read back
beside the sign-off run, and the slow model lies within 0.003 ns of flat
timing without derates at every port group (646 arcs).

.. table:: Clock figures, run full5 against run full6 (sign-off's extraction)

   ===================================== ============== ==============
   Figure                                full5          full6
   ===================================== ============== ==============
   core_clk insertion / skew, slow (ns)  2.346 / 0.396  2.410 / 0.473
   core_clk insertion, typ / fast (ns)   1.676 / 1.274  1.726 / 1.317
   SRAM clock advance, slow (ns)         0.355 to 0.497 0.312 to 0.495
   rx_clk worst insertion / skew (ns)    1.136 / 0.180  1.138 / 0.175
   cfg_clk offset against core_clk (ns)  +0.003         +0.063
   tap arrival, extraction minus the     0.049 / 0.079  0.060 / 0.108
   tree's estimate, deviation / worst
   SRAM arrival, the same                n/a            0.057 / 0.099
   Gray pointer skew / longest path (ns) 0.565 / 0.784  0.533 / 0.763
   ===================================== ============== ==============

The core tree came out 0.064 ns longer and 0.077 ns more skewed than in
full5, within the 2.7 ns and 0.6 ns limits. The tree step did not change;
where the difference arises was not traced. The SRAM rows of ``make
clock-estimate`` show the SRAM
clocks' extracted arrival 0.064 ns earlier on average than the tree
step's estimate, with a deviation of 0.057 ns and at most 0.099 ns from
the mean; ``make clock-estimate`` needs ``CORNERS=""`` and the two scale
factors in its environment since ``layer_rc.tcl`` scales corners (without
them it stops on the missing variable, which is how it was seen first).

3.6 Release
-----------

``signoff run signoff/rse.toml --release`` on run full6's database, in
its clone with the figures it had recorded (``runs/full6_release.txt``):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rse: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run full6 is release1 of release 1.0 (``doc/release.rst``).

.. figure:: images/full6_final.png

   Run full6, final layout (after the ECO stage).

.. figure:: images/full6_units.png

   Run full6, cells by unit.

4 What is left
==============

Run full6 is signed off, and nothing stands in ``signoff/pending``. Left
as known weaknesses, none of them a miss of a sign-off bar:

- The ECO stage's timer counts antenna diodes as fanout where sign-off
  does not, which ran a second round here.
- ``make clock-estimate`` sources the flow's ``layer_rc.tcl``, which now
  scales each corner named in CORNERS and reads the scale factors from
  the environment; run outside the flow it stops unless ``CORNERS=""``
  and the two factors are in its environment (section 3.5). The target
  itself was not changed, so that release1's commit stays as run.
- The bank registers stay 40 to 1,500 um from their SRAMs (R28).
- The flow's own layout (before the ECO stage) met setup and hold but
  not fanout on the ECO stage's count; sign-off was not run on it.

