..
   =====================================================================
   r16_base_rebuild.rst : base revision rebuilt and signed off again
   =====================================================================

=====================================================
r16: base revision rebuilt and signed off again
=====================================================

1. Run
======

Every stage of the base revision was rebuilt on a new machine, from an
empty build folder, with eight threads (``make build/bbf/6_final.gds
handoff THREADS=8``). The files of every stage from synthesis to the
final database were those of commit 8e7df9c, the same as in run r15.
The sign-off run (``signoff run signoff/bbf.toml -D build=bbf
--record``) was made at commit eebec31. It differs from run r15 in the
completed lock (the outline goal ``die_area_um2``), the ``gains`` run of
the bench, and the sign-off settings that both revisions now share.
The own checks followed on the same final database.

.. image:: img/r15_routed.png
   :width: 600

The layout is the one of run r15, since the rebuild gave the same
database figures (section 2), so its picture is not repeated.

2. Result
=========

The rebuild repeated run r15 at every stage that reports a figure.

=================================  ===================  ===================
Figure                             r15                  r16
=================================  ===================  ===================
Global route, setup WNS / TNS      -0.457 / -3.03 ns    -0.46 / -3.03 ns
Final, flow extraction, WNS / TNS  -0.092 / -0.210 ns   -0.092 / -0.210 ns
Final, hold                        +0.031 ns            +0.031 ns
Design area                        2,235,400 um2        2,235,400 um2
=================================  ===================  ===================

The stages up to the GDS took 85 minutes: 7 to the clock tree, 26 for
global routing with its repairs, 42 for detailed routing with its
antenna rounds, and 9 for the timing ECO and the final views.

3. Sign-off
===========

The sign-off run passed, with the completed lock and the new bench run.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        13 of 13 items passed, 13 s
   PASS  mutants      2 of 2 items passed, 112 s
   PASS  slack        39 of 39 items passed, 122 s
   PASS  drc          3 of 3 items passed, 1954 s
   SIGNOFF PASS bbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``gains`` run catches the mutant that survived run r15 (the
gain-table clock gate inverted at entry 7), so the mutant check now
reads 30 of 30 caught, against 29 of 30 in r15. The lock check compares
two files, the locked limits and the open-items list, which now holds
one row for the early run of the ECO revision only.

==============================  ===================  ===================
Figure                          r15                  r16
==============================  ===================  ===================
Setup slack, worst              +0.019 ns            +0.019 ns
Hold slack, worst               +0.040 ns            +0.040 ns
Die area                        3,962,595 um2        3,962,595 um2
DRC violations                  0                    0
IR drop                         0.83%                0.83% (9.98 mV)
Power                           97.1 mW              97.1 mW
Placed cells                    60,167               60,167
Mutants caught                  29 of 30             30 of 30
Coverage, lines / branches      99.0% / 98.9%        99.0% / 98.9%
==============================  ===================  ===================

4. Own checks
=============

The own checks passed on the final database: 23 of 23 floorplan items,
insertion delay 2.622 ns against 2.7 ns, every SRAM clock lead within
0.6 to 0.9 ns, port register skew 0.152 ns, 10 of 10 scan chains and 6
of 6 control outputs after reset.

::

   floorplan: 23 passed, 0 failed
   PASS insertion delay 2.622 ns, limit 2.7 ns
   PASS SRAM clock lead within 0.6 to 0.9 ns at all 18 pins
   scan_flush: 10 passed, 0 failed
   reset_xcheck: 6 passed, 0 failed

5. Slot-state margins
=====================

The slack of each lane's slot-state paths on this database, before the
ECO, is given with the ECO's in record r17.

Nothing failed or was skipped beyond the checks that the tool found not
applicable. The hand-off views were built by the new rules in the same
build folder (record r17 gives the hand-off SDC check).
