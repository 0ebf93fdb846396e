..
   =====================================================================
   integration.rst : notes for the chip integrator
   =====================================================================

==============================
Magelang-BBF integration notes
==============================

1. Revisions
============

The block is delivered in two revisions with the same outline, pins,
clock tree and power grid. The base revision ``bbf`` behaves as the
present FPGA processor. The ECO revision ``bbf_eco`` differs in one
behaviour: a bunch that is re-injected while it is still blanking
restarts its countdown at ``BLANK_TURNS`` and its gain step at 0
(interface specification, section 3.4). In the base revision such a
re-injection leaves the blanking to run out. Every other behaviour, the
register map and the timing budgets are the same in both.

The ECO revision was made on the routed database of the base revision
by a script (design specification, section 8). It adds 42 gates, 6
buffers and 32 antenna diodes in the three ECO regions and along the
rerouted nets, and it moves no other cell.

2. Hand-off views
=================

``make handoff`` builds the views of both revisions from the checkout.
Each revision's views are in its own folder, named after the revision
(``REV`` is ``bbf`` or ``bbf_eco``). The cell name is ``bbf`` in both.

=========================  ===================================================
File                       Content
=========================  ===================================================
``REV.gds``                the routed block, streamed with KLayout
``REV.lef``                abstract with pins, obstructions and the TopMetal1
                           supply pins
``REV_slow.lib`` and so    Liberty timing abstract at the slow, typical and
on                         fast corners, each written in a session of its own
``REV.v``                  final Verilog netlist, scan stitched
``REV_pg.v``               the same netlist with supply pins, for the chip's LVS
``REV_slow.spef`` and so   extracted parasitics at each corner
on
``REV_func.sdc``,          functional and shift mode constraints, each one
``REV_shift.sdc``          file with the clock arrivals as numbers
=========================  ===================================================

The corners are slow (1.08 V, 125 C, capacitance times 1.12), typical
(1.20 V, 25 C, nominal) and fast (1.32 V, -40 C, capacitance times 0.88).

Release 1.0 is commit bd68953. Run record r19, section 6, gives the
SHA-256 of each view of both revisions as that release run wrote them.
The GDS and SPEF carry the time they were written, so a rebuild gives
other sums for those two and the same sums for every other view;
``flow/scripts/gds_compare.py`` compares two GDS files with their dates
set aside.

3. Pins
=======

The LEF abstract is the reference for pin shapes and places. The table
gives each pin group by edge, with its layer and its span along the
edge, from the lower or left end of the die (2,437.92 x 1,625.40 um).

=====  ===================  =======  ======  ===================
Edge   Pins                 Layer    Count   Span (um)
=====  ===================  =======  ======  ===================
West   ``sample_2``         Metal3   10      122.64 to 145.32
West   ``sample_1``         Metal3   10      598.92 to 621.60
West   ``sample_0``         Metal3   10      1,071.84 to 1,094.52
West   ``sample_fiducial``  Metal3   1       1,525.44
East   ``kick_2``           Metal3   12      120.12 to 148.26
East   ``kick_1``           Metal3   12      596.40 to 624.54
East   ``kick_0``           Metal3   12      1,069.32 to 1,097.04
North  AHB inputs           Metal4   53      484.32 to 634.08
North  ``hclk``             Metal4   1       636.96
North  AHB outputs          Metal4   34      639.84 to 734.88
North  ``clk``, ``rst_n``   Metal4   2       1,217.28 and 1,220.16
North  ``event_*``          Metal4   12      1,812.48 to 1,844.16
South  ``scan_in``,         Metal4   20      42.24 to 2,360.64
       ``scan_out``
South  ``scan_en``,         Metal4   2       1,217.28 and 1,220.16
       ``test_mode``
=====  ===================  =======  ======  ===================

The AHB inputs are ``hresetn``, ``hsel``, ``htrans``, ``hwrite``,
``hsize``, ``haddr``, ``hready`` and ``hwdata``, in that order from the
west. The outputs are ``hrdata``, ``hreadyout`` and ``hresp``. The chip
carries three copies of the block, one per plane, so samples enter on
the west edge and kicks leave on the east edge at their lane's band, and
the copies can be stacked with their kick outputs toward the kicker
drivers.

4. Clocks
=========

``clk`` enters at the centre of the north edge and ``hclk`` in the west
half of it. The two clocks are asynchronous. The core clock's insertion
delay is held under 2.7 ns at the slow corner, so the port registers of
the three copies stay aligned when the chip balances their clock pins.

The port budgets of the specification count from the clock's arrival at
the block's registers. The hand-off SDC gives that arrival as numbers:
the late arrival at the slow corner for the max budgets and the early
arrival at the fast corner for the min budgets, both at the register
nearest the mean arrival of the clock's registers. The table gives the
figures of both revisions. Insertion delay is the own clock check's, on
the slow-corner SPEF of the hand-off views.

=========================================  ============  ============
Figure, ns                                 ``bbf``       ``bbf_eco``
=========================================  ============  ============
``clk`` insertion delay, slow              2.622         2.622
``clk`` mean arrival, slow                 1.913         1.916
``clk`` mean arrival, fast                 0.831         0.832
``clk`` late arrival, slow (max budgets)   2.029         2.034
``clk`` early arrival, fast (min budgets)  0.777         0.776
``hclk`` mean arrival, slow                0.721         0.721
``hclk`` mean arrival, fast                0.294         0.294
``hclk`` late arrival, slow                0.765         0.765
``hclk`` early arrival, fast               0.275         0.275
Port register skew, ``clk``, slow          0.152         0.151
=========================================  ============  ============

The figures come from runs r16 and r17. The ECO revision keeps the base
clock tree, and its arrivals differ by a few picoseconds because the
whole block was extracted again.

The hand-off SDC was read in an STA session that never loaded the
sign-off tool's Tcl helper, and its port slacks were compared with those
of the project's SDC on the same database and SPEF: setup at the slow
corner and hold at the fast corner. For both revisions and both modes
the largest difference was 0.4 ps (309 slacks in functional mode, 260 in
shift mode), which is the rounding of the written numbers. On the base
revision the comparison was also made on sign-off's own extraction, with
the same result. With the mean arrival
in place of the reference register's late and early arrival, the same
comparison differed by 116 ps (core ports, setup) and 54 ps (core ports,
hold), which is why the copy takes the latter.

5. Resets
=========

``rst_n`` resets the core domain. It asserts asynchronously and is
released inside the block after two ``clk`` edges. ``hresetn`` resets
the AHB domain, and must be released in step with ``hclk``, as AHB-Lite
requires. Its release is timed against an 8 ns input budget.

A reset of one domain alone behaves as follows (interface specification,
section 2):

- A core reset alone returns every core register to its reset value,
  zeroes the kicks and drops any armed event. The AHB side of the
  handshake is reset too, so a transfer that the core has not yet
  acknowledged ends with ERROR, and every access ends with ERROR until
  ``STATUS.READY`` is 1 after the first history clear.
- An AHB reset alone abandons the transfer on the bus and leaves the core
  filtering with its present configuration. An access already handed to
  the core completes there, and no new access reaches the core until
  that handshake has finished.

At power-up both resets must be asserted together, each for at least two
cycles of its own clock.

6. Power
========

The block's supply pins are its TopMetal1 straps, at a pitch of 37.8 um.
TopMetal2 is left empty for the chip's grid, which should cross the
TopMetal1 straps and feed them by vias at each crossing.

The specification's limit of 2.5% static IR drop on each rail is shared
between the block and the chip, because their drops add. The block plans
1.5% of the supply with its rails fed at modelled TopMetal2 crossings,
and leaves 1.0% to the chip's grid down to the block's TopMetal1 pins.
The sign-off IR-drop check assumes the chip grid in the table below. Each
crossing of a modelled TopMetal2 strap with a TopMetal1 strap of the same
net is one ideal feed point. A chip grid with a wider strap pitch must be
checked again with its own feed points.

===========================  ==============================================
Item                         Assumed chip grid
===========================  ==============================================
TopMetal2 direction          horizontal, across the block's TopMetal1 straps
Strap pitch, each net        100 um
VDD straps                   25 um above the core's lower edge, then every 100 um
VSS straps                   75 um above the core's lower edge, then every 100 um
Feed points                  64 TopMetal1 straps x 16 crossings on each net
===========================  ==============================================

With these feed points the sign-off runs read a static drop of 0.83%
(9.98 mV) on each revision, at 97.14 mW (base, run r16) and 97.15 mW
(ECO, run r17) on the bench's workload, within the block's planned 1.5%.

7. Scan
=======

The block has ten chains. Chains 0 to 8 hold the core domain's
flip-flops and chain 9 the AHB domain's, so no chain mixes the clocks.
``scan_in[n]`` feeds chain n and ``scan_out[n]`` ends it. The ECO
revision adds no flip-flop, so its chains are those of the base.

=========  ======  ==============  ===============================
Chain      Clock   Flip-flops      Ports
=========  ======  ==============  ===============================
0, 1       clk     437 each        ``scan_in[0:1]``, ``scan_out[0:1]``
2 to 8     clk     436 each        ``scan_in[2:8]``, ``scan_out[2:8]``
9          hclk    82              ``scan_in[9]``, ``scan_out[9]``
=========  ======  ==============  ===============================

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
25 MHz. ``test_mode`` passes ``rst_n`` straight through both reset
synchronizers, ``scan_en`` opens the clock gates, and the SRAM enables
are held off. In functional operation ``scan_en``, ``test_mode`` and
``scan_in`` must be held low.

8. Timing abstract
==================

The Liberty abstract was compared with flat timing of the final netlist
on its SPEF at each corner. Both sessions used the same plain
constraints, the clocks with every port budget at 0, so each slack is an
arc of the block: the input slacks are the period less the setup time
(or the hold time), and the output slacks are the period less the clock
to output (or the clock to output at hold).

The table gives the base revision's arcs. The ECO revision's agree with
them within 1 ps, since the ECO touches no path to a port.

========  ======  ======  ==========  ==========  ==========
Ports     Check   Corner  Flat        Abstract    Difference
========  ======  ======  ==========  ==========  ==========
sample    setup   slow    8.950       9.072       +0.122
sample    hold    slow    -1.449      -1.358      +0.091
kick      setup   slow    5.960       5.969       +0.008
kick      hold    slow    2.109       2.362       +0.254
AHB in    setup   slow    18.183      18.307      +0.124
AHB in    hold    slow    -0.173      -0.133      +0.041
AHB out   setup   slow    18.151      18.128      -0.023
AHB out   hold    slow    1.058       1.235       +0.177
sample    setup   typ     8.823       8.900       +0.077
kick      hold    typ     1.335       1.500       +0.165
sample    setup   fast    8.759       8.811       +0.052
sample    hold    fast    -0.651      -0.609      +0.042
kick      setup   fast    7.423       7.428       +0.005
kick      hold    fast    0.909       1.025       +0.116
AHB out   hold    fast    0.445       0.522       +0.076
========  ======  ======  ==========  ==========  ==========

A negative input hold slack with a budget of 0 is the hold time that the
port asks for, which the specification's budgets cover. The flat session
applies the SDC's 5% derates. Without them the input arcs agree exactly,
so the abstract's input arcs carry no derate, while its clock-to-output
arcs carry the late derate in both the max and the min arc. The abstract is therefore
optimistic on the inputs by the derate (up to 0.13 ns at the slow
corner) and on the output hold by up to 0.25 ns, and a chip timed on it
should keep that margin on the ports or be timed flat. The full tables
are in ``build/REV/reports/abstract``, written by ``make abstract-check``
(with ``VIEW=bbf_eco VIEW_BUILD=build/bbf_eco VIEW_STAGE=7_final`` for the
ECO revision).

The abstract leaves out what a top-level timing run cannot see through
it: the paths inside the block, the crossings between ``clk`` and
``hclk`` inside the bridge (bounded by ``set_max_delay`` in the block's
SDC), and the scan paths, since the views are written in functional mode.

9. What was not checked
=======================

- The block was not simulated or timed in a chip. The chip's drop on its
  TopMetal2 grid and the block's share were not analysed together.
- Shift mode was timed and each chain was flushed in simulation, but no
  test patterns were generated and no fault coverage was measured.
- The Liberty abstract was compared with flat timing on a few arcs only,
  at the block's own pins.
- The ECO revision's re-injection rule was checked against the reference
  model in the bench, and its netlist was proved equivalent to its RTL. It
  was not run on the FPGA processor, which keeps the base behaviour.
