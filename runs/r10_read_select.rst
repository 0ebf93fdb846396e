..
   =====================================================================
   r10_read_select.rst : read select cycle, placement and clock tree
   =====================================================================

==============================================
r10: read select cycle, placement and tree
==============================================

1. Run
======

Placement and clock tree at commit 58b6a43, which reads the register
bank's wide groups in a select cycle ahead of the access.

.. image:: img/r10_placed.png
   :width: 600

The picture first filed with this record was a copy of the r08 picture.
The one above was rebuilt from commit 58b6a43 at that commit's default
of 4 threads (``make build/bbf/reports/3_place.png``), and its placement
gave the same slack and area as below.

2. Result
=========

Placement and the tree stage read as follows.

::

   3_place   clk setup -1.287 ns, TNS -12.354 ns, 42 endpoints
             clk hold  -0.499 ns (ideal clocks, not repaired)
             path_delay setup +2.736 ns
   4_cts     clk setup -1.274 ns, TNS -21.050 ns, 69 endpoints
             clk hold  +0.031 ns
             hclk setup +8.328 ns
   cts: 106 trunk cells, 1324 leaf buffers, 55 pads, 29 hold buffers

The own clock check on the tree read:

::

   PASS insertion delay 2.261 ns, limit 2.7 ns
   PASS SRAM clock lead within 0.6 to 0.9 ns at all 18 pins
   port register skew 0.352 ns, reported only
   clock_targets: 2 passed, 0 failed

The read multiplexer no longer fails. The failing endpoints after the
tree are the tap-0 products (``u_lane1.u_fir.g_tap[0].product_q[25]``,
-1.27 ns), the E5 tap-sum add (``u_lane1.u_fir.sum[28]``, -0.97 ns) and
the enables of some gain-table clock gates (``u_regbank.gen_gain[25]``,
-0.73 ns), whose gates the tree stage moved to the centre of their
registers.

3. Cause and next step
======================

The clock targets of the plan are met: insertion delay, SRAM lead and
hold at both corners. Setup still misses by up to 1.27 ns on lane
arithmetic whose gates are spread along the band (record r08), and the
5% figure at placement (-0.43 ns) is not met.
