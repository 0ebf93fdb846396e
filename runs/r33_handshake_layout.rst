..
   =====================================================================
   r33_handshake_layout.rst : new layout with the register handshake mends
   =====================================================================

=============================================================
r33: both revisions laid out again with the handshake mends
=============================================================

1. Run
======

A new layout of the base revision from synthesis to GDS, with eight
threads, at commit af85e7a, in a checkout of its own. Its RTL is run
r32's with two mends of the register handshake at a reset (design
specification, section 9). The core takes a request only while
``ready`` is 1, and the bridge hands a write to the core at the edge
after the one that loads its data. Sign-off ran from commit 99ef2ee,
whose RTL and flow stages equal af85e7a's. Only the benches, their
make targets, ``signoff/pending`` and the documents differ. ``make signoff-base THREADS=8 SIGNOFF_FLAGS=--record``
and ``make signoff-eco THREADS=8 SIGNOFF_FLAGS=--record`` ran side by
side on the one build.

No ECO script or metal change of run r32 is carried over, since this
layout starts again from synthesis.

.. image:: img/r33_routed.png
   :width: 600

2. Stages
=========

The table gives the worst slow-corner setup and hold slack of the core
clock at each stage in the flow's reports, on the kit's cell Liberty
(revision 0.1.4), beside run r32's.

=======================  ==========  ==========  ==========  ==========
Stage                    r32 setup   r33 setup   r32 hold    r33 hold
=======================  ==========  ==========  ==========  ==========
Placement, ideal clocks  +0.887 ns   +0.765 ns   -0.502 ns   -0.496 ns
Tree                     +1.010 ns   +0.920 ns   +0.029 ns   +0.026 ns
Global route             +0.679 ns   +0.736 ns   +0.040 ns   +0.048 ns
Final, flow extraction   +1.004 ns   +0.898 ns   +0.046 ns   +0.014 ns
=======================  ==========  ==========  ==========  ==========

Synthesis gave 38,583 cells, 31,816 of them logic cells with buffers and
ties aside, and the same 4,478 flip-flops as run r32, whose netlist had
40 cells fewer. At placement the worst endpoints were the clamp counters
of lane 2 (``u_lane2.clamp_count_e1``), and from the tree on the enables
of the gain table's clock gates and lane 0's E6 carry-save rows. Global
routing had no overflow (Metal3 at 47.3%, 4,253,155 um of wire). Detailed
routing ended with no violation, and its two antenna rounds left no
antenna net. The timing ECO stage found no setup miss, added 4 hold
buffers and 1 slew buffer, and left no violation.

The final report's worst hold, +0.014 ns, is at the scan data input of
a gain-table register (``u_regbank.gain_table[300]``), which the flow
times with ``scan_en`` left free.

3. Sign-off of the base revision
================================

::

   PASS  slack        39 of 39 items passed, 156 s
   PASS  lvs          10 of 10 items passed, 840 s
   PASS  drc          3 of 3 items passed, 3892 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bbf: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

The kit's extra DRC rules ran in full, without the release bars. The
size check read 38,583 synthesized cells against the bar of 48,000. The
worst setup path runs from the register bank's access address to the
enable of a gain-table clock gate, as in run r32. The worst hold, in
both modes at the fast corner, is a scan path into a gain-table
register (``u_regbank.blank_turns[2]`` to
``u_regbank.gain_table[300]/SCD``). The own checks on the final database
passed: floorplan 23 of 23, insertion delay 2.288 ns, every SRAM clock
lead within 0.6 to 0.9 ns, port register skew 0.083 ns, scan 10 of 10
chains with run r32's lengths, reset 6 of 6 outputs, the views' check
2,868 comparisons with no failure, and the margin check on revision
0.1.4::

   0.1.4     func   fast      +3.134    +0.014  PASS
   0.1.4     func   slow      +0.898    +0.130  PASS
   0.1.4     shift  fast      +6.641    +0.014  PASS
   0.1.4     shift  slow      +3.649    +0.143  PASS
   margin: 4 of 4 sessions passed, 0 failures; goal 0.050 ns on functional setup, revisions judged: 0.1.4

The table compares sign-off's figures with run r32's.

=================================  ============  ============  ==========================================
Figure                             r32           r33           Cause of the change
=================================  ============  ============  ==========================================
Setup slack, func, slow (0.1.3)    +1.142 ns     +1.013 ns     new placement, same worst path class
Setup slack, func, slow (0.1.4)    +1.004 ns     +0.898 ns     the same
Hold slack, fast (0.1.3)           +0.059 ns     +0.038 ns     worst path now a scan path into a
Hold slack, fast (0.1.4)           +0.046 ns     +0.014 ns     gain-table register, in both modes
Setup slack, shift, slow           +5.401 ns     +4.891 ns     new placement
Insertion delay (own check)        2.264 ns      2.288 ns      new tree
Port register skew (own check)     0.118 ns      0.083 ns
Synthesized cells                  38,543        38,583
Flip-flops                         4,478         4,478
Starting utilization               51.04%        51.05%
Placed standard cells              46,673        46,588
Cell area                          759,285 um2   758,514 um2
Power, bench workload              95.88 mW      95.41 mW
Static IR drop, worst              0.11%         0.10%         1.16 mV on VSS
DRC violations                     0             0
=================================  ============  ============  ==========================================

4. ECO revision
===============

The ECO stages ran on this base with their scripts, unchanged since run
r32. The gate patch has the same structure: 42 of 4,478 registers
change, 42 gates are added, 14 a lane, with 6 select buffers, and the
two registers that synthesis leaves unnamed in the bridge's recoded
phase were paired with the base by the function of their input.

::

   instances    logic    fill   total   limit
   added           50     133     183     150
   moved            0       0       0     300
   PASS  frozen       6 of 6 items passed, 418 s
   SIGNOFF PASS bbf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off counts 48 added cells (its count leaves out the 2 diodes), 0
moved and 126 nets rerouted. The own checks passed: insertion delay
2.288 ns, port register skew 0.083 ns, scan 10 of 10, reset 6 of 6, the
views' check 2,868 comparisons with no failure, and the margin check
(+0.898 ns setup and +0.014 ns hold at worst on revision 0.1.4). Setup
is +1.013 ns and hold +0.038 ns in sign-off, as in the base, and the
slot-state update paths keep at least 3.799 ns of setup (lane 2, slow
corner, ``make eco-report``).


5. Benches of the mends
=======================

Each mend has a bench, run by continuous integration, that fails on the
RTL of run r32 (``make check-mends-base``, from the renamed copies that
``tests/ref_pre.sh`` writes).

==============================  ===========================================  ==========================================
Bench                           Present RTL                                  RTL of run r32
==============================  ===========================================  ==========================================
``check-address-reset``         1,608 trials pass: core resets of 2 to 3     10 of 1,608 trials keep a write that
                                ``clk`` cycles at 201 offsets from -5 to     ended ERROR (``THRESHOLD``, ``CONTROL``
                                +45 ns around a write's address phase, to    and ``GAIN`` entries), each with the
                                ``THRESHOLD``, ``CONTROL`` and ``GAIN``      reset 0 to 2.75 ns after the edge that
                                entries; every write ends ERROR and every    starts the address phase
                                register reads its reset value
``check-reset-cross-async``     structure passes; 768 of 768 trials pass,    19 of 768 trials hand the core a write
                                60 of them with a bus reset inside setup     that no transfer issued, with torn
                                of a write's data edge                       ``hwdata``
==============================  ===========================================  ==========================================

``check-reset-cross`` (the same bench with a master that holds its
outputs) also passes 768 of 768. Both netlist benches now aim bus
resets at the edge that loads a write's data as well as at the request
edge. The locked bench passes with the ``gains`` run's bus script
generated for a write crossing of 5 core cycles, and its expected kicks
as locked.

6. Hand-off views
=================

Each Liberty view was characterized with one corner loaded in each
session, and the views' check found no arc optimistic against flat
timing at any corner. The removal arc of ``hresetn`` is now 0.096 to
0.320 ns more pessimistic than flat timing over the corners and
conditions, against at most 0.078 ns in run r32. Its cause was not
analysed. Every other arc is within 0.087 ns (``scan_in[9]``, shift
setup, slow, SDC condition). The hand-off
SDC copies passed their check, 309 functional and 260 shift slacks on
each revision, the largest difference 0.2 ps.

The SHA-256 of each hand-off view of the base revision::

   e72df09dcf53677b3e85e232aa0bae2e0b7d7d9c73592345396dd7fa5c6d593b  bbf.gds
   13976c4bd070c79a4fa90501d233f5eb454ec8d89122098d0c4e2108218e1693  bbf.lef
   c3473f2ce6bf401171b74e2433d8d553f2b284d42d819cc3543da9ac53db1246  bbf.v
   e50111f52a4250b01a8b4075e648a3853d1e26f81bb64d9d20f6c2147b7fe8b2  bbf_fast.spef
   3922c6840ea6ba41c60c54ddad3e4f6170f3de6735d6980227d4a84dfe092210  bbf_func.sdc
   a3c10871a79a877373c8b07407e38195961d4c50ccfea2027682ee82bd228537  bbf_func_fast.lib
   63b60964253e31d6d17155a7e56d423cee9755cab6f897109528d13c8fbdb171  bbf_func_slow.lib
   f6dd98faf936fde82ccf915034f19f6d9c215f6cde2a3f381a320f548fed392a  bbf_func_typ.lib
   262ceca8449fac073142fd33436150904cc93d731d2c4640e1054800852d6cb4  bbf_pg.v
   e1fcb40e60377f9c58791715eaf41e5d1a683ff5e292f7eea27ee26be084ef12  bbf_shift.sdc
   6a5fad091d1bd6ca3c37dda409df308edf5bbffd1634e2ecd414bfd555181e56  bbf_shift_fast.lib
   0092710f6a8751a98935d995fce1557d1206afcbb42a0ce5ea7b3076281ac529  bbf_shift_slow.lib
   778bb94a1f348ac3299d8af31871eaaa570c9177b5634329e50ec1e59d32b54d  bbf_shift_typ.lib
   c89e667ff0ff84ad3c5ce81cabbbbb6870bf9664bb311d97c18d41dae293152d  bbf_slow.spef
   b94a2794046faae4e30552f54918961faeb527f25e18339cd5e9ca4b6bb61361  bbf_typ.spef

and of the ECO revision::

   4afa5d1f540ecdb99aa1230ece9d502e8ee66b22a81493b6a99770a2adc87fc9  bbf_eco.gds
   13976c4bd070c79a4fa90501d233f5eb454ec8d89122098d0c4e2108218e1693  bbf_eco.lef
   c4e2bd7ca4ac1a49421355a1c790aef2e256fd13ab5bf4eadaf21d5818d0e1fc  bbf_eco.v
   1f3f6728e9ddbc7e207dfb3223f3d055e2d74dd4630a2d4fbba9113576668cea  bbf_eco_fast.spef
   3922c6840ea6ba41c60c54ddad3e4f6170f3de6735d6980227d4a84dfe092210  bbf_eco_func.sdc
   52c80329f15e78d565a44760642a2bc024dac42ea27a5b694b98e151eaefcddc  bbf_eco_func_fast.lib
   e96027356fb055501dc3565fac95a3d3b24d2c70a14f8f74cf8bc22ad103d9e1  bbf_eco_func_slow.lib
   7bdd6e22358db4896367dae282f1211dff0891954fcce100aaada20276eab6a7  bbf_eco_func_typ.lib
   a0ac063ec940c8a3d42916371571285b194b33ca3ed1edb2d2637f530ccc835f  bbf_eco_pg.v
   e1fcb40e60377f9c58791715eaf41e5d1a683ff5e292f7eea27ee26be084ef12  bbf_eco_shift.sdc
   78ee10749e9b9c52396c43aff97e6f3cb6b304922b4c110849d389461d3f420b  bbf_eco_shift_fast.lib
   41673a2ea872ec58a3c318d7ff8f13be0ddb121348fdc8d6b4305af466b028a9  bbf_eco_shift_slow.lib
   09a621695797a4e96341a65b5b248abfa2448d642f6941d624642d22a164d80d  bbf_eco_shift_typ.lib
   6a85b12498268d31535bb3974edf2eed935e4f14480b7ea43f1c71ec0eea523f  bbf_eco_slow.spef
   ed46853b0f83d496a173874ffd79b84e21d855b7bf558d9212ae8185e840108b  bbf_eco_typ.spef

The GDS and SPEF carry the time they were written.

7. Not run or not met
=====================

- No release run was made. The release bars, a second build for the
  byte comparison and a tag were not part of this run.
- ``runs/signoff.csv`` holds this run's figures, written by ``--record``.
- The base sign-off started while the ECO stages ran on the same build,
  and the ECO revision's views were built while the base sign-off ran,
  so the wall times of this run are not those of a run alone.
- The reset benches ran on RTL and on the bridge's own netlist, not on
  the final netlist, and the netlist bench ran the RTL's phase code
  rather than synthesis's one-hot code.
- The worst hold, +0.014 ns on revision 0.1.4 at the fast corner, is
  positive but thinner than run r32's +0.046 ns. It was not mended.
- The cause of the larger pessimism of the ``hresetn`` removal arc in the
  views (section 6) was not analysed.
- The length of a write on the bus was not measured by a bench. The one
  extra ``hclk`` cycle of the interface specification, section 5.4,
  follows from the RTL.
