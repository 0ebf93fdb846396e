..
   =====================================================================
   r18_clean_rebuild.rst : both databases rebuilt from a clean checkout
   =====================================================================

=======================================================
r18: both databases rebuilt from a clean checkout
=======================================================

1. Run
======

A fresh clone of commit 887bd6b, with an empty build folder, ran ``make
build/bbf_eco/7_final.gds THREADS=8``. That target builds every base
stage to the final database and its extracted parasitics, then the ECO
stages on that database. It took 94 minutes. The sign-off runs were not
repeated on this build.

2. Result
=========

Each file was compared with the one of runs r16 and r17, which were
signed off.

=========================  =====================================================
File                       Result
=========================  =====================================================
``bbf/1_synth.v`` to       equal, byte for byte, at every stage
``bbf/4_cts.odb``
``bbf/5_1_grt.odb`` to     bytes differ, same timing reports and logs
``bbf/6_final.odb``
``bbf/6_final.def``,       equal, byte for byte
``bbf/6_final.v``
``bbf/handoff/*.spef``     equal apart from the date line
``bbf_eco/1_synth.v``,     equal, byte for byte
``bbf_eco/patch.json``
``bbf_eco/7_final.def``,   equal, byte for byte
``bbf_eco/7_final.v``
``bbf_eco/7_final.odb``    bytes differ
=========================  =====================================================

The layouts and netlists of both revisions therefore rebuild exactly from
the committed files. The routed databases differ in bytes that the DEF
and the netlist do not carry, which were not traced. The ECO stage's
log repeated the router's violation counts of run r17 at every
iteration.

3. Not run
==========

The sign-off runs, the hand-off views and the own checks were not run on
this build, so it is no sign-off of its own, and no single ``make
signoff`` has yet run from a clean checkout through both revisions.
