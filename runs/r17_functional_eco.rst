..
   =====================================================================
   r17_functional_eco.rst : functional ECO on the routed base database
   =====================================================================

=================================================
r17: functional ECO on the routed base database
=================================================

1. Run
======

The ECO revision ``bbf_eco`` was made by the ECO stages of ``make
signoff-eco`` on the final database of run r16, with eight threads, and
signed off with ``signoff run signoff/bbf_eco.toml --record``. The ECO
stages ran with the scripts of commit 08e1294 and the sign-off run at
commit ed14301, whose only change is the sign-off configuration's
frozen table. The change restarts the blanking of
a bunch that is re-injected while it blanks (specification, section 8).

.. image:: img/r17_eco_region_lane0.png
   :width: 600

The picture shows the ECO region of lane 0 (white frame) under the row
of SRAMs, with Metal1 in grey and the added cells in red. The regions of
lanes 1 and 2 are in ``img/r17_eco_region_lane1.png`` and
``img/r17_eco_region_lane2.png``.

2. Patch
========

Synthesis of the patched RTL took a minute. The gate patch simulated the
routed base netlist and the new netlist from the same 8,192 random states
and found 42 of the 4,008 registers changed, ``write_word[31:18]`` of
each lane. Each lane's registered ``flag`` selects every changed bit, so
each countdown bit got an ``sg13g2_mux2_1`` and each step bit an
``sg13g2_nor2b_1`` in front of its old input. No flip-flop was added, so
no clock leaf or scan chain changed.

::

   patch_netlist: 42 of 4008 registers change
   patch_netlist: 42 cells to add (lane 0 14, lane 1 14, lane 2 14), 42 register inputs rewired, 0 dead cells to remove
   apply_patch: 6 select buffers added
   apply_patch: 48 cells placed, 5885 fill cells cleared, 0 placed outside the ECO regions
   apply_patch: 103 nets to route again
   apply_patch: 0 routing violations, 0 antenna nets

The select of each lane drives its 14 new loads through two
``sg13g2_buf_4``, so that it keeps within Liberty's fanout of 8. The
incremental route found 8 nets over the antenna ratio and then 4, and
two rounds of repair added 32 diodes. The stage took 23 minutes.

3. Counts
=========

``eco/count.py`` compared the ECO database with the base database.

::

   instances    logic    fill   total   limit
   added           80     268     348     150
   removed          0     291     291       -
   moved            0       0       0     300
   resized          0      28      28       -

The 80 logic instances are 27 ``sg13g2_mux2_1``, 15 ``sg13g2_nor2b_1``,
6 ``sg13g2_buf_4`` and 32 antenna diodes. The limits are judged on logic
instances, since the refill around each new cell renames the fill in
its row. Sign-off's frozen check counted 48 cells added (the gates and
buffers, without diodes and fill), 0 moved, 0 removed and 0 resized,
and 147 nets rerouted. It found no change in ports, clock tree,
placement, pins, pin order or outline.

4. Timing before and after
==========================

The table gives the slot-state paths of the lane with the least margin
(lane 2) at the corner that binds. The paths are the SRAM 2 read into
its register (read), the slot-state update into the ``write_word``
register (update), ``write_word`` into the SRAM 2 write data
(write_data) and ``write_index`` into its write address
(write_address).

===========================================  ==========  ==========  ==========
Path, lane 2                                 Base        ECO         Change
===========================================  ==========  ==========  ==========
SRAM 2 read register, setup, slow            +1.363 ns   +1.363 ns   0
Slot update to ``write_word``, setup, slow   +1.522 ns   +0.985 ns   -0.537 ns
Slot update to ``write_word``, hold, fast    +0.219 ns   +0.303 ns   +0.084 ns
``write_word`` to SRAM 2 data, setup, slow   +3.246 ns   +3.241 ns   -0.005 ns
``write_word`` to SRAM 2 data, hold, fast    +0.075 ns   +0.077 ns   +0.002 ns
``write_index`` to SRAM 2 address, setup     +4.177 ns   +4.166 ns   -0.011 ns
===========================================  ==========  ==========  ==========

The update paths lose 0.47 to 0.56 ns at the slow corner through the new
gate and buffer, and keep at least 0.985 ns.

The report of ``make eco-report`` gives every lane at both corners.
Flow is the base on the flow's own extraction, and base and ECO are on
sign-off's extraction.

::

   
   Lane  Path           Corner Check      Flow     Base      ECO   Change
   0     read           fast   hold      1.916    1.916    1.916   +0.000
   0     read           fast   setup     5.831    5.831    5.831   +0.000
   0     read           slow   hold      5.461    5.461    5.462   +0.001
   0     read           slow   setup     1.521    1.521    1.521   +0.000
   0     update         fast   hold      0.247    0.247    0.298   +0.051
   0     update         fast   setup     6.440    6.440    6.267   -0.173
   0     update         slow   hold      0.700    0.700    0.832   +0.132
   0     update         slow   setup     3.804    3.804    3.335   -0.469
   0     write_address  fast   hold      0.218    0.218    0.218   +0.000
   0     write_address  fast   setup     6.707    6.707    6.705   -0.002
   0     write_address  slow   hold      0.715    0.715    0.715   +0.000
   0     write_address  slow   setup     4.271    4.271    4.263   -0.008
   0     write_data     fast   hold      0.065    0.065    0.065   +0.000
   0     write_data     fast   setup     6.929    6.929    6.926   -0.003
   0     write_data     slow   hold      0.172    0.172    0.172   +0.000
   0     write_data     slow   setup     4.932    4.932    4.920   -0.012
   1     read           fast   hold      1.982    1.982    1.981   -0.001
   1     read           fast   setup     5.762    5.762    5.762   +0.000
   1     read           slow   hold      5.597    5.597    5.584   -0.013
   1     read           slow   setup     1.371    1.371    1.371   +0.000
   1     update         fast   hold      0.235    0.235    0.291   +0.056
   1     update         fast   setup     6.091    6.091    5.892   -0.199
   1     update         slow   hold      0.665    0.665    0.803   +0.138
   1     update         slow   setup     3.063    3.063    2.507   -0.556
   1     write_address  fast   hold      0.293    0.293    0.292   -0.001
   1     write_address  fast   setup     6.586    6.587    6.585   -0.002
   1     write_address  slow   hold      0.885    0.885    0.884   -0.001
   1     write_address  slow   setup     4.090    4.090    4.083   -0.007
   1     write_data     fast   hold      0.051    0.051    0.057   +0.006
   1     write_data     fast   setup     6.779    6.779    6.777   -0.002
   1     write_data     slow   hold      0.157    0.157    0.177   +0.020
   1     write_data     slow   setup     4.586    4.586    4.578   -0.008
   2     read           fast   hold      1.934    1.934    1.934   +0.000
   2     read           fast   setup     5.764    5.764    5.764   +0.000
   2     read           slow   hold      5.505    5.505    5.506   +0.001
   2     read           slow   setup     1.363    1.363    1.363   +0.000
   2     update         fast   hold      0.219    0.219    0.303   +0.084
   2     update         fast   setup     5.473    5.473    5.291   -0.182
   2     update         slow   hold      0.621    0.621    0.854   +0.233
   2     update         slow   setup     1.522    1.522    0.985   -0.537
   2     write_address  fast   hold      0.275    0.275    0.278   +0.003
   2     write_address  fast   setup     6.629    6.629    6.628   -0.001
   2     write_address  slow   hold      0.846    0.846    0.856   +0.010
   2     write_address  slow   setup     4.177    4.177    4.166   -0.011
   2     write_data     fast   hold      0.075    0.075    0.077   +0.002
   2     write_data     fast   setup     6.249    6.249    6.250   +0.001
   2     write_data     slow   hold      0.195    0.195    0.203   +0.008
   2     write_data     slow   setup     3.246    3.246    3.241   -0.005
    No other path of the block
moved by more than a few picoseconds, and the worst slack of the block
is the same before and after.

The table's figures are the project's own session on sign-off's
extraction, with the kit's Liberty as the flow uses it. Sign-off itself
read +0.019 ns setup at worst where the flow read -0.092 ns (run r15),
and the cause is the Liberty, not the parasitics: the extracted SPEF of
the flow and sign-off's give the same slacks to the picosecond, and
sign-off times the standard cells with the flow platform's copy of the
slow Liberty (revision 0.1.3), where the flow reads the kit's
``libs.ref`` copy (revision 0.1.4). With the platform's copy, the
project's session also met setup. The staged-coefficient read of the
register bank therefore misses by 0.092 ns on the kit's newer Liberty.
That path is not in the ECO's cone, and the ECO leaves it unchanged.

5. Sign-off
===========

The sign-off run of the ECO revision passed.

::

   PASS  bench        14 of 14 items passed, 10 s
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  frozen       6 of 6 items passed, 209 s
   PASS  drc          3 of 3 items passed, 2007 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bbf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ===================  ===================
Figure                          r16 (base)           r17 (ECO)
==============================  ===================  ===================
Setup slack, worst              +0.019 ns            +0.019 ns
Hold slack, worst               +0.040 ns            +0.040 ns
DRC violations                  0                    0
IR drop                         0.83%                0.83%
Power                           97.14 mW             97.15 mW
Placed cells                    60,167               60,247
Wire length                     4,740,742 um         4,766,036 um
Mutants caught                  30 of 30             30 of 30
==============================  ===================  ===================

The bench ran the nine runs of the base and ``reinject`` on the ECO RTL,
with the ECO copy's cases. The equivalence check proved the final
netlist equal to the resynthesized patched RTL.

The own checks passed on the ECO database: insertion delay 2.622 ns,
every SRAM clock lead within 0.6 to 0.9 ns, port register skew 0.151 ns,
10 of 10 scan chains and 6 of 6 control outputs after reset.

6. Failed attempts
==================

The stage needed three attempts on the same base database.

- The first ran ``repair_design`` over the whole block after the patch,
  which stopped with EST-0104 (extracted and estimated parasitics mixed),
  and its Tcl errors did not stop the Python script. The new cells were
  then locked with the rest, legalization moved none of them
  (DPL-0033), and detailed routing found no access point on them. It
  was stopped. The select is now buffered by the script, and every Tcl
  error ends the stage.
- The second cleared fill in the ECO regions only. The antenna repair
  then had no free site for its diodes along the rerouted nets and
  legalization failed (DPL-0036). All fill now gives way before detailed
  routing and is placed again at the end.
- The first sign-off run of the third database failed one item of the
  frozen check, because its configuration excepted the fill, and sign-off
  does not count fill as a change. The exception was removed, and the run
  was stopped during DRC and repeated in full (section 5).

The hand-off SDC of both revisions loaded in a session without the
sign-off tool's helper and gave the project SDC's port slacks within
0.4 ps, setup at the slow corner and hold at the fast corner (309 slacks
in functional mode, 260 in shift mode). A first version, which took the
mean clock arrival, differed by up to 116 ps and failed that check.
