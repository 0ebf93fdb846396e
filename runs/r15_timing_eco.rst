..
   =====================================================================
   r15_timing_eco.rst : timing ECO on the routed database
   =====================================================================

===========================================
r15: timing ECO on the routed database
===========================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` from a fresh build folder at
commit c0bf95c, with the bench of commit 9bfe0b4, eight threads. The
stages up to detailed routing are those of run r14 with Liberty's fanout
limit added to every repair. A timing ECO stage now sits between
detailed routing and the final stage.

.. image:: img/r15_routed.png
   :width: 600

2. Cause and fix
================

Run r14 missed setup by 0.33 ns on the register bank's staged read,
shift-mode hold at two scan inputs, and the slew limit of one SRAM
address pin. The ECO stage extracts the routed database in a session of
its own, since extraction alters the wires, and reads the slow and fast
parasitics into a second session. That session repairs Liberty's slew
and load limits, then sizes cells and swaps pins on the failing setup
paths, then repairs hold with the scan inputs given the shift mode's
earliest arrival. Cells present before the repair are locked during
legalization, and the nets of added, resized and pin-swapped cells are
routed again.

Buffering during setup repair stops with RSZ-0074 in such a session,
because the database holds no global routes, so the setup moves are
sizing and pin swaps only. The setup figures that repair prints in the
session are optimistic for the nets it changes. In a trial on the r13
database it printed -0.08 ns while the new extraction gave -0.52 ns, so
every figure below is taken from a fresh extraction.

3. Trial on the r14 database
============================

The stage was first run on the routed database of run r14 with that
run's hand-off parasitics. The flow's own extraction of the result
(the hand-off stage's rules and scaling) read as follows.

::

   eco_timing: 124 cells added, resized or swapped, 496 nets to route again
   eco_timing: 0 routing violations, 0 antenna nets, 1 repair rounds
   wns max -0.09
   tns max -0.21
   worst slack min 0.03

The table compares the trial with r14's final database (slow corner,
flow's extraction).

===============================  ===================  ===================
Figure                           r14 final            ECO trial
===============================  ===================  ===================
Setup WNS / TNS                  -0.438 / -2.96 ns    -0.09 / -0.21 ns
Hold, functional mode            +0.001 ns            +0.03 ns
Slew over Liberty's limits       1 pin                none
Design area                      2,234,881 um2        2,235,400 um2
===============================  ===================  ===================

4. Result
=========

The stages up to detailed routing gave the same figures as run r14, so
the fanout limit changed no cell there (design area 2,234,881 um2 after
detailed routing in both). The ECO stage then repeated the trial exactly.

::

   [INFO RSZ-0038] Inserted 9 buffers in 10 nets.                  (Liberty limits)
   [INFO RSZ-0051] Resized 20 instances: 20 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 15 instances.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   eco_timing: 124 cells added, resized or swapped, 496 nets to route again
   eco_timing: 0 routing violations, 0 antenna nets, 1 repair rounds

The whole target took 2 hours 10 minutes: 42 minutes of detailed
routing, 9 of ECO, 2 for the final views and 35 for the sign-off run.

5. Sign-off
===========

The table compares the sign-off figures of runs r14 and r15.

==============================  ===================  ===================
Figure                          r14                  r15
==============================  ===================  ===================
Setup slack, worst              -0.329 ns            +0.019 ns
Hold slack, worst               -0.224 ns (shift)    +0.040 ns
Slew over Liberty's limits      1 pin                none
DRC violations                  0                    0
IR drop                         0.83%                0.83%
Power                           97.1 mW              97.1 mW
Placed cells                    60,144               60,167
Mutants caught                  26 of 30             29 of 30
==============================  ===================  ===================

Every check's own item passed. The run still ended with SIGNOFF FAIL,
because the three rows of the open-items list that r14 had needed were
still in place, and the tool fails a row under which nothing fails:

::

   pending/setup/func/slow_1p08V_125C  nothing fails under the pending row
     bbf:slack:setup/func/slow_1p08V_125C: remove the row
   SIGNOFF FAIL bbf (not signed off): 27 passed; failed: slack, electrical;
     not applicable: frozen, rebuilt, levels, faults, record

The rows were removed, and the sign-off run was repeated on the same
build (section 6).

The own checks of the target passed on the final database: insertion
delay 2.622 ns, every SRAM clock lead within 0.6 to 0.9 ns, port register
skew 0.152 ns, 10 of 10 scan chains, 6 of 6 control outputs after reset,
and 23 of 23 floorplan items.

6. Repeated sign-off run
========================

``signoff run signoff/bbf.toml --record`` was repeated on the same build
with no open-items list. It took 38 minutes (DRC 2,050 s) and passed.

::

   PASS  drc          3 of 3 items passed, 2050 s
   SIGNOFF PASS bbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal those of section 5, and ``runs/signoff.csv`` holds
them. Nothing failed or was skipped beyond the checks that the tool
found not applicable (no frozen table, no committed view, no hardened
block, no project fault, and the record that this run wrote).
