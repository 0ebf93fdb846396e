..
   =====================================================================
   r32_mends_layout.rst : new layout with the reset and overrun mends
   =====================================================================

=========================================================
r32: both revisions laid out again with the three mends
=========================================================

1. Run
======

A new layout of the base revision from synthesis to GDS, with eight
threads, at commit 336144b, in a checkout of its own. Its RTL holds the
area recovery of runs r27 to r30 and commit f4e1be4 and three mends
(design specification, section 9): ``EVENT_OVERRUN`` no longer set by an
event one cycle after a disarming detection, the AHB bridge's reset
crossings, and the core's request synchronizer reset high. Sign-off then
ran from commit 4cb5b82, whose RTL and flow stages equal 336144b's. Only
the hand-off SDC scripts and the ECO patch script differ, and both ran
in this run. The slot-state timing script of the ECO report was mended
after that (section 4), and ``make eco-report`` ran again on the same
databases. ``make signoff-base THREADS=8 SIGNOFF_FLAGS=--record`` and
``make signoff-eco THREADS=8 SIGNOFF_FLAGS=--record`` ran side by side
on the one build.

A first layout at commit 2c5496f, with the first mend of the bridge, was
stopped after the tree (+0.756 ns at placement and +0.847 ns after the
tree on revision 0.1.4), when ``make check-reset-cross`` found three
holes in that mend (section 5). Commit 336144b mends them, and this run
started again from synthesis.

.. image:: img/r32_routed.png
   :width: 600

2. Stages
=========

The table gives the worst slow-corner setup and hold slack of the core
clock at each stage in the flow's reports, on the kit's cell Liberty
(revision 0.1.4), beside run r30's.

=======================  ==========  ==========  ==========  ==========
Stage                    r30 setup   r32 setup   r30 hold    r32 hold
=======================  ==========  ==========  ==========  ==========
Placement, ideal clocks  +0.775 ns   +0.887 ns   -0.493 ns   -0.502 ns
Tree                     +0.232 ns   +1.010 ns   +0.025 ns   +0.029 ns
Global route             +0.261 ns   +0.679 ns   +0.035 ns   +0.040 ns
Final, flow extraction   +0.480 ns   +1.004 ns   +0.045 ns   +0.046 ns
=======================  ==========  ==========  ==========  ==========

From the tree on, the worst endpoints are the enables of the gain
table's clock gates (``u_regbank.gen_gain[9].u_gain_gate``, +1.00 ns in
the final report). Global routing had no overflow (Metal3 at 46.5%,
4,233,715 um of wire). Detailed routing ended with no violation and one
antenna net, ``staged_read[39]`` (Metal2 ratio 344 against 200 at the
scan input of a rescaler flip-flop), which the timing ECO stage's
antenna rounds cleared. That net carries seven diodes and two loads,
which the flow's final report counts as a fanout of 9 against
Liberty's 8. Sign-off's electrical check passed.

3. Sign-off of the base revision
================================

::

   PASS  electrical   19 of 19 items passed, 184 s
   PASS  slack        39 of 39 items passed, 187 s
   PASS  drc          3 of 3 items passed, 3929 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bbf: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

The kit's extra DRC rules ran in full, without the release bars. The
size check read 38,543 synthesized cells against the bar of 48,000 (1.5
times the planned 32,000). The own checks on the final database passed:
floorplan 23 of 23, insertion delay 2.264 ns, every SRAM clock lead
within 0.6 to 0.9 ns, port register skew 0.118 ns, scan 10 of 10 chains
(chain 9 now 101 flip-flops), reset 6 of 6 outputs, the views' check
2,868 comparisons with no failure (no arc optimistic, most pessimistic
0.085 ns at ``scan_in[9]``, shift setup, slow, SDC), and the margin
check on revision 0.1.4::

   0.1.4     func   fast      +3.361    +0.046  PASS
   0.1.4     func   slow      +1.004    +0.125  PASS
   margin: 4 of 4 sessions passed, 0 failures; goal 0.050 ns on functional setup, revisions judged: 0.1.4

The table compares sign-off's figures with runs r26 (release 1.2) and
r30.

=================================  ============  ============  ============  ==========================================
Figure                             r26           r30           r32           Cause of the change from r30
=================================  ============  ============  ============  ==========================================
Setup slack, func, slow (0.1.3)    +0.315 ns     +0.606 ns     +1.142 ns     history wrapper flattened, new placement
Setup slack, func, slow (0.1.4)    +0.158 ns     +0.480 ns     +1.004 ns     the same
Hold slack, fast                   +0.050 ns     +0.060 ns     +0.059 ns
Setup slack, shift, slow           +3.153 ns     +3.918 ns     +5.401 ns     setup checks only in r32
Insertion delay (own check)        2.381 ns      2.202 ns      2.264 ns      new tree
Port register skew (own check)     0.179 ns      0.121 ns      0.118 ns
Synthesized cells                  50,318        38,550        38,543        the bus reset synchronizer gone, the
                                                                             bridge's data and output registers
Flip-flops                         4,681         4,459         4,478         the same
Starting utilization               54.38%        51.00%        51.04%
Cell area                          910,205 um2   756,850 um2   759,280 um2
Power, bench workload              99.42 mW      95.96 mW      95.88 mW
Static IR drop, worst              0.66%         0.11%         0.11%
DRC violations                     0             0             0
=================================  ============  ============  ============  ==========================================

The r30 and r32 electrical results differ because commit f4e1be4
flattens the history wrapper, so the constant data bits of each lane's
third SRAM are tied at its pins, and the 26 slew misses of run r30 are
gone. The r30 shift figure was not split by check, so the two shift
rows may not compare like with like.


4. ECO revision
===============

The ECO stages ran on this base with their scripts. The gate patch has
the structure of run r24's: 42 of 4,478 registers change, 42 gates are
added, 14 a lane, with 6 select buffers. Synthesis numbers two
registers of the bridge's recoded phase, so their names differ between
the base and the resynthesized netlist, and the patch first stopped
there. Commit 4cb5b82 pairs each such register with the base register
whose input has the same function. The slot-state timing script looked
for the slot update's word register by its module path, which the
flattened netlist no longer has, and now also takes the lane's name for
it. Its 22 registers a lane are the word's bits, since the oldest
sample's 10 bits are constant at 6 taps.

::

   instances    logic    fill   total   limit
   added           62     201     263     150
   moved            0       0       0     300
   PASS  frozen       6 of 6 items passed, 387 s
   SIGNOFF PASS bbf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off counts 48 added cells (its count leaves out the 14 diodes), 0
moved and 128 nets rerouted. The own checks passed: insertion delay
2.264 ns, port register skew 0.117 ns, scan 10 of 10, reset 6 of 6, the
views' check 2,868 comparisons with no failure, and the margin check
(+1.004 ns setup and +0.052 ns hold at worst on revision 0.1.4). Setup
is +1.142 ns and hold +0.065 ns in sign-off, and the slot-state update
paths keep at least 4.125 ns of setup (``make eco-report``).


5. Benches of the mends
=======================

Each mend has a bench of its own, run by continuous integration, and
each fails on the RTL before its mend (``make check-mends-base``, and
``make check-short-reset-base`` from the repository's history).

==========================  ===========================================  ==========================================
Bench                       Present RTL                                  RTL before the mend
==========================  ===========================================  ==========================================
``check-overrun``           16 of 16 cases at 6 and at 8 taps            the three cases of an event two cycles
                                                                         after a detecting bunch read 0x02
``check-reset-cross``       structure: no flip-flop that a reset         structure fails at ``phase_q`` and
                            clears at once feeds one it does not         ``ready_sync``; 67 of 708 trials fail
                            clear; 708 trials pass with a master that    with the same master (a write that no
                            keeps its outputs at a reset                 transfer issued, a torn OKAY read)
``check-short-reset``       900 trials pass                              181 of 900 fail at 2c5496f, 9 of them a
                                                                         write performed twice
==========================  ===========================================  ==========================================

The first mend (commit 2c5496f) passed the locked bench, but the
netlist bench found three holes in it. A core reset of two or three
core cycles ended before the bridge dropped its request, and the core's
request synchronizer, reset low, took the old request for a new rise. An
AHB reset in the first data cycle of a write let the request rise with
data the master never drove. An address torn by a master whose outputs
change at once at its reset could be handed over. Commit 336144b resets
the core's request synchronizer high and lets the request take
``hresetn`` as data. A first try, which held every request two more
``hclk`` cycles, failed the locked bench's ``gains`` run, whose bus
latency is fixed, and was not committed.

With a master that clears ``hwdata`` at once at its reset, 12 of 708
trials still hand a write to the core with torn data, each a write whose
request edge is the first edge of its data phase with ``hresetn`` 0.01
to 0.19 ns before it (``make check-reset-cross-async``, listed in
``signoff/pending``). The interface specification, section 1.2, now
requires the AHB inputs to meet their budgets at that edge.

The core-reset scenario of ``make check-read`` wanted ERROR for a read
that the core had already acknowledged. With the mended bridge the
acknowledge can pass its synchronizer before ready falls, and the read
then ends OKAY with the right data (offsets 10 to 14 of 20), which the
interface specification, section 2.2, allows. The scenario now classes
such a read by the core's acknowledge.

Synthesis recodes the bridge's phase one-hot, with two further
registers that it leaves unnamed. In a one-hot code too, no state holds
the pending state's bit but that state, so the argument of section 9 of
the design specification holds for the netlist. The netlist bench ran on
the RTL's own code, not on the recoded one.

6. Hand-off SDC
===============

The hand-off copies now set ``set_propagated_clock [all_clocks]`` with
no condition, and the hand-off check reads them with no flag of the flow
set and stops on an ideal clock. On this run's base database a copy with
the project's conditional propagation fails the check::

   Error: handoff_sdc_check.tcl, 27 handoff_sdc_check: clock clk is ideal
   with .../bbf_func_conditional.sdc

The copies as written passed: 309 functional and 260 shift slacks on
each revision, the largest difference 0.4 ps.

7. Hand-off views
=================

The SHA-256 of each hand-off view of the base revision::

   51c387700c340ab6143cdf7ac6f084ad5eaf086a07f467b6b15dffd5005e9d0f  bbf.gds
   13976c4bd070c79a4fa90501d233f5eb454ec8d89122098d0c4e2108218e1693  bbf.lef
   2a0c73315f2438a3d8fc94a4946699fb87a052973df8ff3428c8a96f1df73fce  bbf.v
   c1362a8c2ca97151301f553d15518e6138ecfcad471043bcbc277467c0e02fc3  bbf_fast.spef
   9cbcf0fb8fa44034fcd58fba7123b5d8f6f3084aa193ae8a58d039ba1aea4b2b  bbf_func.sdc
   bb5cdf5a6ef513afeaf4533cfbb1fc2dbdd830bc6b755b9e41053cf3aeda3b30  bbf_func_fast.lib
   458985c4fe80461c56fbb758a686754b68231f6dff075f9a7ab75d61963d81b2  bbf_func_slow.lib
   f4e496205f0d3ab834c98c59a9e349cd4a4d09b3e1ef7d76863cc1c9b27c08fc  bbf_func_typ.lib
   4f5eaccd4a43c47f84c3d6e3261692a8dcab58a8ce0bc2d9405d210a19ac4c71  bbf_pg.v
   846ef725efbe3fc8cff7c41c6c32e0b2ae30754b4f3f90af4c3a86db0a00a495  bbf_shift.sdc
   642f1883537e6a802cf805ca4fb5b747405c0895f6a2acaf79e97dd122510b9a  bbf_shift_fast.lib
   34cf10ca1bc6cfacdcdaca65a48707ce0ed1fdc35d5c907352aec755ddc324ec  bbf_shift_slow.lib
   a30abae5feefb3bcda3141da36601e74fe28b9a0a57691efc310208b8b558c3b  bbf_shift_typ.lib
   aa3501f8fe10090384a6d9f2578f9bea9cd61c6acae04cdffe30b275a21e746a  bbf_slow.spef
   c917ede85cf688c1c03aedcc6436af4ff592764c6d4824b052a69de26eaf03cb  bbf_typ.spef

and of the ECO revision::

   02bf3391ef711241ab56ba9dbcab6505a480d32c261d8f17092da9aecb1216f0  bbf_eco.gds
   13976c4bd070c79a4fa90501d233f5eb454ec8d89122098d0c4e2108218e1693  bbf_eco.lef
   85f1df39ebbe1a9abd26e85b1753c844d2520645deb4d269fc937c7438343526  bbf_eco.v
   555c6b78c16001f7afffcf17d9392100f181e5ce01b8e5839aa5a371e77fbbc5  bbf_eco_fast.spef
   416839a67fb501c0b686f8d89fbe1d890c3009d7dcd317e3e1ec47f7d330797a  bbf_eco_func.sdc
   7a1abc22cc10dcc315a4e96223689fdf7b7a3533bb5bb4f3a4eef3602b645514  bbf_eco_func_fast.lib
   230043b3dc4785fd61e4a017c3a61d16af278da727d2cd20832bb22615f5db67  bbf_eco_func_slow.lib
   e810681daa777c93ec72587c660cb1d66e9d769dac445622d6648a971d41d387  bbf_eco_func_typ.lib
   df1b7ced87bcebab99214661c7a4bff9e7e3274e4146d09f8774bb28a3e31457  bbf_eco_pg.v
   2e9963c48f7d9a00e923ccebd3a59b73f9b2cb863d7ee839a9faeaf7e284239e  bbf_eco_shift.sdc
   ee9df8f18090b67a14e10c698a918b88e598bca94886270fd4c91b860da4f043  bbf_eco_shift_fast.lib
   3f1662522556a8f11d02fed3d2473963affb3b64bccb85d3c8a81dde79c41806  bbf_eco_shift_slow.lib
   43765e840513150fbfa7470c63bc53767eab38e6cc0b4b78da115cf04fe39583  bbf_eco_shift_typ.lib
   737b48c04d3bf223f71dd3ab3aa4ba89e5ebfde35039b2dfcca125bb5d5eea6d  bbf_eco_slow.spef
   e622fa7cd8a1dcf32b34b7f2da5dbcb093b537a4cb427387a637edbd35a67271  bbf_eco_typ.spef

The GDS and SPEF carry the time they were written.

8. Not run or not met
=====================

- No release run was made. The release bars, a second build for the
  byte comparison and a tag were not part of this run.
- ``runs/signoff.csv`` holds this run's figures, written by ``--record``.
- The base sign-off started while the ECO stages ran on the same build,
  so the wall times of this run are not those of a run alone.
- ``make check-reset-cross-async`` fails 12 of 708 trials (section 5).
- The reset benches ran on RTL and on the bridge's own netlist, not on
  the final netlist, and the netlist bench ran the RTL's phase code
  rather than synthesis's one-hot code.
