..
   =====================================================================
   r27_area_recovery.rst : helpers flattened in synthesis, placed once
   =====================================================================

==============================================================
r27: carry-save helpers flattened in synthesis, placement only
==============================================================

1. Run
======

The base revision was synthesized and placed with eight threads at
commit b864b7f and stopped after the tree stage had started, once the
placed timing was read. The run takes the three changes of release 1.3
together:

- Synthesis flattens ``bbf_csa_tree``, ``bbf_booth_rows`` and
  ``bbf_slot_update`` into the modules that use them before any
  optimization (design review, finding C7).
- The sequencer compares an event that arms in the same cycle by its
  bucket number, 3 x read_index + lane, so the multiply by 683 leaves the
  ``bucket_hit`` cycle.
- The register bank registers each lane's E3 gain beside the table.

2. Synthesis
============

``make synth-units`` synthesized the release 1.2 RTL (run r24) and run
r25's RTL with the helpers kept apart, as their own synthesis did, and
gives both totals to the square micron. The table compares them with
this run's netlist.

====================================  ============  ============  ============
Figure                                r24           r25           r27
====================================  ============  ============  ============
Synthesized area                      690,994 um2   631,591 um2   564,297 um2
Logic cells, buffers and ties aside   40,610        36,347        31,750
Tie cells                             8,642         6,734         5,459
Flip-flops                            4,681         4,681         4,459
Scan-inserted cell area               751,278 um2                 619,866 um2
Starting utilization, locked core     54.38%                      50.99%
====================================  ============  ============  ============

By unit, the FIR of each lane fell from 98,700 to 72,763 um2 and the gain
and clamp stage from 54,191 to 37,233 um2, tie cells included. Section
4 gives the table by unit and the constant pins by source.

3. Placement
============

Placement timing, slow corner, functional setup, before the tree:

======================  ============  ============
Liberty revision        r24           r27
======================  ============  ============
0.1.4 (flow)            +0.464 ns     -0.246 ns
0.1.3 (stage timing)                  -0.164 ns
======================  ============  ============

One endpoint failed, ``u_sequencer.bucket_hit[1]``. Global placement
put the event registers at their pins in the east half of the north
band and the bunch counter at its west end, beside the lanes' input
registers. The compare was placed by the event registers, so the path
ran from ``state_run`` at x = 327 um through the read index to the
compare at x = 2,166 um and back to ``bucket_hit`` at x = 301 um:

::

   u_sequencer.state_run$_DFF_PN0_/Q                0.485
   _65933_/Y (sg13g2_o21ai_1, x = 2,166 um)         6.186
   wire16883 to wire16892, ten repeaters            7.631
   u_sequencer.bucket_hit[1]$_DFF_PN0_/D            8.152   slack -0.246

The next endpoints were the gain registers in the register bank
(``u_regbank.gain[38]``, +0.572 ns) and lane 1's clamp count (+0.67 ns).

.. image:: img/r27_placed.png
   :width: 600

4. Area by unit
===============

The rows below give one lane; the other two are equal. Area includes
each unit's tie cells. In r27 the products, their rows and the tap sum
are one module for the mapper, so their area falls under the FIR's own
row.

======================================  ==========  ==========  ==========
Unit                                    r24         r25         r27
======================================  ==========  ==========  ==========
FIR products and rows (each lane)       56,607      36,804
FIR tap-sum tree (each lane)            15,590      15,590
FIR registers, final add (each lane)    26,503      26,546      72,763
Gain and clamp (each lane)              54,191      54,191      37,233
Slot state (each lane)                  18,276      18,276      17,632
Coefficient sets (each lane)            13,011      13,011      13,011
Rescaler (each lane)                    5,900       5,900       5,900
History wrapper (each lane)             5,285       5,285       5,358
SRAM tie cells (each lane)              5,675       5,675       5,675
Detector (each lane)                    1,232       1,232       1,232
Register bank                           66,393      66,393      69,134
Sequencer                               11,742      11,617      12,760
Bridge                                  5,726       5,726       5,726
Reset synchronizers and ports           320         320         320
======================================  ==========  ==========  ==========

Constant pins, each of which gets a tie cell, by source:

========================================  =======  =======  =======
Source                                    r24      r25      r27
========================================  =======  =======  =======
Flip-flops without reset (RESET_B)        3,293    3,293    3,071
SRAM masks, test, delay and other pins    2,346    2,346    2,346
FIR product rows and tap sum              1,926    0        0
Gain multiply rows                        987      987      0
Flip-flop data inputs                     80       98       2
Other logic                               0        0        30
Output ports (``scan_out``)               10       10       10
========================================  =======  =======  =======

The 80 registers with a constant data input in r24 are the 36 product
carry bits of finding C10 (``product_carry_q[1:0]`` of every tap), 6
tap-sum carry bits (``carry_row_e4[1:0]``), 6 carry bits of the gain
product (``carry_row_e6[1:0]``), the 10 bits of each lane's slot-state
write word that carry the oldest sample, which is zero below eight
taps, and the first stage of both reset synchronizers. Synthesis kept
them because each constant came from another module. In r27 only the
two synchronizer stages remain, whose input is a constant 1 by design.
No register has an unloaded output in any of the three netlists. A
further 144 flip-flops, 48 a lane, left the netlist as copies of the
rows' sign bits, which synthesis now merges, and the 48 E3 gain
registers moved from the lanes to the register bank.

The 30 constant pins under other logic are the oldest sample's field of
the history wrapper's write data, which the wrapper still receives as a
constant from the lane.

5. Outcome
==========

The area targets are met at synthesis. The bucket compare's placement
is a floorplan fault, and commit a6d88cf fixes the event registers
beside the counter for global placement (run r28).
