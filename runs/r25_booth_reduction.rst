..
   =====================================================================
   r25_booth_reduction.rst : product rows reduced in their module, rejected
   =====================================================================

============================================================
r25: product rows reduced in their module, rejected
============================================================

1. Run
======

Every stage of the base revision to GDS, with eight threads, at commit
0f015d0. It differs from run r24 in the RTL alone: the Booth rows are
reduced by three 3:2 levels written inside ``bbf_booth_rows`` instead of
an instance of ``bbf_csa_tree``, after the review of the product change
found that the instance keeps the rows' constant and sign-copy bits from
synthesis (design review, finding C7). The final database was extracted
by the flow's hand-off stage and timed with ``make check-margin`` on that
extraction. No sign-off was run.

.. image:: img/r25_routed.png
   :width: 600

2. Result
=========

The table compares the run with run r24 (slow corner, functional setup).

=================================  ==============  ==============
Figure                             r24             r25
=================================  ==============  ==============
Synthesized area                   690,994 um2     631,591 um2
Logic cells, buffers and ties      40,610          36,347
aside
Tie cells                          8,642           6,734
Design area after the tree         2,241,237 um2   2,178,660 um2
Placement, 0.1.4                   +0.464 ns       -0.035 ns
Tree, 0.1.4                        +0.210 ns       -0.133 ns
Global route, 0.1.4                -0.214 ns       -0.662 ns
Final, 0.1.4                       +0.158 ns       -0.020 ns
Final, 0.1.3                       +0.315 ns       +0.073 ns
Hold, fast, 0.1.4                  +0.035 ns       +0.022 ns
=================================  ==============  ==============

The final figures of r24 are on sign-off's extraction and those of r25
on the flow's, which gave the same slacks to the picosecond in runs r17
and r24. The cell area fell by 59,400 um2, but the new placement put the
sequencer's bucket compare (``u_sequencer.bucket_hit``, from the event
bucket's reciprocal multiply through the arming to the compare) 0.45 ns
later at the tree, and at the final database lane 2's gain lookup
(``u_lane2.u_gain_clamp.gain_e3[0]``, -0.020 ns) and the bucket compare
(-0.012 ns) miss on revision 0.1.4.

::

   0.1.4     func   slow      -0.020    +0.149  FAIL
   FAIL kit_func_slow.txt: setup -0.020 ns below 0.050 ns
   margin: 3 of 4 sessions passed, 1 failures; goal 0.050 ns on functional setup, revisions judged: 0.1.4

3. Outcome
==========

Release 1.2 keeps the netlist of run r24, and commit edb0f65 returns the
rows to ``bbf_csa_tree``. The area finding stays open. Both paths that
missed here are single-cycle logic with their own cause, the bucket
compare's reciprocal multiply and the gain table's 32-to-1 lookup, and
a smaller netlist needs them fixed first.
