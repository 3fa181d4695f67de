.. ======================================================================
.. full8.rst  antenna diodes at the SRAMs, strict antenna check, run full8
.. ======================================================================

==============================================
Run full8, antenna diodes at the SRAMs
==============================================

1 What changed
==============

Against run full7 (commit 6816f1f for its checks, record ``full7.rst``)
the design has:

- before global routing, an antenna diode (``sg13g2_antennanp``) beside
  each SRAM input on a net that a logic cell drives and beside each logic
  input that an SRAM output drives, legalized with every other cell held
  in place (``flow/macro_diodes.tcl``, sourced first in
  ``flow/pre_global_route.tcl``; specification, section 12.5);
- the strict antenna check on the final GDS (``make antenna-strict``) and
  its failing input (``make antenna-strict-bad``, also in CI), run by
  ``make final-signoff`` in a job of its own;
- ``make antenna-strict-stripped``, outside ``make signoff``: the same
  check on a copy of the final GDS with the SRAM diodes taken out, which
  must fail at an SRAM input.

The RTL, the constraints and every flow step up to the tree are those of
run full7.

2 Run
=====

Run full8 is ``make signoff`` in a clean clone placed beside the project,
with build/ empty and every OpenROAD stage at the 12 threads that the
flow configuration pins. The clone built the tree at commit 09ee3de and
was moved to commit e78da2d before global routing; ``git diff 09ee3de
e78da2d`` touches only the Makefile, ``flow/macro_diodes.tcl``,
``flow/pre_global_route.tcl`` and ``mk/layout.mk``, so synthesis,
floorplan, placement and the tree are the same as at e78da2d. The ECO
stage, the sign-off run, the own checks and the views are those of
e78da2d. Commit 5cd1fc0 adds ``make antenna-strict-stripped`` and its two
scripts and changes nothing else.

``make cts`` built synthesis through the tree from 05:51 to 07:04, and
``make signoff`` then ran from 07:04 to 11:25 and returned 0, 5 h 34 min
in all: synthesis 2.4 min, floorplan 1.3, global placement 19, resize 9,
detailed placement 4.5, tree 35, global route 63, detailed route 53,
finish report and GDS 11 (the GDS at 09:14, 3 h 23 min from the start),
the ECO stage 77 and ``make final-signoff`` 54 (the sign-off run 33 min
of it, the strict antenna check 53 min beside it). The machine ran other
work beside it for part of that time.

.. table:: Flow figures, slow corner, flow parasitics

   ======================================= ============== ==============
   Figure                                  full7          full8
   ======================================= ============== ==============
   setup WNS / TNS at placement (ns)       -1.47 / -120.2 -1.47 / -120.2
   setup WNS after the tree's repair (ns)  -0.214         -0.214
   hold buffers after the tree             1,650          1,650
   setup WNS before the further passes     -0.376         -0.448
   setup WNS after the further passes (ns) -0.251         -0.260
   hold WNS at global route (ns)           +0.150         +0.150
   global route overflow                   0              0
   SRAM diodes placed                      0              1,184
   setup WNS, flow's final report (ns)     +0.490         +0.491
   ======================================= ============== ==============

Placement and the tree repeat run full7 (the same netlist, scripts and
thread count). The SRAM diodes are placed in 7 s at the start of the
global route step (``reports/.../5_macro_diodes.rpt`` in the build):

.. code-block:: text

   macro_diodes: 9 macros, 1184 diodes (656 beside SRAM inputs, 528 beside loads of SRAM outputs), 1800 tied SRAM inputs left to their tie cells

The mean distance from a diode to its pin is 24.4 um and the worst
60.3 um. The global route's antenna repair found 208 nets over the
router's ratio, put 250 jumpers on 199 nets and 25 diodes on the other
17, and ended with none. Detailed routing ended with no violation; its
antenna rounds found 42 nets (81 diodes), then 4 (5 diodes), then none.

3 ECO stage
===========

The ECO stage's STA of the flow's layout found 2 slew pins over their
margin at slow (one net, from ``_252888_`` through buffer ``wire67093``,
280 um across bank 7) and counted 5 fanout pins over 8 (antenna diodes
counted), so it ran a round:

.. code-block:: text

   stage   mode   corner     setup        tns   fail      hold        tns   fail   slew    worst    cap fanout
   before  func   slow      0.343      0.000      0     0.354      0.000      0      2   -0.706      0      5
   before  func   fast      2.479      0.000      0     0.101      0.000      0      0    0.000      0      5
   round1  func   slow      0.343      0.000      0     0.354      0.000      0      0    0.000      0      1
   round2  func   slow      0.343      0.000      0     0.354      0.000      0      0    0.000      0      1
   Round 1 is nowhere worse than the input.
   Round 2 is nowhere worse than the input.
   result  round2

Round 1 inserted 6 cells, rerouted 22 nets with no router marker and no
antenna violation; round 2 changed no cell. The remaining fanout pin in
the stage's own count is ``clock_trunk_0/X`` with its diodes; sign-off
counts 8 loads there, at its limit. The stage took 77 min.

4 Sign-off
==========

``signoff run signoff/rse.toml --record`` on the ECO stage's output, in
``make final-signoff`` (``runs/full8_signoff.txt``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 213 s
   PASS  electrical   19 of 19 items passed, 1035 s
   PASS  slack        36 of 36 items passed, 1041 s
   PASS  drc          3 of 3 items passed, 1930 s
   PASS  lvs          11 of 11 items passed, 1956 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The clone that held that run's ``runs/signoff.csv`` was lost with the
machine's session before it was committed. The build folder was kept, and
``signoff run signoff/rse.toml --record`` was run again on it from a new
clone at commit 5cd1fc0 (output folder ``build/signoff/record``, 23 min
with the machine otherwise idle); the committed ``runs/signoff.csv`` is
that run's. Its 127 figures equal those of the first run except the RTL
simulation time (12.3 s against 15.2 s):

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Sign-off figures

   ================================ ============== ==============
   Figure                           full7          full8
   ================================ ============== ==============
   setup slack, func slow (ns)      +0.338         +0.343
   hold slack, fast (ns)            +0.032         +0.118
   setup slack, shift slow (ns)     +4.758         +4.634
   worst slew, slow (ns)            0.374 (SRAM)   0.963 (buffer)
   mutants, all / control           27/30, 19/20   27/30, 19/20
   line / branch coverage (%)       99.68 / 98.28  99.68 / 98.28
   placed cells                     122,928        124,162
   die area (um2)                   5,522,947      5,522,947
   static IR drop, VSS / VDD (%)    0.123 / 0.155  0.124 / 0.155
   clock slew at registers, typ     67.4 ps        77.3 ps
   power, func workload (mW)        173.8          173.9
   ================================ ============== ==============

The worst slew at slow is 0.963 ns at ``place58838/A``, against a limit
of 1 ns. Its net, ``column_data[8]``, is driven by the flip-flop
``u_deskew.out_data[8]`` (``sg13g2_sdfrbpq_1``) and has five loads, two
of them about 300 um from it. The ECO stage acts only on pins over the
limit, so it left the net as it was. At
typical and fast the worst slew is an SRAM address pin
(``u_crossbar.g_bank[2].bank.macro/A_ADDR[3]``, 0.270 ns of 0.476 at
typical).

5 Antenna rule on the GDS
=========================

The strict antenna check read three GDS files of this run:

.. table:: Strict antenna check, run full8

   ====================================== ============ ===== ====== ====================
   GDS                                    gate areas   stand misses result
                                          over 200
   ====================================== ============ ===== ====== ====================
   the flow's GDS, before the ECO stage   6            6     0      PASS
   the final GDS (ECO stage's output)     6            6     0      PASS
   the flow's GDS without the SRAM diodes 46           16     30    FAIL, as required
   ====================================== ============ ===== ====== ====================

Each gate is listed once for each of its two gate areas. On the final GDS
three gates stand between 200 and 220, none at an SRAM:

.. code-block:: text

   stands ratio  201.2 on Metal2 (largest  201.2), gate at 3772.26,190.17 um in rse  u_lane3.u_overflow_sync.sync_stage1$_DFF_PN0_ (sg13g2_sdfrbpq_1)
   stands ratio  200.8 on Metal4 (largest  200.8), gate at 3721.61,104.82 um in rse  u_lane3.entry\[12\].u_gate.u_gate (sg13g2_slgcp_1)
   stands ratio  200.2 on Metal4 (largest  200.2), gate at 1242.19,701.93 um in rse  place59440 (sg13g2_buf_2)
   strict antenna: 6 gates at or over the metal ratio 200, 6 of them at most 220 (stand), 0 misses
   strict antenna: PASS

With the 1,184 SRAM diodes taken out (``make antenna-strict-stripped``
with the flow's GDS and database given in place of the final ones, which
took 57 min), 15 SRAM inputs of banks 0, 4, 5, 6
and 7 fail, the worst at 330.7 on Metal3 (bank 5) and 312.1 on Metal4
(bank 6); 8 more gates stand between 200 and 220. The copy keeps the
run's routes, so it shows what the diodes protect, not what a run
without them would route; no diode of the router's own repair, which sees
an SRAM only through its LEF, protects those inputs.

6 Own checks
============

Every own check and its failing input passed
(``runs/full8_final_checks.txt``). The reset crossing check gave +1.095 ns
setup (func slow) and +0.438 ns hold (func fast). The clock report gave a
core_clk skew of 0.363 ns and a worst insertion of 2.268 ns at slow, every
SRAM clock 0.300 to 0.464 ns ahead of its registers, and cfg_clk -0.144 ns
against core_clk. The Gray pointer skew is 0.503 ns at worst
(``u_lane0.write_gray``), the longest crossing path 0.893 ns. The long
lane run passed in its four settings, worst lead 9 words.

.. figure:: images/full8_final.png

   Run full8, final layout (after the ECO stage).

7 What is left
==============

Run full8 is signed off, the strict antenna check passes on its final
GDS, and nothing stands in ``signoff/pending``. Left open:

- Three logic gates stand between 200 and 220 in the strict antenna check
  (section 5); the rule's figure is 200.
- The ECO stage counts antenna diodes as fanout where sign-off does not
  (section 3).
- The worst slew at slow, 0.963 ns on ``column_data[8]``, is within 4% of
  its limit of 1 ns; the ECO stage acts only on pins over the limit
  (section 4).
- The crossbar mutant at ``rse_crossbar.sv:97`` survives the top-level
  runs; the crossbar unit bench catches it.
- Release 1.1's ECO has not been run on this layout.
- No release note has been written for this design.
