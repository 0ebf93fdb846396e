..
   =====================================================================
   r12_lane_coefficients.rst : coefficient sets in the lanes
   =====================================================================

=========================================
r12: coefficient sets in the lanes
=========================================

1. Run
======

Placement and clock tree at commit 98339ce. Each lane holds both of its
coefficient sets behind a narrow write and read-back bus, and the band
heights allow for the blockage area that global placement counts in
each band.

.. image:: img/r12_placed.png
   :width: 600

The picture first filed with this record was a copy of the r08 picture.
The one above was rebuilt from commit 98339ce at that commit's default
of 4 threads (``make build/bbf/reports/3_place.png``), and its placement
gave the same slack and area as below.

2. Result
=========

The placement and tree reports read as follows.

::

   3_place   clk setup -0.147 ns, TNS -0.285 ns, 6 endpoints
             clk hold  -0.505 ns (ideal clocks, not repaired)
             Design area 2157468 um^2 56% utilization.
   4_cts     clk setup -0.147 ns, TNS -0.506 ns, 6 endpoints
             clk hold  +0.029 ns
             hclk setup +8.819 ns
             path_delay setup +4.099 ns
             Design area 2196223 um^2 57% utilization.
   cts: 106 trunk cells, 1357 leaf buffers, 57 pads, 39 hold buffers

   PASS insertion delay 2.325 ns, limit 2.7 ns
   PASS SRAM clock lead within 0.6 to 0.9 ns at all 18 pins
   port register skew 0.325 ns, reported only
   clock_targets: 2 passed, 0 failed

   floorplan: 23 passed, 0 failed

The synthesized count is 37,697 cells, buffers and ties aside. The six
failing endpoints after the tree are tap products
(``u_lane2.u_fir.g_tap[0].product_q[24]``, -0.15 ns).

3. Not yet run
==============

Global routing of this database was started at the end of the session
and its result is not part of this record. Whether the narrower
coefficient bus lets the channels route is therefore still open.
