..
   =====================================================================
   r30_release13_base.rst : release 1.3 base, routed and signed off
   =====================================================================

===============================================================
r30: release 1.3 base revision, routed and signed off, rejected
===============================================================

1. Run
======

Every stage of the base revision, from synthesis to GDS, with eight
threads, at commit a7ac550, then its hand-off views, sign-off with
``--record`` and the own checks, in one call of ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``. The RTL and flow are those of run
r29 with the compare's select at ``index_q`` = 511 (design review,
finding R6). Sign-off of the base failed its electrical check, so
commit f4e1be4 changes synthesis again and run r31 builds the base once
more. The ECO revision of this run was routed but not signed off when
this record was written (section 4).

.. image:: img/r30_routed.png
   :width: 600

2. Stages
=========

The table gives the worst slow-corner setup slack at each stage on both
cell Liberty revisions. The 0.1.3 figures up to global routing come from
``flow/scripts/stage_timing.tcl`` on the flow's estimates, and the final
figures from sign-off's extraction.

=====================  ============  ============  ============  ============
Stage                  r24, 0.1.4    r24, 0.1.3    r30, 0.1.4    r30, 0.1.3
=====================  ============  ============  ============  ============
Placement, ideal       +0.464 ns     +0.723 ns     +0.775 ns     +0.852 ns
Tree                   +0.210 ns     +0.342 ns     +0.232 ns     +0.353 ns
Global route           -0.214 ns     +0.042 ns     +0.261 ns     +0.376 ns
Final, sign-off SPEF   +0.158 ns     +0.315 ns     +0.480 ns     +0.606 ns
=====================  ============  ============  ============  ============

From the tree on, the worst endpoints are the enables of the gain
table's clock gates (``u_regbank.gen_gain[16].u_gain_gate``, +0.480 ns
on the final database on 0.1.4), whose gated clock arrives 0.8 ns before
the decode's registers. The bucket compare, the gain lookup and the
clamp alarm are not among the ten worst endpoints of any stage. Global
routing had no overflow (Metal3 at 47.0%, 4,228,149 um of wire), and
detailed routing ended with no violation.

3. Sign-off of the base revision
================================

::

   FAIL  electrical   13 of 19 items passed, 172 s
           fail slew/func/slow_1p08V_125C: 26 pins over; worst
           u_lane2.u_history.u_sram2.u_macro/B_DIN[8] 4.146 ns (at most 0.5952)
   PASS  slack        39 of 39 items passed, 178 s
   PASS  drc          3 of 3 items passed, 3779 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL bbf (not signed off): 28 passed; failed: electrical;
   not applicable: frozen, rebuilt, levels, faults, record

The 26 pins over the slew limit are SRAM 2's data bits 0 to 9, which
carry the oldest sample and are zero below eight taps. The lane passed
that constant to the history wrapper, which synthesis kept apart, so a
``sg13g2_nor2b_1`` with one constant input stood in front of each pin.
The flow's timer propagates the tie cells' constants, takes those nets
for constant and never repaired them, and the floorplan had joined the
gates to lane 0's band, through the clear strobe, 700 um from lane 2's
SRAM. Sign-off times the nets. Commit f4e1be4 flattens the history
wrapper in synthesis too, so the field is tied at the SRAM's pins like
its masks.

Every other check passed, the kit's extra DRC rules among them, run in
full without the release bars. The goals include the release margin
(``setup_slack_ns: 0.605722``) and the new cell-area goal (756,850 um2,
at most 879,549). The own checks on the final database passed:
floorplan 23 of 23, insertion delay 2.202 ns, every SRAM clock lead
within 0.6 to 0.9 ns, port register skew 0.121 ns, scan 10 of 10
chains, reset 6 of 6 outputs, the views' check 2,868 comparisons with
no failure, and the margin check on revision 0.1.4:

::

   0.1.4     func   slow      +0.480    +0.148  PASS
   0.1.4     func   fast      +3.377    +0.045  PASS
   margin: 4 of 4 sessions passed, 0 failures; goal 0.050 ns on functional setup, revisions judged: 0.1.4

The table compares sign-off's figures with release 1.2's (run r26).

=================================  ==============  ==============  ==========================================
Figure                             r26             r30             Cause
=================================  ==============  ==============  ==========================================
Setup slack, func, slow (0.1.3)    +0.315 ns       +0.606 ns       compare and gain changes, fan-in bands
Setup slack, func, slow (0.1.4)    +0.158 ns       +0.480 ns       the same
Hold slack, fast                   +0.050 ns       +0.060 ns       new placement
Setup slack, shift, slow           +3.153 ns       +3.918 ns       new placement and chains
Insertion delay, slow (own check)  2.381 ns        2.202 ns        fewer sinks and a smaller area
Port register skew (own check)     0.179 ns        0.121 ns        new tree
Synthesized cells                  50,318          38,550          helpers flattened (finding C7)
Logic cells, buffers and ties      40,610          31,815          the same
aside
Flip-flops                         4,681           4,459           constant and repeated bits gone
Scan-inserted cell area            751,278 um2     620,485 um2     the same
Starting utilization               54.38%          51.00%          the same
Placed cells                       59,080          46,426          the same
Cell area                          910,205 um2     756,850 um2     the same
Power, bench workload              99.42 mW        95.96 mW        8,800 fewer logic cells and 222 fewer
                                                                   flip-flops
Static IR drop, worst              0.66%           0.11%           see below
DRC violations                     0               0
=================================  ==============  ==============  ==========================================

The worst static drop on VDD fell from 7.87 mV to 1.12 mV while the
average drop changed little (0.085 mV to 0.062 mV). Where run r26's
worst point lay was not examined, so the cause of that fall is not
known.

4. Not run or not met
=====================

- The base revision is not signed off (electrical). Run r31 builds it
  again at commit f4e1be4.
- ``--record`` rewrote ``runs/signoff.csv`` with this failing run's
  figures. That file was not committed.
- The ECO revision of this run was routed but not signed off when the
  record was written. Its gate patch regenerated on the new base has
  the structure of run r24's: 42 of 4,459 registers change and 42 gates
  are added, 14 a lane, and its final database has +0.480 ns of setup
  and +0.045 ns of hold in the flow's extracted timing on revision
  0.1.4. Its count, frozen check and sign-off were not run.
