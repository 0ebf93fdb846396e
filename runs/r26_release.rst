..
   =====================================================================
   r26_release.rst : release 1.2, setup margin on both Liberty revisions
   =====================================================================

==========================================================================
r26: release 1.2, setup margin on both Liberty revisions
==========================================================================

1. Run
======

The release commit is dcc8543 (tag ``v1.2``). Its RTL, constraints,
flow and sign-off settings equal those of commit bb7cf79, which run r24
built and signed off with ``--record``. The commits between them change
the documents and run records only, and add and then take back the
reduction of run r25.

A fresh clone of dcc8543, beside the specification's locked files, with
its ``build`` folder linked to a new, empty folder, ran one call of
``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. It built every stage
of both revisions, wrote their hand-off views, signed both off with the
release bars, ran the check of the Liberty views, the margin check on
the kit's Liberty and the other own checks, and ended with exit status
0 after 295 minutes.

The development build of run r24 was not on this machine. For the byte
comparison of section 5, a second checkout of bb7cf79 with an empty
build folder built the same stages at the same eight threads, beside the
release run and at a lower scheduling priority: ``make handoff-views``,
``make eco-gds`` and the ECO revision's ``make handoff-views``. It ran no
sign-off. The two runs shared the machine's 15 cores, which is why the
wall times of section 6 are longer than those of run r20.

2. Verdicts
===========

::

   SIGNOFF PASS bbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bbf_eco: 31 passed; not applicable: rebuilt, levels, faults

Excerpts of the base run:

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        13 of 13 items passed, 25 s
   PASS  slack        39 of 39 items passed, 189 s
   PASS  ir           2 of 2 items passed, 797 s
   PASS  lvs          10 of 10 items passed, 1207 s
   PASS  drc          3 of 3 items passed, 1294 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

The goals of the base run include the release margin:
``setup_slack_ns: 0.31464 (at least 0.05)``.

Excerpts of the ECO run:

::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  bench        14 of 14 items passed, 23 s
   PASS  slack        39 of 39 items passed, 181 s
   PASS  frozen       6 of 6 items passed, 394 s
   PASS  lvs          10 of 10 items passed, 1141 s
   PASS  drc          3 of 3 items passed, 1243 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

The own checks passed on both final databases:

::

   floorplan: 23 passed, 0 failed                                     (bbf)
   PASS insertion delay 2.381 ns, limit 2.7 ns                        (both)
   PASS SRAM clock lead within 0.6 to 0.9 ns at all 18 pins           (both)
   port register skew 0.179 ns (bbf), 0.179 ns (bbf_eco), reported only
   scan_flush: 10 passed, 0 failed                                    (both)
   reset_xcheck: 6 passed, 0 failed                                   (both)

The ECO stages applied the patch of run r24 (``apply_patch: 42 cells
added, 42 register inputs rewired, 0 dead cells removed`` and 6 select
buffers). The own count gives 90 logic instances added (the 48 cells
and 42 antenna diodes), none moved, against limits of 150 and 300, and
the ECO's slot-state update paths keep at least 1.584 ns at the slow
corner (lane 2, ``make eco-report``), as in run r24.

The layout is that of run r24 (section 5):

.. image:: img/r24_routed.png
   :width: 600

3. Margin check and Liberty views
=================================

``make check-margin`` timed each final database on the kit's cell
Liberty, revision 0.1.4, with sign-off's extraction, in both modes at
the slow and fast corners (setup and hold, ns):

::

   bbf:
   0.1.4     func   fast      +3.137    +0.035  PASS
   0.1.4     func   slow      +0.158    +0.157  PASS
   0.1.4     shift  fast      +6.440    +0.035  PASS
   0.1.4     shift  slow      +3.130    +0.194  PASS
   margin: 4 of 4 sessions passed, 0 failures; goal 0.050 ns on functional setup, revisions judged: 0.1.4

   bbf_eco:
   0.1.4     func   fast      +3.137    +0.035  PASS
   0.1.4     func   slow      +0.158    +0.163  PASS
   0.1.4     shift  fast      +6.434    +0.035  PASS
   0.1.4     shift  slow      +3.116    +0.194  PASS
   margin: 4 of 4 sessions passed, 0 failures; goal 0.050 ns on functional setup, revisions judged: 0.1.4

Sign-off's goal gives the same margin on revision 0.1.3 (+0.315 ns on
both revisions), so the worst functional setup slack at the slow corner
is at least +0.158 ns on both cell Liberty revisions in both revisions of
the block, against the release's margin of +0.05 ns. Hold is at least
+0.035 ns (revision 0.1.4, fast corner).

``make abstract-check`` passed on both revisions' views:

::

   bbf:     2868 comparisons, 0 failures, tolerance 0.001 ns; abstract check: PASS
   bbf_eco: 2868 comparisons, 0 failures, tolerance 0.001 ns; abstract check: PASS

No arc of either revision is optimistic; the nearest come within 0.1 ps
of flat timing (early clock-to-output arcs of ``hrdata``), and the most
pessimistic is 0.094 ns
(``scan_in[9]``, shift setup, slow corner, the SDC's driver), as in run
r24.

4. Figures against runs r20 and r24
===================================

The ``record`` check compared 20 of 20 figures at each level with
``runs/signoff.csv``, which run r24 wrote, and passed, so every recorded
sign-off figure equals run r24's. The table gives the main figures beside
those of release 1.1 (run r20), with the cause of each difference.

==================================  ==============  ==============  ==========================================
Figure                              r20             r26 (= r24)     Cause
==================================  ==============  ==============  ==========================================
Setup slack, func, slow (0.1.3)     +0.019431 ns    +0.314639 ns    two-cycle coefficient read, carry-save
                                                                    tap products (records r21, r23)
ECO revision, the same              +0.019431 ns    +0.314582 ns    the same
Setup slack, func, slow (0.1.4)     -0.092 ns       +0.158 ns       the same (own margin check)
Hold slack, worst, ``bbf``          +0.039984 ns    +0.050387 ns    repair on the new placement, no product
                                                                    clock skew
Hold slack, worst, ``bbf_eco``      +0.039984 ns    +0.050454 ns    the same
Insertion delay, slow (own check)   2.622 ns        2.381 ns        no product skew buffers
Port register skew (own check)      0.152 ns        0.179 ns        new tree
Synthesized cells, ``bbf`` / ECO    44,918 /        50,318 /        product rows and read-back registers
                                    44,900          50,281
Cell area, ``bbf`` / ECO            879,549 /       910,205 /       the same
                                    880,436 um2     911,146 um2
Wire length, ``bbf`` / ECO          4.7407e+06 /    4.4415e+06 /    new placement, no product skew buffers
                                    4.7660e+06 um   4.4675e+06 um
Power, ``bbf`` / ECO, bench         97.144 /        99.421 /        672 more flip-flops
                                    97.154 mW       99.424 mW
Timed endpoints                     19,400          21,986          the same
Excepted endpoints                  3,088           3,090           new netlist under the same 13
                                                                    exceptions; not traced per endpoint
Static IR drop, VDD                 0.83%           0.66%           new placement
Bench latency, throughput           9 cycles, 3     9 cycles, 3
Die area                            3.9626e+06 um2  3.9626e+06 um2
==================================  ==============  ==============  ==========================================

5. Files against the development build
======================================

The files of the release run were compared with those of the second
build of bb7cf79 (section 1).

==============================  ============================================
File                            Result
==============================  ============================================
``bbf/1_synth.v``,              equal, byte for byte
``bbf/6_final.def``,
``bbf/6_final.v``
``bbf_eco/1_synth.v``,          equal, byte for byte
``bbf_eco/patch.json``,
``bbf_eco/7_final.def``,
``bbf_eco/7_final.v``
LEF, netlists, SDC              equal, byte for byte, in both revisions
Liberty views, 12               equal, byte for byte
SPEF at three corners, both     equal apart from the ``*DATE`` line
GDS, final and hand-off, both   equal apart from the dates
                                (``flow/scripts/gds_compare.py``, 8,279,542
                                records for ``bbf``, 8,294,505 for
                                ``bbf_eco``)
==============================  ============================================

The layouts, netlists, Liberty views, SDC and SPEF of the release are
therefore those of the second build of bb7cf79. Run r24's own files were
not on this machine, so the release is tied to r24 by its sign-off
figures, which the ``record`` check compared (section 4).

6. Wall time
============

Eight threads on a machine of 15 cores and 47 GB, beside the second
build of section 1 for its first 255 minutes. Times come from the
files each stage wrote, each rounded on its own.

=================================================  =========  =========
Stage                                              r26        r20
=================================================  =========  =========
Synthesis                                          0.8        0.5
Floorplan: init, scan flip-flops, outline, grid    0.4        0.2
Global placement, scan stitching, detailed place   8.7        4.1
Clock trunk and tree                               3.1        2.1
Global route with its repairs                      39.7       22.3
Detailed route with its antenna rounds             66.7       39.1
Extraction and timing ECO                          11.5       7.8
Final database and GDS                             1.5        0.5
Base LEF, netlists and SPEF                        2.1        0.9
Base Liberty views                                 32.0       14.5
Base mode SDC and their check                      6.5        3.2
Sign-off, ``bbf``                                  21.6       8.7
Liberty view check, base                           2.7        1.3
Own checks, base (with the new margin check)       4.1        1.6
ECO sources, synthesis, patch, routing and GDS     24.1       12.8
ECO LEF, netlists, SPEF and Liberty views          33.9       15.4
ECO mode SDC and their check                       5.6        1.9
Sign-off, ``bbf_eco``                              20.8       10.6
ECO report, view check and own checks              8.9        4.7
In all                                             294.6      152
=================================================  =========  =========

The second build ran beside every stage up to the ECO revision's
Liberty views, and most stages took about twice as long as in run r20.
The sign-offs, which ran partly alone, took longer than r20's too; how
much of that is the shared machine and how much the larger netlist
(50,318 synthesized cells against 44,918) was not measured.

7. Hand-off views
=================

SHA-256 of every view, as the release run wrote it. The SPEF and GDS
carry the time they were written, so a rebuild gives other sums for them
and the same for every other view.

``bbf`` (``build/bbf/handoff``):

::

   64ad542372754a9c4c15203f96ededeae98e8845632355f4857f6ee166d4b3dc  bbf.gds
   60ab19fbf8849f402883defe73221c425d3fb6ddc51630c1c8973f9f28ac393b  bbf.lef
   5c70a07b45dbb08384662f489019600a1ae598ab2728837cc70b409486cf89e4  bbf.v
   04111ff86f906c80675027474b8911846201a29607cc04077279afb8a0c3bd56  bbf_fast.spef
   87e515a92235b26e8b4750e735ee275faf54ee6183588961f214cbac173e9177  bbf_func.sdc
   ef7a89022503d38c79b17c5e1d3af8d5c850671813f2fce9178f292460b49f7e  bbf_func_fast.lib
   a66923889162767c4c72e55c46870df31ff2c7f5cad4a954bf94d6dce7feff16  bbf_func_slow.lib
   bc6eb6c65d8e2a3f1f686960b0079267b1f2818acf95bc06f2dcf01a28663641  bbf_func_typ.lib
   999c74db592d385db79740d4e4149629505bf50a035903f4e41b6e5f15f700d5  bbf_pg.v
   13db4a6013dcc772c6a1c7aebca1597d2ec298cc4404826119446eb327f35e03  bbf_shift.sdc
   85e80ce91ffae8f62c63d265357a1c79ec12e61e8e36e76b8a82d6c63d8027ff  bbf_shift_fast.lib
   52d6048837d0e29afcdf97b55d4222fc79f6da6a0b1022a7086e6bfdfad94662  bbf_shift_slow.lib
   55f1b1fc47188cba707dfdc4a2111d4de24e5b9a0ec1f61d6d5516b0983e7633  bbf_shift_typ.lib
   12003dab0171d0db302d635bf935f57dd8bfb9e468271506729d751f058aead5  bbf_slow.spef
   ebba65e8ca8eab30538e65ddc67e75fcd4d92b7288c4029cf9a9f14eac4b2a0a  bbf_typ.spef

``bbf_eco`` (``build/bbf_eco/handoff``):

::

   31ff262dfefde9700aa8908823778749001f3eabf2ed74c7bf55088016b946d0  bbf_eco.gds
   60ab19fbf8849f402883defe73221c425d3fb6ddc51630c1c8973f9f28ac393b  bbf_eco.lef
   cff9e146c6bcfa39e15d9e5f3b7d2c84bcc96961253675e0b73d044619dc55a0  bbf_eco.v
   f6216dbc8641e12299d1a3f2ee7b7fbfab30fa8360c417322f0fa083001f962d  bbf_eco_fast.spef
   0d595c4635deef43d129aca9e88054a2ad11e315ee98d75ad0f8f0b30a4c6ca9  bbf_eco_func.sdc
   df7ca93094066e6c6a3da9d865eb8a76f5ef886fe81acd725328e26b9a8c4b44  bbf_eco_func_fast.lib
   4063893f5d50f48f216247ce5bd8919e41e231bbb3c79e7ffd83001f07b06993  bbf_eco_func_slow.lib
   040ecf3fde4d349ae5d40adca6a1c57be49783d09eaf90438c25e7152bb99c0e  bbf_eco_func_typ.lib
   09a8eb6c3d9b62da619a77900b6ac92062d254c0eb67f2eb6f4d7e6f4829e5b1  bbf_eco_pg.v
   f93bf7d2e95954644f96c41e9624ab6c536b2485d92c40798b191bbe587c7108  bbf_eco_shift.sdc
   acbbf7f5cacc77c11433073f6889dbe922ca711b8a3310f6eaab2ba991a5d644  bbf_eco_shift_fast.lib
   cf1f965deeed6b87b215770d621e37e45b4d8fd37d13322002eb80c5ef2ec27f  bbf_eco_shift_slow.lib
   44bbeb18050df8e755b31c08d38f5f4bbd815cc24ead8bae6a09cdbc4684b307  bbf_eco_shift_typ.lib
   c59357042b8f1120748288964075984fcdfee3a8b0c64bfb02baeb69270e00b4  bbf_eco_slow.spef
   b08c95591eb93569814f457bc5deac38da4b5d2825e938101942788e8391e86e  bbf_eco_typ.spef

8. Not run or not met
=====================

- The kit's extra DRC rules were not run at this release, as at releases
  1.0 and 1.1; run r24 ran them in full on the same layouts, with no
  violation. Density was not checked in any run.
- The margin check judges revision 0.1.4 only; sign-off's goal judges
  revision 0.1.3.
- The views were read by the OpenSTA timer in OpenROAD only, and compared
  with flat timing at two port conditions.
- The open items of the README stand: the product rows' area (design
  review, finding C7), the bus clock of the ``gains`` run, no test
  patterns and no fault coverage, and the early-run pending row of the
  ECO netlist.
