..
   =====================================================================
   r28_event_registers.rst : event registers fixed beside the counter
   =====================================================================

===========================================================
r28: event registers beside the counter, placed and treed
===========================================================

1. Run
======

The base revision from synthesis to global routing, with eight threads,
at commit a6d88cf. It differs from run r27 in global placement alone:
the twelve event registers are fixed at the west end of the north band,
beside the bunch counter, while global placement runs, and freed after
it. The run was stopped in global routing once run r29 had placed with
a larger margin, so it has no routed figures.

2. Result
=========

The table gives the worst functional setup slack at the slow corner.
The 0.1.3 figures come from ``flow/scripts/stage_timing.tcl`` on the
same database.

======================  ============  ============  ============
Stage, revision         r24           r27           r28
======================  ============  ============  ============
Placement, 0.1.4        +0.464 ns     -0.246 ns     +0.309 ns
Placement, 0.1.3                      -0.164 ns     +0.388 ns
Tree, 0.1.4             +0.210 ns                   +0.268 ns
Tree, 0.1.3                                         +0.342 ns
Hold after the tree     +0.029 ns                   +0.039 ns
======================  ============  ============  ============

The bucket compare met at +0.458 ns at placement. Its path no longer
crosses the die, but it still holds the read index's decode, the
3 x read_index add, the lane add and the 11-bit compare in series:

::

   u_sequencer.bunch_index[2]$_DFFE_PN0P_/Q         0.599
   _65271_/Y (sg13g2_nor4_2), index at 431          1.615
   _65837_/X (sg13g2_or2_1), read index             3.269
   _65867_/X (sg13g2_or2_1), 3 x read_index + 2     6.139
   u_sequencer.bucket_hit[2]$_DFF_PN0_/D            7.439   slack +0.458

The worst endpoint was lane 2's clamp alarm (+0.309 ns). Its compare of
the next clamp count with ``CLAMP_LIMIT`` crossed the die twice: the
count at y = 34 um in lane 2, one gate of the compare at y = 1,452 um in
the north band, and the alarm register back at y = 238 um. That gate
takes a ``CLAMP_LIMIT`` bit, and the floorplan's band rule had joined it
to the register bank, the nearest named instance, so global placement
held it in the north band.

.. image:: img/r28_placed.png
   :width: 600

3. Outcome
==========

Commit deaaf1d takes the running case of the compare straight from the
counter and bands each cell with the register that it feeds (run r29).
