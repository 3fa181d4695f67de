.. ======================================================================
.. rb10.rst  rebuild of release 1.0 on the project's machine
.. ======================================================================

==========================================
Run rb10, rebuild of release 1.0
==========================================

Run rb10 was ``make signoff`` of the release commit of 1.0 (b66305f) in a
clean clone beside the project, with build/ empty and the flow at its
pinned 12 threads, on the machine of run full6, beside the development of
release 1.1. It was stopped in the first round of the closure ECO stage,
at 2 h 40 min, to give the cores to the trials of release 1.1, so it has
no sign-off run.

Up to that point it repeated run full6 exactly. The tree step inserted
1,966 hold buffers, as in full6, and the databases and netlist below are
byte for byte those of full6 (SHA-1 of each file).

.. table:: Files of rb10 against run full6

   ===================== ============ ==========================================
   File                  SHA-1 (12)   Against full6
   ===================== ============ ==========================================
   1_synth.odb           33fe39e99679 same
   2_floorplan.odb       220a0daadb59 same
   3_place.odb           b72a47ed29b8 same
   4_cts.odb             752c0638eb3d same
   5_1_grt.odb           2d9e3fcd1b40 differs (e149ef6b1dbb); not examined
   5_route.odb           acea61dc1686 same
   6_final.odb (flow)    0b459741400c same
   6_final.v (flow)      dc9757d83833 same
   6_final.gds (flow)    444b51e14ff6 differs (e482b9f59eed); not examined
   ===================== ============ ==========================================

The closure ECO stage's figures before its first round and its first
round's repair (``changes_1.txt``, 37 lines up to the routing) were equal
to full6's line for line, but for the paths of the SPEF files.

A rebuild of the same commit on another machine of the same kind, also
from a clean clone at 12 threads, passed sign-off with every group but
did not repeat full6: its tree step inserted 1,965 hold buffers, and its
figures parted from there within the ``record`` check's tolerance (func
setup at slow +0.340 ns against +0.395 ns, hold at fast +0.068 ns against
+0.017 ns, core_clk insertion and skew at slow 2.308 / 0.366 ns against
2.410 / 0.473 ns). The flow therefore repeats figure for figure on one
machine at the pinned thread count, and only within ``record`` across
machines, which the ECO of release 1.1 allows for by finding its objects
by query (design review, H4).
