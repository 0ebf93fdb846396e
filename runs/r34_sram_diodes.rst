..
   =====================================================================
   r34_sram_diodes.rst : antenna diodes beside the SRAMs' pins
   =====================================================================

=========================================================
r34: both revisions laid out again with the SRAM diodes
=========================================================

1. Run
======

The GDS of run r33 was reported to break the kit's antenna rule on two
nets into lane 0 SRAM 1, ``A_ADDR[7]`` and ``A_ADDR[6]``, at cumulative
ratios of 243 and 229 on Metal3 against 200, counted with the metal and
gates inside the macro. This run did not measure r33's GDS, which was
not on this machine. The router's check passed those nets, since it
does not add the metal that the SRAM's LEF states for each pin (up to
41% of the ratio at an address pin) to the routed wire.

This run adds an ``sg13g2_antennanp`` beside each SRAM input and beside
each gate that an SRAM output drives (design specification, section
5.2), and two own checks (section 10.1): ``make check-macro-diodes`` on
the database and ``make check-antenna-strict`` on the GDS, with the kit's
antenna deck copied so that a driver or diode counts only from the metal
that joins it.

The build folder was empty on this machine, so synthesis, floorplan,
placement and the tree ran again at commit efe5f0e, whose RTL and stages
up to the tree equal r33's. They gave r33's netlist (38,583 cells) and
r33's slack and area at placement and after the tree, to the last
digit. The stages from global route on ran twice:

==========  =========  ==================================================
Attempt     Commit     Stages
==========  =========  ==================================================
1           1560ec4    global route to GDS, hand-off views; ECO stopped
                       during its detailed route
2           cb80799    detailed route and timing ECO again, hand-off views
                       kept, ECO revision to GDS
==========  =========  ==================================================

Commit cb80799 makes each antenna round after detailed routing call
``repair_antennas`` with the margin whether or not ``check_antennas``
finds a net over the ratio. In the base revision it added no diode
beyond attempt 1: the timing ECO stage's database was byte for byte the
same (SHA-256 ``566c6f51...``), so the final stage, the GDS and the
hand-off views of attempt 1 stood. The ECO revision was made only in
attempt 2. Sign-off ran in a checkout of cb80799: ``make signoff-base
THREADS=8 SIGNOFF_FLAGS=--record`` and ``make signoff-eco THREADS=8
SIGNOFF_FLAGS=--record`` side by side on the one build. That checkout
did not sit beside the locked files, so sign-off's lock check read N/A
there; ``signoff run ... --only lock`` from the project's checkout then
passed for both revisions (3 of 3 and 2 of 2 items). A later commit
changed only the comment of ``flow/scripts/antenna_repair.tcl`` and the
documents; a fresh build runs detailed routing again for it, which this
run did not do.

.. image:: img/r34_routed.png
   :width: 600

2. Stages
=========

The table gives the worst slow-corner setup and hold slack of the core
clock at each stage in the flow's reports, on the kit's cell Liberty
(revision 0.1.4), beside run r33's.

=======================  ==========  ==========  ==========  ==========
Stage                    r33 setup   r34 setup   r33 hold    r34 hold
=======================  ==========  ==========  ==========  ==========
Placement, ideal clocks  +0.765 ns   +0.765 ns   -0.496 ns   -0.496 ns
Tree                     +0.920 ns   +0.920 ns   +0.026 ns   +0.026 ns
Global route             +0.736 ns   +0.722 ns   +0.048 ns   +0.025 ns
Final, flow extraction   +0.898 ns   +0.739 ns   +0.014 ns   +0.023 ns
=======================  ==========  ==========  ==========  ==========

At the start of global route the diodes went in: 1,481, then 21 and 1
in two more rounds for pins whose diode legalization had pushed beyond
20 um, 1,503 in all, none out of reach at the end. Legalization moved no
cell more than 13.6 um. After the global-route repairs 2 more went in,
for 1,505 diodes on 3,024 pins (2,808 SRAM inputs and 216 gates driven
by SRAM outputs; an input tie net that serves several neighbouring pins
shares a diode). They add about 8,200 um2 of cells. Global routing had
no overflow (Metal3 at 47.5%, 4,317,645 um of wire against 4,253,155 um
in r33). Detailed routing ended with no violation; its antenna rounds
added 27 and 1 diodes and left no antenna net. The timing ECO stage
found no setup miss and left no violation. The final database holds
1,588 antenna diodes, 83 of them the router's.

The worst setup endpoint at the final stage is the enable of a
gain-table clock gate, as in r33, 0.16 ns less than r33's; the worst
hold is again the scan input of ``u_regbank.gain_table[300]``.

3. Sign-off of the base revision
================================

::

   PASS  antenna      1 of 1 items passed, 68 s
   PASS  slack        39 of 39 items passed, 103 s
   PASS  lvs          10 of 10 items passed, 754 s
   PASS  drc          3 of 3 items passed, 2887 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bbf: 28 passed; not applicable: lock, frozen, rebuilt,
   levels, faults, record

The kit's extra DRC rules ran in full, without the release bars. The
own checks on the final database passed: floorplan 23 of 23, insertion
delay 2.252 ns, every SRAM clock lead within 0.6 to 0.9 ns (0.712 to
0.896 ns), port register skew 0.099 ns, scan 10 of 10 chains with r33's
lengths, reset 6 of 6 outputs, the views' check 2,868 comparisons with
no failure, the diode check 3,024 of 3,024 pins, and the margin check
on revision 0.1.4::

   0.1.4     func   fast      +3.137    +0.023  PASS
   0.1.4     func   slow      +0.739    +0.154  PASS
   0.1.4     shift  fast      +6.627    +0.019  PASS
   0.1.4     shift  slow      +3.703    +0.167  PASS
   margin: 4 of 4 sessions passed, 0 failures; goal 0.050 ns on functional setup, revisions judged: 0.1.4

The strict antenna check failed, with 8 markers on one gate, at the
same place in the GDS of both attempts::

   antenna strict: 31 rules in build/checks/bbf/antenna_strict/antenna.lyrdb
     Ant.b_Metal4                  2
         polygon: (747.94,1083.53;747.94,1084.08;748.07,1084.08;748.07,1083.53)  largest ratio 200.5
         polygon: (747.94,1081.68;747.94,1082.52;748.07,1082.52;748.07,1081.68)  largest ratio 200.5
     Ant.b_Metal5                  2
     Ant.b_TopMetal1               2
     Ant.b_TopMetal2               2
   FAIL antenna strict: 8 markers

The two polygons are the two transistors of one gate, which lies in
``u_lane0.u_coefficients.u_active_gate.u_cell`` (``sg13g2_slgcp_1``) at
the ``GATE`` input, on net ``net12163``. ``check_antennas -net net12163
-verbose`` on the final database reads that pin at cumulative ratios of
198.35 on Metal3 and 199.34 on Metal4, against 200, so the router's
check passes it. The antenna rounds of commit cb80799 call
``repair_antennas`` with a margin of 10% after the last detailed route
as well, and it found no violation there. The deck counts the Metal4
piece against the gate's 0.18 um2 before the net's driver joins on
Metal5, and keeps the cumulative sum on the layers above. No marker lay
on a net into or out of an SRAM. The deck took 17 minutes.

The table compares sign-off's figures with run r33's.

=================================  ============  ============  ==========================================
Figure                             r33           r34           Cause of the change
=================================  ============  ============  ==========================================
Setup slack, func, slow (0.1.3)    +1.013 ns     +0.849 ns     diodes and their legalization, new route
Setup slack, func, slow (0.1.4)    +0.898 ns     +0.739 ns     the same
Hold slack, fast (0.1.3)           +0.038 ns     +0.047 ns
Hold slack, fast (0.1.4)           +0.014 ns     +0.019 ns     shift mode; +0.023 ns in functional mode
Setup slack, shift, slow           +4.891 ns     +3.723 ns
Insertion delay (own check)        2.288 ns      2.252 ns
Port register skew (own check)     0.083 ns      0.099 ns
Synthesized cells                  38,583        38,583
Placed standard cells              46,588        48,082        1,505 SRAM diodes
Cell area                          758,514 um2   766,450 um2
Utilisation (sign-off)                           54.77%
Power, bench workload              95.41 mW      95.40 mW
Static IR drop, worst              0.10%         0.13%         1.58 mV
DRC violations                     0             0
=================================  ============  ============  ==========================================

4. ECO revision
===============

The ECO stages ran on this base with their scripts, in attempt 2 at
commit cb80799. The gate patch has r33's structure: 42 gates, 14 a lane,
with 6 select buffers. The patch added no SRAM diode, since no new gate
is driven by an SRAM output and no SRAM input changed its net, and the
antenna rounds after its detailed route added 8 and 1 diodes. 109 nets
were routed again.

::

   instances    logic    fill   total   limit
   added           57     161     218     150
   removed          0     190     190       -
   moved            0       0       0     300
   PASS  frozen       6 of 6 items passed, 215 s
   PASS  drc          3 of 3 items passed, 2882 s
   SIGNOFF PASS bbf_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Sign-off counts 48 added cells (its count leaves out the 9 diodes), 0
moved, and no change to ports, clock tree, placement, pins or outline.
Setup is +0.849 ns and hold +0.047 ns in sign-off, as in the base, and
the slot-state update paths keep at least 3.711 ns of setup (lane 2,
slow corner, ``make eco-report``). The own checks passed: insertion
delay 2.252 ns, port register skew 0.101 ns, scan 10 of 10, reset 6 of
6, the views' check 2,868 comparisons with no failure, the margin check
(+0.739 ns setup and +0.019 ns hold at worst on revision 0.1.4) and the
diode check (3,024 of 3,024 pins), all but the strict antenna check,
which failed with the base's 8 markers on the same gate at 200.5. The
power is 95.41 mW and the drop 0.13%, as in the base.

5. Negative run
===============

``make check-negative NEGATIVE_DB=build/bbf/4_cts.odb`` passed on this
run's tree database in 78 s, closing with ``negative: 11 passed, 0
failed``. The diode check failed there on 3,024 of 3,024 pins, since the
diodes come later, and the antenna check failed on the GDS of
``flow/checks/antenna_bad.py`` with one gate at a ratio of 19,230.8 on
every metal from Metal1 to TopMetal2 (design specification, section
10.3). The antenna check also failed by hand on a copy of its deck with
one of the three edits undone (``'area(#{var}) / area' replaced 0
times, once expected``).

6. Not run or not met
=====================

- ``make check-antenna-strict`` fails on both revisions: one clock
  gate's enable reads 200.5 against the ratio of 200 (section 3). It
  was not mended; a diode on that net needs another detailed route.
- Sign-off's antenna check reads only what the SRAM's LEF states, and
  passed both revisions; the strict check stands in for the SRAM nets.
  No pending row was written for it, since nothing fails under it.
- No release run was made. The release bars, a second build for the
  byte comparison and a tag were not part of this run.
- ``runs/signoff.csv`` holds this run's figures, written by ``--record``.
- Sign-off ran in a checkout that did not sit beside the locked files,
  so its lock check read N/A; the lock check alone passed from the
  project's checkout.
- The base sign-off and the ECO revision's views and sign-off ran side
  by side on the same build, so the wall times are not those of a run
  alone.
- The present commit changed one comment of
  ``flow/scripts/antenna_repair.tcl`` after the layout. Its stages from
  detailed routing on were not run again at that commit.
- The reset benches ran on RTL and on the bridge's own netlist, not on
  the final netlist.
- The worst hold, +0.019 ns on revision 0.1.4 at the fast corner, is a
  scan path into a gain-table register. It was not mended.
- The ``hresetn`` removal arc of the views is 0.104 to 0.341 ns more
  pessimistic than flat timing (0.096 to 0.320 ns in r33). Its cause was
  not analysed.
