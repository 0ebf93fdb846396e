..
   =====================================================================
   r23_product_rows.rst : tap products as carry-save rows, skew kept
   =====================================================================

=====================================================
r23: tap products as carry-save rows, skew kept
=====================================================

1. Run
======

Placement and clock tree of the RTL of commit 37decc8, which registers
the tap products as two carry-save rows (record r21, section 4) and
holds the two-cycle coefficient read, with eight threads. The flow is
that of commit 5655bc0 apart from two lines of the run's own copy: the
tree still delays the product registers' clocks (run r14's useful
skew, now on the rows ``product_sum_q`` and ``product_carry_q``), and
the ECO margin is unchanged. Repair aims at 0.2 ns of setup slack. Run
r24 is the same run without the skew, and shares this placement.

.. image:: img/r23_placed.png
   :width: 600

2. Result
=========

The table compares the slow-corner setup of both runs with run r20 on
both cell Liberty revisions, from ``flow/scripts/stage_timing.tcl`` on
the flow's placement estimate (ideal clocks at placement, propagated
after the tree).

==========================================  ============  ============  ============
Figure                                      r20           r23           r24
==========================================  ============  ============  ============
Synthesized cells, buffers and ties aside   37,697        40,610        40,610
Flip-flops                                  4,008         4,681         4,681
Placement, 0.1.4                            -0.147 ns     +0.464 ns     +0.464 ns
Placement, 0.1.3                            -0.002 ns     +0.723 ns     +0.723 ns
Tree, 0.1.4                                 +0.056 ns     +0.210 ns     +0.210 ns
Tree, 0.1.3                                 +0.200 ns     +0.342 ns     +0.342 ns
Skew buffers on product clocks              729           1,155         0
Latest clock arrival at the tree            2.46 ns       2.48 ns       2.13 ns
Hold buffers at the tree                    144           123           53
Design area after the tree                  2,204,462     2,252,872     2,241,237
==========================================  ============  ============  ============

Areas are in um2. At placement the worst endpoints are now the
sequencer's bucket compare (``bucket_hit``, +0.46 ns) and the history
slot state, and no tap product lies within 1 ns of them. After the tree
the worst are the gain table's clock-gate enables (+0.21 ns on 0.1.4),
in both runs alike. The skew gives the products time that they no
longer need, costs 1,155 buffers and 0.35 ns of clock arrival against
the 2.7 ns limit, and doubles the hold buffers, so run r24 goes on
without it.
