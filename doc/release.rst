.. ======================================================================
.. release.rst  release note of RSE 1.0
.. ======================================================================

=====================
RSE release 1.0
=====================

1 Release
=========

Release 1.0 of the RSE is the block ``rse`` in IHP SG13G2 at 120 MHz as
built by ``make signoff`` from the release commit, the commit that
carries this note. Its release run,
release1, is run full6: ``make signoff`` of commit 5b2c725 in a
clean clone beside the project, with build/ empty and every OpenROAD stage
at the 12 threads that the flow configuration pins, from synthesis through
the ECO stage, the sign-off run, the own checks and the views. The release
commit differs from run full6's commit in runs/, doc/ and the README only
(section 7), so run full6 stands as release1.

Release 1.0 is **signed off**. Release1's sign-off run gave SIGNOFF PASS
at level ``rse`` in both modes at the slow, typical and fast corners (29
groups passed, ``lock`` among them), and ``signoff run signoff/rse.toml
--release`` on the same database gave SIGNOFF PASS as well (30 groups,
``record`` among them, against the figures that release1 recorded in
``runs/signoff.csv``; ``runs/full6_release.txt``). Every own check and
the views' read-back passed on release1.

2 Contents
==========

2.1 RTL
-------

The RTL is that of the freeze, commit 5dfe30d (``runs/runs.rst``, RTL
freeze): ``rtl/``, one module a file, with ``NUM_CTX`` = 4. No RTL file
has changed since the freeze. The closure rounds changed the flow, the
clock tree, the ECO stage, the testbench's drop rule for 7-byte forward
packets (design review, R19; the RTL was right) and the records, each
change given with its reason in the design review, sections 6 and 7.

2.2 Constraints
---------------

``constraints/rse_func.sdc`` and ``constraints/rse_shift.sdc`` hold the
two modes: ``func`` at 120 MHz on core_clk and the four lane clocks with
cfg_clk at 60 MHz, and ``shift`` at the 20 ns shift period with scan_en
and test_mode at 1. Both set 0.25 ns setup uncertainty (0.50 ns on
cfg_clk), 0.05 ns hold uncertainty and 5% early and late derates on cell
and net delays, the port budgets of the integration notes, section 9, a
1 ns slew limit and a fanout limit of 8. The flow's repairs add margins
of their own (0.15 ns hold, 0.15 ns setup after global routing, 0.20 ns
more hold at the SRAM clock pins); sign-off, the ECO stage and the views
read the constraints as they are.

2.3 Views
---------

``make views`` writes the hand-off views from the final database
(variant ``eco``) into ``build/views/`` and reads each back with the tool
that uses it (integration notes, section 10): ``rse.gds``, ``rse.lef``,
``rse_slow.lib``, ``rse_typ.lib``, ``rse_fast.lib``, ``rse.v``,
``rse_lvs.v``, ``rse_slow.spef``, ``rse_typ.spef``, ``rse_fast.spef``,
``rse_func.sdc`` and ``rse_shift.sdc``. ``make signoff`` builds them
beside the sign-off run. The views are built files and are not committed.

3 Measured figures
==================

.. table:: Release 1.0 against the specification (release1)

   ============================================ ======================= ===============================================
   Target                                       Specification           release1
   ============================================ ======================= ===============================================
   forward and return ingress, 32-byte packets  100%                    100% (bench workload)
   return latency, one-cell packet              at most 12 cycles       11 cycles (bench latency)
   setup and hold, both modes, every corner     0 ns or better          setup +0.395 ns, hold +0.017 ns
   electrical rules                             none over               none over (worst slew 0.946 ns, fanout 6)
   clock slew at registers                      150 ps                  63.9 ps (typical)
   core skew / insertion, slow                  0.6 / 2.7 ns            0.473 / 2.410 ns
   SRAM clock ahead of its registers            0.2 to 0.6 ns           0.312 to 0.495 ns
   lane skew / insertion, slow                  0.5 / 1.5 ns            0.175 / 1.138 ns
   cfg_clk against core_clk                     within 0.3 ns           +0.063 ns
   static IR drop a rail                        2.5%                    0.186% VSS, 0.126% VDD
   DRC, LVS, antenna (check_antennas)           clean                   clean
   nothing on TopMetal2                         no shape                none
   outline                                      at most 5,565,000 um2   5,509,847 um2
   mutants, all / control                       85% / 70%               28 of 30 / 19 of 20
   line / branch coverage                       90%                     99.68% / 98.26%
   power, func workload, typical                for the chip            171.0 mW
   ============================================ ======================= ===============================================

Every figure comes from release1's sign-off run (``runs/full6_signoff.txt``)
or its own checks (``runs/full6_final_checks.txt``); the README's table of
targets gives every target with its run.

4 Known limits
==============

- The Liberty models hold no derates and one clock-to-output value for
  both edges. With the constraints' 5% derates, flat timing of release1
  gives outputs up to 0.177 ns earlier than the model, so the chip applies
  its own derates or that hold margin (integration notes, section 10).
- The segmenters' output words and flags are unknown after reset while
  their valid is low, as the interface allows.
- The bank registers sit 40 to 1,500 um from their SRAMs and are clocked
  from the nearest tap, not from their macro's branch; the repairs give the
  SRAM inputs 0.20 ns more hold margin instead (design review, R28).
- The ECO stage counts antenna diodes as fanout, where sign-off counts
  them as capacitance only, so it can run a round that sign-off would not
  need (run full6 ran two).
- The closed-up lane strip of the plan's change did not route; the spread
  strip is built (design review, sections 4 and 5).
- No sign-off item is open: ``signoff/pending`` is empty.
- Release 1.0 has no antenna diodes at its SRAMs, and its GDS has not
  been read by the strict antenna check (specification, section 12.5).
  check_antennas, which passed it, sees an SRAM only through its LEF; the
  same flow without those diodes leaves SRAM address nets over the rule
  (design review, R30), so release 1.0's SRAM nets may break it.
- With the forward writer at its peak and the next radio frame right
  behind, the return latency of release 1.0 reaches 13 cycles, over the
  limit of 12, and the paths from the reset synchronizers through the
  clear and set pins of the registers that cross between core_clk and
  cfg_clk are not timed. Both were found after the release. The loaded
  trials of the latency run, added then, show the first; the design after
  release 1.0 repairs it, and its reset crossing check times the second
  (``runs/full7.rst``).

5 Waived or unchecked
=====================

Release1's sign-off run judged every group; these had nothing to judge:
``frozen`` (the configuration freezes nothing), ``rebuilt`` (no committed
view is compared with a rebuilt one, since the views are built files),
``levels`` (no macro is a hardened block of the project), ``faults`` (no
project fault is listed) and ``record`` (the figures were written, not
compared, by ``--record``). What the tool's notes say it left out:

- DRC and LVS treat the kit's SRAMs as black boxes; the kit's extra DRC
  rules were not run (``decks.extra_rules`` is false for a design of over
  10,000 cells), and density was not checked.
- The router's checker skips some LEF58_ENCLOSURE rules of the LEF, and
  nets with a non-default rule were held to the LEF's spacing.
- Equivalence and the RTL comparison hold scan_en and test_mode at 0 and
  leave the scan outputs out; scan shift is covered by the own scan shift
  simulation on the final database.
- Crossings: mode shift was not searched, and Gray coding and data
  stability are left to the bench and the own Gray pointer skew report.
- Power comes from an activity run without cell delays, so glitch power
  is left out; IR drop is static, with ideal supplies at the 371 feed
  points a net.
- The corners' RC is the kit's nominal extraction scaled by 1.12 and 0.88.
- Mutants: 12 were set aside by rule without proof (idle RAM pins, unused
  reads, word order or scan mode); the 3 survivors are shown unreachable
  by the SBY proofs of ``make formal``.
- The resets are timed by set_max_delay alone, with no port budget.
- CI runs the flow through global placement only; the layout checks run
  in ``make signoff``.
- The flow's own ``make lvs`` is not used; LVS is sign-off's.

6 Rebuilding
============

On a machine with the tools of the README (the ``signoff`` command among
them), the IHP SG13G2 kit at $PDK_ROOT and the flow at $FLOW_HOME, a clean
clone of the release commit rebuilds every result with one target:

.. code-block:: text

   git clone <repository> rse && cd rse
   mkdir -p /var/cache/rse-build && ln -s /var/cache/rse-build build   # optional, build/ outside the clone
   make signoff

It runs synthesis, floorplan, placement, clock tree, routing and finish
(``make finish``), the ECO stage (``make eco``), the sign-off run with
``--record``, the own checks (``make final-checks``) and the views (``make
views views-check-bad``), at 12 threads; release1 took 1 h 55 min to the GDS, 57 min for the ECO stage and 21 min for the
sign-off run. The
``lock`` group is judged only where the locked limits are found beside
the clone, as for release1. ``signoff run signoff/rse.toml --release``
then judges the release bars on the same database.

7 Difference from run full6's commit
====================================

``git diff --stat 5b2c725`` of the release commit, taken before this
list was written into the note (so the line count of ``doc/release.rst``
leaves the list out). Every changed file lies in runs/, doc/ or is the
README:

.. code-block:: text

    README.md                   | 248 ++++++++++++-------------
    doc/design_review.rst       |  68 +++++++
    doc/integration.rst         | 108 ++++++-----
    doc/release.rst             | 174 ++++++++++++++++++
    runs/eco8_signoff.txt       |  42 +++++
    runs/full6.rst              | 433 ++++++++++++++++++++++++++++++++++++++++++++
    runs/full6_final_checks.txt | 106 +++++++++++
    runs/full6_release.txt      |  39 ++++
    runs/full6_signoff.txt      |  65 +++++++
    runs/images/eco6_short.png  | Bin 0 -> 134575 bytes
    runs/images/full6_final.png | Bin 0 -> 866158 bytes
    runs/images/full6_units.png | Bin 0 -> 288452 bytes
    runs/runs.rst               |  19 +-
    runs/signoff.csv            |  14 +-
    14 files changed, 1134 insertions(+), 182 deletions(-)
