..
   =====================================================================
   r14_product_skew.rst : tap product skew and first full sign-off
   =====================================================================

==================================================
r14: tap product skew and the first full sign-off
==================================================

1. Run
======

``make signoff BUILD=build/lead SIGNOFF_FLAGS=--record`` from synthesis
to GDS and the full sign-off run in both modes, with the flow of commit
75a1fbe (tap product skew at the clock tree, repair on global-route
parasitics, scan inputs left free at global route) and the RTL frozen at
9496c61, eight threads. The final database is the detailed route itself,
since the timing ECO stage came later (run r15).

.. image:: img/r14_routed.png
   :width: 600

2. Cause and fix
================

Run r13 showed that the tap products have over 4 ns of slack into the
tap sum while the rescaled sample reaches them through the whole Booth
multiplier. Their clocks are now delayed at the tree, one ``sg13g2_buf_2``
stage a round on each of their 157 leaves, until they are 0.6 ns late or
their latest register would pass 2.6 ns on the flow's default clock
wire. The limit keeps the insertion delay under the specification's
2.7 ns.

::

   cts: tap product clocks 0.311 to 0.644 ns later, 729 buffers on 157 leaves
   cts: 106 trunk cells, 1357 leaf buffers, 57 pads, 144 hold buffers
   PASS insertion delay 2.616 ns, limit 2.7 ns          (own check, 4_cts)

3. Result
=========

The table compares the steps with run r13 (slow corner, setup, flow's
own timing sessions; the detailed-route row of r13 is its own
extraction).

==================================  ====================  ====================
Step                                r13                   r14
==================================  ====================  ====================
Global route, after repair          -0.775 / -13.18 / 55  -0.457 / -3.03 / 17
Final, extracted                    -0.575 / -6.26 / 29   -0.438 / -2.96 / 14
Hold, final, extracted              0.00                  +0.001
Detailed route violations           0                     0
Design area                         2,228,487 um2         2,234,881 um2
==================================  ====================  ====================

Figures are WNS (ns) / TNS (ns) / failing endpoints. Global routing had
no overflow, detailed routing ended with no violation after 21
iterations and three antenna rounds (42 minutes), and the GDS holds all
547,375 vias of the DEF.

4. Sign-off
===========

The sign-off run took 35 minutes, most of it in DRC. Its verdict line and
the failing items read as follows. Every other check passed, DRC and LVS
among them, with an IR drop of 0.83% (10.0 mV) at 97.1 mW.

::

   FAIL  electrical   17 of 19 items passed, 96 s
   FAIL  slack        35 of 39 items passed, 99 s
   PASS  drc          3 of 3 items passed, 2093 s
   SIGNOFF FAIL bbf (not signed off): 27 passed; failed: slack, electrical;
     not applicable: frozen, rebuilt, levels, faults, record

   setup/func/slow_1p08V_125C  -0.32857 ns (at least 0), u_regbank.coefficient_tap[1]$_DFFE_PP_/Q
     to u_regbank.staged_read_q[9]$_DFF_P_/D; 9 of 8451 endpoints miss, by 1.735 ns in all
   hold/shift/slow_1p08V_125C  -0.22378 ns (at least 0), scan_in[2] to
     u_lane2.u_fir.g_tap[2].product_q[23]$_DFF_P_/SCD; 2 of 7969 endpoints miss
   slew/func/slow_1p08V_125C   1 pins over; worst u_lane0.u_history.u_sram0.u_macro/A_ADDR[0]
     0.6168 ns (at most 0.5952)

Hold in shift mode also failed at the typical (-0.158 ns) and fast
(-0.133 ns) corners, and the slew item repeats in shift mode. The causes
are these:

- setup: the staged-coefficient read word of the register bank, then the
  clamp alarm of lane 2 and one tap product (the three groups of run
  r13).
- hold in shift mode: ``scan_in[1]`` and ``scan_in[2]`` reach the first
  flip-flop of their chains, which are tap products whose clocks this run
  delays. The flow repaired hold in functional mode only, where the scan
  inputs have no input delay.
- slew: the routed address net of one SRAM. The flow repairs to its own
  0.6 ns, which lies above this pin's Liberty limit of 0.595 ns.

The make target's own checks passed on the final database with the
extracted slow-corner parasitics: insertion delay 2.622 ns (limit
2.7 ns), every SRAM clock 0.6 to 0.9 ns ahead of its registers, port
register skew 0.151 ns, 10 of 10 scan chains flushed and 6 of 6 control
outputs known after reset. The floorplan check passed 23 of 23 items on
the placed database, which the target rebuilt after the settings of run
r15 changed.

5. Fix that followed
====================

Run r15 adds a timing ECO on the extracted routed database. It repairs
Liberty's slew and load limits, sizes cells and swaps pins on the
failing setup paths, and repairs hold with the scan inputs at the shift
mode's earliest arrival. Every repair also gets Liberty's fanout limit of
8, which the tool's fanout report showed exceeded on four repair buffers
(sign-off does not count the antenna diodes among them).
