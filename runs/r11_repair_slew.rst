..
   =====================================================================
   r11_repair_slew.rst : repair to a tighter slew, placement and tree
   =====================================================================

=============================================
r11: repair to a tighter slew, placed timing
=============================================

1. Run
======

Placement and clock tree at commit 72071d0, the RTL of r10 with
placement and tree repair held to a 0.6 ns slew.

.. image:: img/r11_placed.png
   :width: 600

The picture first filed with this record was a copy of the r08 picture.
The one above was rebuilt from commit 72071d0 at that commit's default
of 4 threads (``make build/bbf/reports/3_place.png``), and its placement
gave the same slack and area as below.

2. Result
=========

The placement and tree reports read as follows.

::

   3_place   clk setup -0.360 ns, TNS -2.429 ns, 16 endpoints
             clk hold  -0.499 ns (ideal clocks, not repaired)
             Design area 2177221 um^2 56% utilization.
   4_cts     clk setup -0.492 ns, TNS -3.254 ns, 16 endpoints
             clk hold  +0.030 ns
             hclk setup +9.031 ns
             path_delay setup +3.448 ns
             Design area 2215358 um^2 57% utilization.

   PASS insertion delay 2.259 ns, limit 2.7 ns
   PASS SRAM clock lead within 0.6 to 0.9 ns at all 18 pins
   port register skew 0.358 ns, reported only
   clock_targets: 2 passed, 0 failed

   floorplan: 23 passed, 0 failed

Placed setup is within 5% of the period (-0.360 ns against -0.43 ns).
After the tree the worst endpoints are the tap-0 and tap-1 products
(``u_lane2.u_fir.g_tap[0].product_q[25]``, -0.49 ns). One pin is left
above the repair limit (0.68 ns against 0.6 ns), well inside Liberty's.

3. Global routing on this floorplan
===================================

Global routing of the tree database of an earlier placement did not
converge. The SRAMs block Metal2 to Metal4 and leave two channels of
about 166 um per row, 1,388 vertical tracks in all. About 1,050 nets
cross the top SRAM row: 263 of them carry the staged coefficients from
the register bank to the lanes, and most of the rest are multiplexer
outputs and repair buffers of the coefficient read-back and broadcast.

=======================================  ================================
Adjustments (Metal2, Metal4)             Overflow
=======================================  ================================
0.65, 0.15 (first setting)               30,324 after 5 iterations
0.3, 0                                   13,693 after 5 iterations
0, 0                                     2,310 at 10, 964 at 20, 2,223 at 30
=======================================  ================================

The overflow oscillates and was stopped. The cause is the number of nets
that cross the SRAM rows, so the fix is in the RTL: each lane should
hold its staged set as well, written over a narrow bus, with one
read-back word per lane.
