.. ======================================================================
.. runs.rst  table of flow runs
.. ======================================================================

==========
RSE runs
==========

Every run that decided something is listed below, with its record. Slack is
in ns at the slow corner in ``func`` (hold at the fast corner), area is the
design area including macros, and cells are placed instances without fill.

.. table:: Runs

   ====== =========================== ========== ======== ========= ======== ======== ===== =========== =========
   Run    RTL and scripts             Stage      WNS      TNS       Hold     Overflow DRC   Area (mm2)  Cells
   ====== =========================== ========== ======== ========= ======== ======== ===== =========== =========
   trial1 copy before e7621cd, ctx 8  placement  -3.468   -707.6    -0.249   n/a      n/a   3.387       129,158
   trial2 5e911db, ctx 4              placement  -2.761   -539.1    -0.230   n/a      n/a   3.033       108,663
   trial3 working copy after 96bbe84  placement  -0.531   -16.3     -0.247   n/a      n/a   3.083       110,189
   trial4 5dfe30d, scan stitched      placement  -0.060   -0.138    -0.256   n/a      n/a   3.074       111,778
   route1 trial4 placement, 1bbe07f   sign-off   -1.254   -13.71    -0.403   0        0     3.245       116,710
   full1  b96fd0d, lane fences        placement  -1.127   -104.0    -0.248   n/a      n/a   3.096       113,614
   full1  9766cc9 routing             sign-off   -3.501   -542.4    -0.080   0        0     3.263       118,834
   grt2   66c9954, CI placement       global rt  -0.032   -0.097    +0.040   0        n/a   3.266       118,567
   full2  grt2 database routed        sign-off   -1.801   -53.22    -0.031   0        0     3.267       118,654
   full3  23a4b85, fences rx side     placement  -1.327   -102.5    -0.256   n/a      n/a   3.111       n/a
   full3  23a4b85                     global rt  -0.005   -0.010    +0.069   0        n/a   3.305       120,734
   full3  23a4b85                     sign-off   -1.155   -45.33    +0.059   0        0     3.306       120,803
   A      4452911, spread strip       global rt  -0.48    -9.67     +0.026   0        n/a   3.305       120,690
   B      4452911, closed strip       placement  failed   n/a       n/a      n/a      n/a   n/a         n/a
   C2     802e764, closed, flush row  tree       -3.18    -673.5    n/a      no conv. n/a   n/a         n/a
   full4  e1203b3, clean clone        global rt  -0.36    -2.51     +0.119   0        n/a   3.293       119,989
   full4  e1203b3, clean clone        sign-off   -0.202   -2.749    -0.089   0        0     3.294       120,215
   D      working tree, gain buffers  placement  -1.38    -297.9    n/a      n/a      n/a   n/a         n/a
   E      working tree, buf_4 repeat. placement  -0.74    -17.6     n/a      n/a      n/a   n/a         n/a
   F      full4 place, hold to 0.30   global rt  failed   n/a       n/a      23       n/a   n/a         n/a
   G      full4 tree, repair passes   global rt  +0.001   n/a       +0.150   0        n/a   n/a         n/a
   eco4   full4 routed, e1297a3 ECO   ECO round  -0.151   -0.461    -0.833   n/a      n/a   n/a         n/a
   eco5   full4 routed, bbac26f ECO   ECO round  +0.045   0         +0.034   n/a      n/a   n/a         n/a
   full5  0b5a11f, clean clone        global rt  0.000    n/a       +0.150   0        n/a   3.289       n/a
   full5  0b5a11f, clean clone        sign-off   -0.146   -0.583    -0.052   0        0     3.289       119,859
   full5  ECO round of 38a3dab        ECO round  failed   n/a       n/a      n/a      n/a   n/a         n/a
   eco6   full5 routed, 85ce55f ECO   ECO round  failed   n/a       n/a      n/a      n/a   n/a         n/a
   eco7   full5 routed, track move    ECO round  +0.150   0         +0.046   n/a      n/a   n/a         n/a
   eco8   full5 routed, 7d99d99 ECO   ECO round  +0.150   0         +0.046   n/a      n/a   n/a         n/a
   H      full5 place, 1f71421 flow   global rt  -0.107   n/a       +0.150   0        n/a   3.311       121,134
   full6  5b2c725, clean clone        global rt  -0.107   n/a       +0.150   0        n/a   3.311       121,134
   full6  5b2c725, clean clone        sign-off   +0.395   0         +0.017   0        0     3.313       121,334
   rb10   b66305f, clean clone        GDS        as full6 as full6  as full6 as full6  n/a   3.313       as full6
   v11b   full6 copy, e gated         global rt  -0.967   n/a       +0.292   n/a      n/a   n/a         +325
   v11o   full6 copy, 53ec0e5 script  routed     +0.242   n/a       +0.218   n/a      0     n/a         +1,253
   full7  9f8762a, clean clone        placement  -1.47    -120.2    n/a      n/a      n/a   3.101       n/a
   full7  9f8762a, clean clone        global rt  -0.251   n/a       +0.150   0        n/a   3.337       n/a
   full7  flow layout, ECO input      finish     +0.338   0         +0.032   0        n/a   3.341       n/a
   full7  6816f1f checks, ECO output  sign-off   +0.338   0         +0.032   0        0     3.341       122,928
   full8  09ee3de, clean clone        placement  -1.47    -120.2    n/a      n/a      n/a   3.101       n/a
   full8  e78da2d, SRAM diodes        global rt  -0.260   n/a       +0.150   0        n/a   3.345       n/a
   full8  flow layout, ECO input      finish     +0.343   0         +0.101   0        n/a   3.349       n/a
   full8  e78da2d checks, ECO output  sign-off   +0.343   0         +0.118   0        0     3.349       124,162
   ====== =========================== ========== ======== ========= ======== ======== ===== =========== =========

Sign-off rows give the worst setup and hold slack of any mode at any
corner from the sign-off run and its total negative slack of that mode
(records ``route1.rst``, ``full1.rst``, ``full2.rst``, ``full3.rst``, ``full4.rst``, ``full5.rst`` and ``full6.rst``). The grt2 row holds the
flow's own metrics at the end of global routing (``grt2.rst``). Overflow is that of global
routing, DRC the sign-off drc group.

Rows D to G, eco4 and eco5 are the trials of the third closure round, and
the full5 rows its run (record ``full5.rst``). D and E give the flow's STA
on the legal placement, F overflowed at its first global route, G gives
the flow's own figures at the end of global routing, and the ECO rows the
ECO stage's own STA of its round on that round's extraction (eco4 kept
its input). The ECO round on full5 stopped in detailed routing and gave
no database.

Rows eco6 to eco8 and H are the trials of the fourth closure round
(record ``full6.rst``). eco6 kept its failed round for reading (two
Metal2 shorts against a held clock net, then the clock net unrouted);
eco7 routed clean but was dropped for 9 slew pins at up to 1.026 ns;
eco8 routed clean and was nowhere worse than its input. Their figures are
the ECO stage's own STA on the round's extraction. H gives the flow's own
figures at the end of global routing, on estimates scaled as sign-off's
extraction (x1.12 at slow), which full5's global-route row was not. The full6 rows are run full6
(release1), signed off; its sign-off row is that of the ECO stage's
output.

The full7 rows are run full7 (record ``full7.rst``): the flow's STA on
the legal placement with ideal clocks, its figures at the end of global
routing, the ECO stage's STA of the flow's final layout on its extraction
(the ECO stage's input) and the sign-off run of the ECO stage's output.

The full8 rows are run full8 (record ``full8.rst``), the same four
figures: the tree was built at commit 09ee3de, and global routing, with
the SRAM antenna diodes placed at its start, and every later stage at
commit e78da2d.

Row rb10 is the rebuild of release 1.0 on the machine of run full6
(record ``rb10.rst``): its databases equal full6's byte for byte through
the flow's GDS, and it was stopped in the closure ECO stage. Rows v11b
and v11o are trials of release 1.1's ECO script on a copy of release1's
database (record ``v11.rst``, which lists all sixteen): their slack is
that of paths through the new gates on global routes, their cells those
added, and v11o's DRC the router's markers; v11o stopped at its fill
step, which was then changed.

Rows A, B and C2 are the lane strip trials (record ``strip.rst``): A's
figures are the flow's own at the end of global routing, C2's those of the
tree step before its repair, whose global route did not converge, and B
failed to legalize.

Clock tree trials ran on copies of the trial 2 placement, before timing
repair, so their setup figures are not comparable with the rows above.

.. table:: Clock tree trials

   =========== ======================= ============================== ================ ==================
   Run         Tree                    core_clk max / skew, slow (ns) cfg - core (ns)  Record
   =========== ======================= ============================== ================ ==================
   cts_stock   stock tree              4.148 / 0.500                  -3.287           cts_stock.rst
   cts_trunk   trunk, branches, taps   3.150 / 0.356                  -0.021           cts_trunk.rst
   =========== ======================= ============================== ================ ==================

RTL freeze
==========

The RTL is frozen at its content of commit 5dfe30d, unchanged through
the commits of runs route1 and full1. Later RTL changes need a reason
from a report, a review or a failing test, given in the commit.
