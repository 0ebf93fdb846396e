..
   =====================================================================
   r20_release.rst : release 1.1, conservative Liberty views of both revisions
   =====================================================================

==========================================================================
r20: release 1.1, conservative Liberty views of both revisions
==========================================================================

1. Run
======

The release commit is 7115f38 (tag ``v1.1``). It changes the hand-off
Liberty views and their check only. The RTL, the constraints and every
stage up to each revision's final database and GDS are those of release
1.0 (commit bd68953, run r19).

A fresh clone of 7115f38, beside the specification's locked files, with
its ``build`` folder linked to a new, empty folder, ran one call of
``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. It built every stage
of both revisions, wrote their hand-off views, signed both off with the
release bars, ran the check of the Liberty views and the own checks, and
ended with exit status 0 after 152 minutes. Nothing else ran on
the machine during the run.

2. Verdicts
===========

::

   SIGNOFF PASS bbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bbf_eco: 31 passed; not applicable: rebuilt, levels, faults

Excerpts of the base run:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        13 of 13 items passed, 8 s
   PASS  slack        39 of 39 items passed, 86 s
   PASS  lvs          10 of 10 items passed, 509 s
   PASS  drc          3 of 3 items passed, 519 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

Excerpts of the ECO run:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        14 of 14 items passed, 8 s
   PASS  slack        39 of 39 items passed, 86 s
   PASS  frozen       6 of 6 items passed, 181 s
   PASS  lvs          10 of 10 items passed, 557 s
   PASS  drc          3 of 3 items passed, 574 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

The own checks passed on both final databases, as in run r19:

::

   floorplan: 23 passed, 0 failed                                     (bbf)
   PASS insertion delay 2.622 ns, limit 2.7 ns                        (both)
   PASS SRAM clock lead within 0.6 to 0.9 ns at all 18 pins           (both)
   port register skew 0.152 ns (bbf), 0.151 ns (bbf_eco), reported only
   scan_flush: 10 passed, 0 failed                                    (both)
   reset_xcheck: 6 passed, 0 failed                                   (both)

3. Liberty views
================

Each revision has six views, one for each mode and corner, made as the
integration notes, section 8, describe. ``make abstract-check`` passed
on both revisions:

::

   bbf:     2868 comparisons, 0 failures, tolerance 0.001 ns; abstract check: PASS
   bbf_eco: 2868 comparisons, 0 failures, tolerance 0.001 ns; abstract check: PASS

The check compares every port bit of the table's groups with flat
timing on both standard-cell revisions, in both modes and at all three
corners, at the SDC's port driver and load and at a 0.5 ns transition
with a 0.15 pF load. No arc of either revision was optimistic. The
least pessimistic arcs are within 0.1 ps of flat timing (early
clock-to-output arcs), and the most pessimistic is 0.091 ns (an AHB
input's setup arc at the slow corner with the SDC's driver). The table
of each group's least and most pessimistic arc is in the integration
notes, section 8, and the two revisions agree within 0.1 ps. The 17
inputs that reach no cell (``htrans[0]`` and ``hwdata[31:16]``) had no
path in either session, as the check requires.

The same check was run before the release on the views of release 1.0,
copied under the new names, each corner's functional view standing for
both modes (``make abstract-check ABSTRACT_VIEWS=...``). It failed on
both revisions, with 2,667 failures in 2,748 comparisons each: 2,547
optimistic arcs and 120 shift-mode arcs of ``scan_in`` with no path in
the view. It printed, for the base revision:

::

   FAIL func slow sdc haddr[0] max: view 18.8302, flat 18.7639, optimistic by 0.0662 ns
   FAIL func slow sdc haddr[0] min: view 0.4782, flat 0.3480, optimistic by 0.1302 ns
   ...
   FAIL shift slow sdc scan_in[0] max: no path in the view
   ...
   2748 comparisons, 2667 failures, tolerance 0.001 ns
   abstract check: FAIL
   make: *** [flow/route.mk:184: abstract-check] Error 1

Its worst optimism was 0.287 ns, on the early clock-to-output arc of
``hreadyout`` at the slow corner, and 0.130 ns on the hold arc of
``haddr[0]``, beyond the 0.25 ns and 0.13 ns that release 1.0's integration notes
gave from the worst path of each group.

4. Figures against run r19
==========================

Every sign-off figure equals that of run r19. The ``record`` check
compared 20 of 20 figures at each level with ``runs/signoff.csv`` and
passed. The table gives the main figures from each level's
``figures`` line.

=============================  ================  ================
Figure                         r19               r20
=============================  ================  ================
Setup slack, worst, both       +0.019431 ns      +0.019431 ns
Hold slack, worst, both        +0.039984 ns      +0.039984 ns
Power, ``bbf`` / ECO           97.144 / 97.154   97.144 / 97.154
                               mW                mW
Cell area, ``bbf`` / ECO       8.7955e+05 /      8.7955e+05 /
                               8.8044e+05 um2    8.8044e+05 um2
Wire length, ``bbf`` / ECO     4.7407e+06 /      4.7407e+06 /
                               4.766e+06 um      4.766e+06 um
Synthesized cells              44,918 / 44,900   44,918 / 44,900
Die area                       3.9626e+06 um2    3.9626e+06 um2
Bench latency, throughput      9 cycles, 3       9 cycles, 3
=============================  ================  ================

No figure differs, so no cause is to be given. The own checks gave the
same results as in r19.

5. Files against run r19
========================

The files of the release run were compared with those of the
development build of the same stages, whose LEF, netlists and SDC have
the SHA-256 sums that record r19 lists, byte for byte.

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
LEF, netlists, SDC              equal, byte for byte, in both revisions,
                                and equal to the sums of record r19
Liberty views, 12               equal, byte for byte, to the views of the
                                development build
SPEF at three corners           equal apart from the ``*DATE`` line
GDS of both revisions           equal apart from the dates
                                (``flow/scripts/gds_compare.py``)
==============================  ============================================

The layouts, netlists and SPEF therefore equal those of r19. The
check's tables of both revisions also equal those of the development
build byte for byte.

6. Wall time
============

Eight threads on a machine of 15 cores and 47 GB. Times come from the
files each stage wrote, each rounded on its own.

=================================================  =========  =========
Stage                                              r20        r19
=================================================  =========  =========
Synthesis                                          0.5        0.6
Floorplan: init, scan flip-flops, outline, grid    0.2        0.2
Global placement, scan stitching, detailed place   4.1        5.5
Clock trunk and tree                               2.1        2.9
Global route with its repairs                      22.3       31.6
Detailed route with its antenna rounds             39.1       40.5
Extraction and timing ECO                          7.8        8.0
Final database and GDS                             0.5        0.6
Base LEF, netlists and SPEF                        0.9        (in next)
Base Liberty views (new)                           14.5       (in next)
Base mode SDC and their check                      3.2        4.0
Sign-off, ``bbf``                                  8.7        10.0
Liberty view check, base (new)                     1.3
Own checks, base                                   1.6        1.3
ECO sources, synthesis, patch, routing and GDS     12.8       11.8
ECO LEF, netlists, SPEF and Liberty views          15.4       (in next)
ECO mode SDC and their check                       1.9        3.7
Sign-off, ``bbf_eco``                              10.6       10.0
ECO report, view check and own checks              4.7        2.5
In all                                             152        132.9
=================================================  =========  =========

The Liberty views take about 2.4 minutes each, 60 sessions of 16 s on
eight threads.

7. Hand-off views
=================

SHA-256 of every view, as the release run wrote it. The SPEF and GDS
carry the time they were written, so a rebuild gives other sums for them
and the same for every other view.

``bbf`` (``build/bbf/handoff``):

::

   7d56a7f4af05336276757a5db15a1b11e31ff75cd5763c1cce42c3f0920111c0  bbf.gds
   f80a92afb732e046de3260b11f18f4fffad8909eccc772b5e51b116b0a539e5d  bbf.lef
   28c0c390c24cd3105a16925c037da58690010e108ba26945f26d12963ca6c6f9  bbf.v
   4dfe3887d8ebccd8d960fbe45308f0f3f2c67e4f57fba5e67fa10c34e22771e2  bbf_fast.spef
   7844ebab68132fa56625158b0679899b3f2786a894607087cb8d7708485b01cf  bbf_func.sdc
   ca16f9ddf6a9a83a8888f05bf10f33dc21b093fba7c4fa2a0b01e0df8da3c2ef  bbf_func_fast.lib
   811719d84dd9c8521563130a8a4b4a28ac7f7a18cf1d1d825cb38ab94802047b  bbf_func_slow.lib
   0e9d1d96f2422643a7df8243fab429c49661bbeeab182d2b105483c092b4d7ac  bbf_func_typ.lib
   1fb8a15c8dc59696b8f37b88fd9ffedec0ff8f06c3d031d83497bcfd77ad0333  bbf_pg.v
   bee17cdb14482f503574319a374c480e6e476983e266c4375fafc8aaa1377ce0  bbf_shift.sdc
   e87c9f2a27cf3f6dc21daa62a43f5ebf42a13687ad0aa2c3ab1daca0c53b6bae  bbf_shift_fast.lib
   a444b4a6de68cb97c4597e924e9912a3f2bb18428bdfea974207909ecb2de6da  bbf_shift_slow.lib
   26209182131ffc223532a6655cadd1c2f89db8b3303f3155789954f08db5b579  bbf_shift_typ.lib
   2624f4ded6468a8e497667ab64fcf53c315b7c2c4bc074c21120a22f9e79d83d  bbf_slow.spef
   e1985fa101a9a1654467a8da2f0c8c0e76e8c3e64fccdf3f8a30e929020cc0af  bbf_typ.spef

``bbf_eco`` (``build/bbf_eco/handoff``):

::

   31d7d5442f4b1f56dc1911e26dafcf256648eb1b263fc91ac24963e9bff7ad12  bbf_eco.gds
   f80a92afb732e046de3260b11f18f4fffad8909eccc772b5e51b116b0a539e5d  bbf_eco.lef
   f825c0293ca56c2165e22ac7a13202fe7cae5008351974e49c3dec8abd5eb452  bbf_eco.v
   05712b013858a374096335b586bb3973b6d8f290ab6408b79723b9dc2dc9a870  bbf_eco_fast.spef
   bacc6b2dd50366d143ba7bd8a52907440116a670e99ecb3d6934ab71fbe2845a  bbf_eco_func.sdc
   20587b6c5659e426f8662a3a3aca24fcd8dee3605205b6d4e609e6ea01369ef8  bbf_eco_func_fast.lib
   b4f945f05a54fe2b5b1572592008f45cb6909efce50ffb700f42ab49f5fd7223  bbf_eco_func_slow.lib
   ace946d5ad1ec7e138e142d1113a78ebca935a1c8741385bfbde685e49d97713  bbf_eco_func_typ.lib
   f81abcd4ad75221f8de8f4f70d8d2cf5a66963d3e0730dd290656567c57a5d22  bbf_eco_pg.v
   fe32f828b713b19cc90b75e0cb72acec4549b9c284f35d32d8498d8083c6ea4b  bbf_eco_shift.sdc
   72ee3d75aedab5d285954dc3f8421e9c14190437f51bfb59839666155ca94b7b  bbf_eco_shift_fast.lib
   b4040691aafd22ea97259e88844878c0e9c4577190adaa88d485bca93f66c952  bbf_eco_shift_slow.lib
   f65a7c4773816bf0b3c4ecc6812110b67f63a085b2d86e9c95d17fef4fb53d9c  bbf_eco_shift_typ.lib
   60f78190855bbd86b0a22b8ee80811fa56323991cef93fc5064ad58100d104d9  bbf_eco_slow.spef
   7135a640219188f69de7b823db1fa9b7aaa2086d9a49f51fa77880e23cbc8229  bbf_eco_typ.spef

8. Not run or not met
=====================

- The kit's extra DRC rules were not run at this release, as at release
  1.0, and density was not checked in any run.
- The views were read by the OpenSTA timer in OpenROAD only, and compared
  with flat timing at two port conditions. Their safety at other
  transitions and loads within their tables rests on the interpolation
  margins (integration notes, section 8).
- The open items of the README stand as they were at release 1.0, apart
  from the timing abstract: the +0.019 ns setup margin and the 0.092 ns
  miss on the kit's newer Liberty, the bus clock of the ``gains`` run, no
  test patterns and no fault coverage, and the early-run pending row of
  the ECO netlist.
