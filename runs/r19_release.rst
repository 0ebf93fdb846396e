..
   =====================================================================
   r19_release.rst : release 1.0, both revisions signed off at one commit
   =====================================================================

==========================================================
r19: release 1.0, both revisions signed off at one commit
==========================================================

1. Run
======

The release commit is bd68953 (tag ``v1.0``). Two fresh clones of it,
each with its ``build`` folder linked to a new, empty folder, ran ``make
signoff THREADS=8``.

- The release run, in the second clone, was one call of ``make signoff
  THREADS=8 SIGNOFF_FLAGS=--release``. It built every stage of both
  revisions, signed both off with the release bars, ran the ECO report
  and the own checks, and ended with exit status 0 after 133 minutes.
  Its first six minutes ran beside a CI run of the project.
- The first clone was started with ``SIGNOFF_FLAGS="--release
  --record"``. It built every stage of both revisions, but both sign-off
  commands stopped at once with ``SIGNOFF ERROR: CI and releases compare
  figures with the record; write it in a run of your own``, since the
  tool does not take ``--release`` and ``--record`` together. A second
  call in that clone with ``--release`` alone found every stage up to
  date and passed both levels with the same verdicts, figures and views
  as the release run. A start of that call before the clone was moved
  read "not applicable" in the lock check, because its folder had no
  copy of the specification's locked files one level up, where the tool
  looks for them; it was stopped after two minutes, and the clone was
  moved beside them with its build folder.

The record of figures, ``runs/signoff.csv``, was not renewed, since the
release compares the run with it (section 3). The figures, sums and
times below are those of the release run unless a line says otherwise.

2. Verdicts
===========

::

   SIGNOFF PASS bbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bbf_eco: 31 passed; not applicable: rebuilt, levels, faults

Excerpts of the base run (every check passed; the list gives those with
the most items and those that changed from run r16):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        13 of 13 items passed, 11 s
   PASS  mutants      2 of 2 items passed, 74 s
   PASS  slack        39 of 39 items passed, 88 s
   PASS  gatesim      18 of 18 items passed, 129 s
   PASS  lvs          10 of 10 items passed, 526 s
   PASS  drc          3 of 3 items passed, 532 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       20 of 20 items passed, 0 s

Excerpts of the ECO run:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        14 of 14 items passed, 10 s
   PASS  frozen       6 of 6 items passed, 180 s
   PASS  slack        39 of 39 items passed, 80 s
   PASS  lvs          10 of 10 items passed, 526 s
   PASS  drc          3 of 3 items passed, 535 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

Against runs r16 and r17, each level has one check more that passed,
``record``: it compared the run's 20 main figures with
``runs/signoff.csv`` and found each within 2%. At a release of over
10,000 cells the DRC deck runs 590 of its rules and leaves out the
kit's extra ones. Runs r16 and r17 ran all 862 on GDS files that equal
the release's apart from their dates (section 4) and found no
violation. Density was not checked in any run.

The own checks passed on both final databases, as in runs r16 and r17:

::

   floorplan: 23 passed, 0 failed                                     (bbf)
   PASS insertion delay 2.622 ns, limit 2.7 ns                        (both)
   PASS SRAM clock lead within 0.6 to 0.9 ns at all 18 pins           (both)
   port register skew 0.152 ns (bbf), 0.151 ns (bbf_eco), reported only
   scan_flush: 10 passed, 0 failed                                    (both)
   reset_xcheck: 6 passed, 0 failed                                   (both)

The ECO report counted 80 logic instances added (with the diodes), none
moved, and gave the same slot-state slacks as run r17.

3. Figures
==========

Each figure equals the one of runs r16 and r17, in the README and in
``runs/signoff.csv``. The record file holds six significant digits,
which is the only difference, in the last digit.

===========================  ===============  ===============  ===============
Figure                       r16 / r17        ``signoff.csv``  r19
===========================  ===============  ===============  ===============
Setup slack, worst, ``bbf``  +0.019431 ns     0.019431         +0.019431 ns
Setup slack, worst, ECO      +0.019431 ns     0.019431         +0.019431 ns
Hold slack, worst, both      +0.039984 ns     0.039984         +0.039984 ns
Power, ``bbf``               97.14 mW         97.1444          97.1444 mW
Power, ECO                   97.15 mW         97.1539          97.1539 mW
IR drop, both                0.83%            (not held)       0.83%, 9.98 mV
Die area                     3,962,595 um2    3.9626e+06       3,962,595 um2
Cell area, ``bbf``           879,549 um2      879549           879,548.5 um2
Cell area, ECO               880,436 um2      880436           880,435.8 um2
Wire length, ``bbf``         4,740,742 um     4.74074e+06      4,740,742 um
Wire length, ECO             4,766,036 um     4.76604e+06      4,766,036 um
Synthesized cells, ``bbf``   44,918           44918            44,918
Synthesized cells, ECO       44,900           44900            44,900
Placed cells, ``bbf`` / ECO  60,167 / 60,247  (not held)       60,167 / 60,247
ECO cells added / moved      48 / 0           (not held)       48 / 0
Mutants caught, both         30 of 30         (not held)       30 of 30
Coverage, lines / branches   99.0% / 98.9%    (not held)       99.0% / 98.9%
Latency, throughput (bench)  9 cycles, 3      9, 3             9 cycles, 3
===========================  ===============  ===============  ===============

The flow's own final report (``bbf/reports/6_final_timing.txt``) read
-0.092 ns setup and +0.031 ns hold on the kit's newer Liberty, as in run
r16. Every report file of both revisions, in both clones, equals the one
of runs r16 and r17, byte for byte, the ECO region pictures too.

4. Files against runs r16 and r17
=================================

The files of both clones were compared with those of runs r16 and r17,
and with each other.

==============================  ============================================
File                            Result
==============================  ============================================
``bbf/1_synth.v``,              equal, byte for byte
``bbf/4_cts.odb``,
``bbf/6_final.def``,
``bbf/6_final.v``
``bbf_eco/1_synth.v``,          equal, byte for byte
``bbf_eco/patch.json``,
``bbf_eco/7_final.def``,
``bbf_eco/7_final.v``
LEF, Liberty, netlists, SDC     equal, byte for byte, in both revisions
SPEF at three corners           equal apart from the ``*DATE`` line
GDS of both revisions           equal apart from the dates in the BGNLIB
                                and BGNSTR records
==============================  ============================================

The GDS files were compared with ``flow/scripts/gds_compare.py``, which
sets those dates aside and compares every other record. It reported a
difference in a copy with one changed byte, and failed on an empty file.

5. Wall time
============

Eight threads on a machine of 15 cores and 47 GB. Times are from the
files each stage wrote, and each is rounded on its own. The release
run's first six minutes, through detailed placement and the clock tree,
shared the machine with a CI run of the project, and its global routing
took 5 minutes longer than the first clone's.

=================================================  =========  ===========
Stage                                              Release    First clone
=================================================  =========  ===========
Synthesis                                          0.6        0.5
Floorplan: init, scan flip-flops, outline, grid    0.2        0.2
Global placement, scan stitching, detailed place   5.5        4.3
Clock trunk and tree                               2.9        2.3
Global route with its repairs                      31.6       26.1
Detailed route with its antenna rounds             40.5       40.4
Extraction and timing ECO                          8.0        7.3
Final database and GDS                             0.6        0.5
Base hand-off views and SDC check                  4.0        4.5
Sign-off, ``bbf``                                  10.0       9.2
Own checks, base                                   1.3        1.4
ECO sources, synthesis, patch, routing and GDS     11.8       11.2
ECO hand-off views and SDC check                   3.7        4.6
Sign-off, ``bbf_eco``                              10.0       10.1
ECO report and own checks                          2.5        2.8
In all                                             132.9      104.7, 23.6
=================================================  =========  ===========

The first clone's totals are its two calls; the own checks ran in each,
and its stopped start is left out. The two sign-off runs took about 10
minutes each against 38 and 40 in runs r16 and r17, since the release
leaves out the extra DRC rules.

6. Hand-off views
=================

SHA-256 of every view, as the release run wrote it. The
SPEF and GDS carry the time they were written, so a rebuild gives other
sums for them and the same for every other view.

``bbf`` (``build/bbf/handoff``):

::

   d6776fcecb769bdb86b20bcbf63b860ee2b7d5aef366aeda8d0d008fc9c6fc32  bbf.gds
   f80a92afb732e046de3260b11f18f4fffad8909eccc772b5e51b116b0a539e5d  bbf.lef
   9e7471d2fa6578cbff1f85289e38d99de7798acbf9319201d0d746b32af724f7  bbf_slow.lib
   36990148f4f9de4d11657a420f1efd548439ab1c2799db318173abe5426e57d8  bbf_typ.lib
   1ccd4fd86f42208b6b5b7bc2798d30f26667b2728e8c0fa1bb8c7c591b6bd315  bbf_fast.lib
   28c0c390c24cd3105a16925c037da58690010e108ba26945f26d12963ca6c6f9  bbf.v
   1fb8a15c8dc59696b8f37b88fd9ffedec0ff8f06c3d031d83497bcfd77ad0333  bbf_pg.v
   c7aa59683ebba5da7d8e64511587c6703b653c62d752b71f197fbe4dee402430  bbf_slow.spef
   6a4926cb7536ac399544e22e01a0dd5c9fb14f576b188c7ec901db7f64aef86b  bbf_typ.spef
   7a846e5ec72beb0cf0cfb3d95afa03ceb75c4c855b2a75fbcbac0094c54e8010  bbf_fast.spef
   7844ebab68132fa56625158b0679899b3f2786a894607087cb8d7708485b01cf  bbf_func.sdc
   bee17cdb14482f503574319a374c480e6e476983e266c4375fafc8aaa1377ce0  bbf_shift.sdc

``bbf_eco`` (``build/bbf_eco/handoff``):

::

   185e55230e34ebab33c06fa15c92827138963c3a5a1fb739ad29f865e5e33ce7  bbf_eco.gds
   f80a92afb732e046de3260b11f18f4fffad8909eccc772b5e51b116b0a539e5d  bbf_eco.lef
   ba0fcc4c396a869fbe35665b094c067588463ad6e3a7b4f45a44762e01aa89d8  bbf_eco_slow.lib
   da2a62d082a0c89b87598fd39eab168bf12112da4e90824f6e51cf1a8b6d3065  bbf_eco_typ.lib
   74f3167e60fba42885f074e63f2b016ade95783113ae27113bad0c3346b43d8d  bbf_eco_fast.lib
   f825c0293ca56c2165e22ac7a13202fe7cae5008351974e49c3dec8abd5eb452  bbf_eco.v
   f81abcd4ad75221f8de8f4f70d8d2cf5a66963d3e0730dd290656567c57a5d22  bbf_eco_pg.v
   71dbc7b8293cda5c0bdac40e8b268d645819fcc40c6596ad16d7e5ec8313e968  bbf_eco_slow.spef
   22286a65efa21e41906d1bb599e86d344a1221c9c2b37e6313d1b31e88f0b1dc  bbf_eco_typ.spef
   634c0809492f0da279f64f8ba03f17a8595005cb0d476357c8c4326e54ab52cd  bbf_eco_fast.spef
   bacc6b2dd50366d143ba7bd8a52907440116a670e99ecb3d6934ab71fbe2845a  bbf_eco_func.sdc
   fe32f828b713b19cc90b75e0cb72acec4549b9c284f35d32d8498d8083c6ea4b  bbf_eco_shift.sdc

The LEF is the same file in both revisions, since the outline, pins and
obstructions are the same.

.. image:: img/r15_routed.png
   :width: 600

The layout is that of runs r15 to r17 (section 4), so its picture is not
drawn again. The ECO regions are in the pictures of record r17.

7. Not run or not met
=====================

- The kit's extra DRC rules were not run in this run (section 2), and
  density was not checked in any run.
- ``--record`` cannot be given with ``--release``, so the release run
  did not renew ``runs/signoff.csv`` (section 1).
- The open items of the README stand as they were: the +0.019 ns setup
  margin, and the 0.092 ns miss on the kit's newer Liberty; the timing
  abstract's optimism at inputs and at output hold; the bus clock of the
  ``gains`` run; no test patterns and no fault coverage.
