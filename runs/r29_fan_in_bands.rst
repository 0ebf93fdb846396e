..
   =====================================================================
   r29_fan_in_bands.rst : compare from the counter, bands by fan-in
   =====================================================================

=============================================================
r29: compare from the counter, bands by fan-in, to global route
=============================================================

1. Run
======

The base revision from synthesis to global routing, with eight threads,
at commit deaaf1d, in a second checkout beside run r28's. It differs
from r28 in two places:

- The sequencer compares an arming event against 3 x ``index_q`` + 3 +
  lane in the running case, straight from the counter, and the read
  index's decode only selects the result.
- The floorplan joins each unnamed cell to the band of the register
  that it feeds, found backwards from the registers, before the old
  nearest-instance rule.

The run was stopped after global routing, because the formal check of
the same session found that at ``index_q`` = 511, a state the counter
never reaches, the compare did not wrap as the read index does. Commit
a7ac550 adds that case to the select, and run r30 builds the base
again.

2. Result
=========

The table gives the worst functional setup slack at the slow corner.
Global routing includes its repair, at a margin of 0.2 ns.

======================  ============  ============  ============
Stage, revision         r24           r28           r29
======================  ============  ============  ============
Placement, 0.1.4        +0.464 ns     +0.309 ns     +0.793 ns
Placement, 0.1.3                      +0.388 ns     +0.795 ns
Tree, 0.1.4             +0.210 ns     +0.268 ns     +0.701 ns
Tree, 0.1.3                           +0.342 ns     +0.816 ns
Global route, 0.1.4     -0.214 ns                   +0.675 ns
Global route, 0.1.3                                 +0.817 ns
Hold, global route      +0.032 ns                   +0.050 ns
======================  ============  ============  ============

Global routing had no overflow on any layer (Metal3 at 47.1%, the most),
and the design area after it was 2,113,263 um2 (55%), against 2,241,237
um2 after the tree in r24. The worst endpoints at placement are the
SRAM read paths of lane 2's slot state (``clamp_count[0]``, +0.793 ns),
the path that section 3.2 of the design specification names as the
binding one. After the tree they are the gain table's clock-gate
enables (``gen_gain[16].u_gain_gate``, +0.701 ns). The bucket compare
and the clamp alarm are no longer among the ten worst endpoints.

.. image:: img/r29_placed.png
   :width: 600

3. Outcome
==========

Both changes are kept. Placement, tree and global route have more than
the 0.45 ns that routing cost run r24 between placement and the final
database on revision 0.1.4.
