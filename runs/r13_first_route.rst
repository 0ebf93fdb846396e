..
   =====================================================================
   r13_first_route.rst : first global and detailed route
   =====================================================================

=====================================
r13: first global and detailed route
=====================================

1. Run
======

Global and detailed routing of the r12 database, from the RTL frozen at
commit 9496c61 and the flow of commit 816853f, with the repair on
global-route parasitics added to the global-route stage during the run
(the repair that commit 75a1fbe holds, without its free scan inputs).
Eight threads. The routed database was not taken on to GDS, because the
next run (r14) changed the clock tree first.

2. Global route
===============

Global routing converged with no overflow on the first attempt. The
coefficient sets in the lanes (r12) removed the traffic that had blocked
the SRAM channels in r11.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          619756        212483           34.28%             0 /  0 /  0
   Metal3          401420        201079           50.09%             0 /  0 /  0
   Metal4          627406         80165           12.78%             0 /  0 /  0
   Metal5          702883        143597           20.43%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:00:44

Setup read 1 ns worse on the global routes than on the placement
estimate of the same database. The worst path ran from a rescaled
history word (E2) through a tap's Booth multiplier to its product (E3).
The rescaler's output drove a string of five buffers whose loads were
twice the placement estimate (0.190 pF against 0.104 pF at the
flip-flop). Repair on global-route parasitics was therefore added to
the stage: slew, capacitance and wire length first, then setup and hold,
each followed by an incremental global route.

::

   [INFO RSZ-0034] Found 634 slew violations.
   [INFO RSZ-0037] Found 860 long wires.
   [INFO RSZ-0038] Inserted 1262 buffers in 991 nets.
   [INFO RSZ-0051] Resized 998 instances: 998 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

Antenna repair left no net over the ratio after three rounds (142
diodes). The stage took 25 minutes, most of it in setup repair.

3. Detailed route
=================

Detailed routing ended clean after 17 iterations and two antenna rounds,
in 34 minutes.

::

   [INFO DRT-0199]   Number of violations = 40323.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.
   detail_route: 0 routing violations, 0 antenna nets, 2 repair rounds
   Design area 2228487 um^2 58% utilization.

4. Timing
=========

The routed database was extracted with the kit's rules (scaled 1.12 at
the slow corner and 0.88 at the fast one, as the hand-off stage does) in
a session of the flow's own. This is not a sign-off figure.

The table gives the slow-corner setup figures at each step.

=======================================  =========  ==========  =========
Step                                     WNS (ns)   TNS (ns)    Failing
=======================================  =========  ==========  =========
Clock tree, placement estimate (r12)     -0.147     -0.51       6
Global route, before repair              -1.128     -75.97      169
Global route, after repair               -0.775     -13.18      55
Detailed route, extracted                -0.575     -6.26       29
=======================================  =========  ==========  =========

Hold after extraction was 0.00 ns at worst (a scan data input in the
register bank) and met at both corners.

The 29 failing endpoints fall into three groups:

- tap products in all three lanes (15 endpoints, -0.52 ns). The rescaled
  sample reaches them through the whole multiplier, while the products
  have over 4 ns of slack into the tap sum (own query on the global-route
  database).
- the staged-coefficient read word of the register bank (10 endpoints,
  -0.58 ns). The tap select leaves the register bank, selects a word in
  a lane and returns, so the path crosses the north band and a lane band
  twice, with 20 repeaters.
- the clamp alarm of lane 2 and one gain product (2 endpoints, -0.49 ns).
  The comparison of ``clamp_limit`` (register bank) with a lane's clamp
  count is spread between the two bands, and its four gates sit far
  apart with long repeated wires between them.

5. Fix that followed
====================

The tap products' clocks are delayed by 0.3 to 0.6 ns with buffers on
their leaves (run r14). The register bank and clamp paths are not
changed by that, and stay open.
