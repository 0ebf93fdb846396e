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
buffers and 9 antenna diodes in the three ECO regions and along the
rerouted nets, and it moves no other cell (run r34).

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
``REV_MODE_CORNER.lib``    Liberty timing abstract of each mode (``func``,
                           ``shift``) and corner (``slow``, ``typ``,
                           ``fast``), six for each revision (section 8)
``REV.v``                  final Verilog netlist, scan stitched
``REV_pg.v``               the same netlist with supply pins, for the chip's LVS
``REV_slow.spef`` and so   extracted parasitics at each corner
on
``REV_func.sdc``,          functional and shift mode constraints, each one
``REV_shift.sdc``          file with the clock arrivals as numbers
=========================  ===================================================

The corners are slow (1.08 V, 125 C, capacitance times 1.12), typical
(1.20 V, 25 C, nominal) and fast (1.32 V, -40 C, capacitance times 0.88).

Release 1.2 is commit dcc8543. Run record r26, section 7, gives the
SHA-256 of each view of both revisions as its release run wrote them.
They equal the views of development run r24 (commit bb7cf79). Release
1.1 is commit 7115f38, and record r20, section 7, gives its sums.
Release 1.0 (commit bd68953, record r19) had one Liberty view a corner,
which section 8 replaces.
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
``clk`` insertion delay, slow              2.252         2.252
``clk`` mean arrival, slow                 1.791         1.791
``clk`` mean arrival, fast                 0.774         0.774
``clk`` late arrival, slow (max budgets)   1.902         1.903
``clk`` early arrival, fast (min budgets)  0.722         0.722
``hclk`` mean arrival, slow                0.603         0.603
``hclk`` mean arrival, fast                0.246         0.246
``hclk`` late arrival, slow                0.641         0.641
``hclk`` early arrival, fast               0.229         0.229
Port register skew, ``clk``, slow          0.099         0.101
=========================================  ============  ============

The figures come from run r34. The ECO revision keeps the base clock
tree, and in run r34 its arrivals are within 0.002 ns of the base's;
the register nearest the mean arrival, which gives the late arrival,
is another one in the ECO revision.

The hand-off SDC propagates both clocks on its own, with no flag of the
flow. It was read in an STA session that never loaded the sign-off
tool's Tcl helper and set no variable of the flow, and its port slacks were compared with those
of the project's SDC on the same database and SPEF: setup at the slow
corner and hold at the fast corner. For both revisions and both modes
the largest difference was 0.4 ps in run r34 (309 slacks in functional
mode, 260 in shift mode), which is the rounding of the written numbers.
In run r24 the base revision's comparison was also made on sign-off's
own extraction, with the same result. With the mean arrival
in place of the reference register's late and early arrival, the same
comparison differed by 116 ps (core ports, setup) and 54 ps (core ports,
hold), which is why the copy takes the latter.

The block's internal paths keep a setup margin at the slow corner in
both revisions, on both revisions of the standard-cell Liberty (run
r34). The table gives the worst slacks with sign-off's extraction, the
SDC's 5% derates and its uncertainties.

=================================  ============  ============
Worst slack, ns                    Cells 0.1.3   Cells 0.1.4
=================================  ============  ============
Setup, functional, slow            +0.849        +0.739
Setup, shift, slow                 +3.723        +3.703
Hold, fast, both modes             +0.047        +0.019
Hold, slow, both modes             +0.181        +0.154
=================================  ============  ============

The figures are the lower of the two revisions of the block. The worst
setup path runs from the register bank's access address to the enable
of a gain-table clock gate, which is internal to the block. A chip that times the block flat with either cell revision
should see no internal violation with up to +0.739 ns of extra
uncertainty or extraction difference.

5. Resets
=========

``rst_n`` resets the core domain. It asserts asynchronously and is
released inside the block after two ``clk`` edges. ``hresetn`` resets
the AHB domain, and must be released in step with ``hclk``, as AHB-Lite
requires. Its release is timed against an 8 ns input budget.

A reset of one domain alone behaves as follows (interface specification,
section 2):

- A core reset alone returns every core register to its reset value,
  zeroes the kicks and drops any armed event. The bridge sees the
  core's ready fall through its synchronizer and drops its request, so a
  transfer that the core has not yet acknowledged ends with ERROR, and
  every access ends with ERROR until ``STATUS.READY`` is 1 after the
  first history clear. The core performs no access while
  ``STATUS.READY`` is 0.
- An AHB reset alone abandons the transfer on the bus and leaves the core
  filtering with its present configuration. An access already handed to
  the core completes there, and no new access reaches the core until
  that handshake has finished.

``hresetn`` clears the bus outputs at once, and the bridge's phase and
the raising of its request at the next ``hclk`` edge. The flip-flops
that it clears at once feed no other flip-flop, and the AHB domain takes
no reset from ``rst_n``. A reset edge close to an ``hclk`` edge therefore
cannot load the bridge's request, holding registers, phase or read data
in part. An access that is not handed to the core before ``hresetn``
falls is dropped. A write is handed over at least one ``hclk`` edge
after its data is loaded, so the bus master may clear its outputs at
once at its reset.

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

With these feed points the sign-off runs read a static drop of 0.13%
(1.58 mV, on VSS) on the base revision, at 95.40 mW on the bench's
workload (run r34), within the block's planned 1.5%. The ECO revision reads the same.

7. Scan
=======

The block has ten chains. Chains 0 to 8 hold the core domain's
flip-flops and chain 9 the AHB domain's, so no chain mixes the clocks.
``scan_in[n]`` feeds chain n and ``scan_out[n]`` ends it. The ECO
revision adds no flip-flop, so its chains are those of the base. The
lengths are those of runs r33 and r34, whose netlist has 4,377 core flip-flops
against 4,599 in release 1.2.

=========  ======  ==============  ===============================
Chain      Clock   Flip-flops      Ports
=========  ======  ==============  ===============================
0 to 2     clk     487 each        ``scan_in[0:2]``, ``scan_out[0:2]``
3 to 8     clk     486 each        ``scan_in[3:8]``, ``scan_out[3:8]``
9          hclk    101             ``scan_in[9]``, ``scan_out[9]``
=========  ======  ==============  ===============================

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
25 MHz. ``test_mode`` passes ``rst_n`` straight through the core reset
synchronizer, ``scan_en`` opens the clock gates, and the SRAM enables
are held off. In functional operation ``scan_en``, ``test_mode`` and
``scan_in`` must be held low.

8. Timing abstract
==================

Each revision has six Liberty views, one for each mode and corner, named
``REV_MODE_CORNER.lib`` with a library of the same name and the cell
``bbf``. Each view's comment names the standard-cell Liberty files and
revisions that it was built from. The functional views carry every port
with a clocked budget in the functional SDC, and the shift views every
port with a clocked budget in the shift SDC, at that mode's clock
periods. The table lists the arcs.

=========  ========================================  =====  ==========================
Mode       Ports                                     Clock  Arcs
=========  ========================================  =====  ==========================
func       ``sample_*``, ``event_*``                 clk    setup, hold
func       ``kick_*``                                clk    clock to output, late and
                                                            early
func       ``hsel``, ``haddr``, ``htrans[1]``,       hclk   setup, hold
           ``hwrite``, ``hsize``, ``hwdata[15:0]``,
           ``hready``
func       ``hresetn``                               hclk   recovery, removal
func       ``hrdata``, ``hreadyout``, ``hresp``      hclk   clock to output
shift      ``scan_in[0:8]``                          clk    setup, hold
shift      ``scan_in[9]``                            hclk   setup, hold
shift      ``scan_out[0:8]``, ``kick_*``             clk    clock to output
shift      ``scan_out[9]``, ``hrdata``,              hclk   clock to output
           ``hreadyout``, ``hresp``
=========  ========================================  =====  ==========================

Every arc is measured on the final netlist with its SPEF. The timing uses
the mode's SDC up to its port budgets: the clocks, propagated, the case
analysis, the crossing bounds and the 5% derates (0.95 early, 1.05 late,
on cell and net delays alike). Every budget of the table's ports is set
to 0, so the slack at each port is an arc of the block. The setup and
recovery values are the period less the port's late slack, the hold and
removal values are the negated early slack, and the clock-to-output
values are the late and early arrivals at the port. Each arc is
measured for a rising and a falling port, and with the clock's delay
through the tree included, so each view has a clock pin with a real
latency, with no ideal clock behind it. The insertion delays of
``clk`` and ``hclk`` are given as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs for a chip's clock tree builder.

The tables are two-dimensional. The setup and hold tables are indexed by
the transition at the clock pin and at the data pin, and the
clock-to-output tables by the transition at the clock pin and the load
on the output. The index points are those of the standard cells' own
tables, between which the cells' delays are linear:

==========================  ==============================================
Axis                        Index points
==========================  ==============================================
Clock pin transition, ns    0.0186, 0.0966, 0.174, 0.3294, 0.6408
Data pin transition, ns     0.0186, 0.0966, 0.174, 0.3294, 0.6408, 1.263
Output load, pF             0.001, 0.0234, 0.039, 0.0648, 0.108, 0.18
==========================  ==============================================

Each index point is timed in a session of its own, which loads one
corner's cell and SRAM Liberty, one cell revision and that corner's SPEF
only (``flow/scripts/abstract_char.tcl``). With several corners loaded
in one session, a fast view can be given the slow corner's
clock-to-output delays, which would hide hold misses at the chip; the
check of the views times each corner's view against flat timing at that
corner alone. The transitions and the load are set before the first
timing. In a session that changed a
port's load or a clock transition after its first timing, some delays
of nets with parasitics kept their old values (a 0.15 pF load stayed in
place after 25 fF was set), and measuring a net's capacitance before its
load was set moved a clock-to-output delay by 0.02 ns.

A view cannot be more optimistic than the block's own timing at its
index points, and the margins below keep it so between them:

- Each point is timed with both standard-cell revisions, the kit's
  (0.1.4, which the flow reads) and the flow platform's (0.1.3, which
  sign-off reads). Each table entry is the later of the two for setup,
  hold and late delays, and the earlier for early delays.
- Each table gets a margin toward the safe side for linear
  interpolation, from the largest second difference along each axis.
  Every value is rounded outward to 0.01 ps.
- Each output has a late arc and an early arc. The early arc carries
  ``min_delay_flag``, and the two arcs carry different ``sdf_cond``
  strings, since a reader that finds two unconditional arcs between the
  same pins keeps only one. A timer then takes the late arc for max
  paths and the early arc for min paths.
- An input's capacitance is the port net's, wire and pins, with a range
  from half its pins' capacitance to the whole net. A driver into a
  lumped load is slower than into the same net's RC model, so the range
  starts below the pins. A driver of the pin is then slower in max paths
  and faster in min paths than it is on the real net.

The views also carry the limits that a chip's checks read. The data
inputs have a max transition of 1.263 ns and the clocks of 0.6408 ns,
the last index points. Each output has a max capacitance of 0.18 pF, the
last index point, which leaves its driving cell within its own limit.

The views leave out what a chip's timing cannot see through them: the
paths inside the block, the crossings between ``clk`` and ``hclk`` inside
the bridge, and the ports without a clocked budget in the mode, which
carry their capacitance alone. These are ``rst_n`` (bounded by
``set_max_delay``), ``scan_en`` and ``test_mode`` (held by case
analysis), ``scan_in`` in the functional mode (held low), ``scan_out``
in the functional mode and the functional inputs in the shift mode
(bounded by ``set_max_delay``). The inputs ``htrans[0]`` and
``hwdata[31:16]`` reach no cell, since every register is 16 bits wide
or less and ``htrans[1]`` alone tells an active transfer from an idle
one. The views carry no clock uncertainty, so the chip's own applies.
The arcs already carry the block's derates, so a chip that derates the
block's instance as well counts them twice, which is safe but
pessimistic by up to 5% of each clock-to-output delay. Setting the
instance's derate to 1.0 avoids that.

The table gives the result of the check on the release 1.1 views in run
r20, over both revisions, all three corners and both conditions. The
views of release 1.2 passed the same check in run r24, with 2,868
comparisons for each revision, no arc optimistic by more than 0.1 ps
and at most 0.094 ns of pessimism (``scan_in[9]``, shift setup, slow,
SDC). The two revisions
agree within 0.1 ps. No arc of either revision was optimistic. Each
figure is the flat slack less the view's slack, in ns, for the arc that
came nearest to flat timing (least pessimism) and for the one farthest
from it (most pessimism), with its port bit, corner and condition.

=====  ===============  =========  =====  ==========================================  =====  ======================================
Mode   Ports            Check      Least  Where                                       Most   Where
=====  ===============  =========  =====  ==========================================  =====  ======================================
func   sample           hold       0.012  ``sample_2[7]``, fast, slow transition      0.033  ``sample_0[3]``, slow, SDC
func   sample           setup      0.012  ``sample_0[9]``, fast, slow transition      0.071  ``sample_0[3]``, slow, SDC
func   event            hold       0.012  ``event_bucket[2]``, fast, slow transition  0.037  ``event_bucket[6]``, slow, SDC
func   event            setup      0.025  ``event_bucket[3]``, fast, slow transition  0.071  ``event_bucket[7]``, slow, SDC
func   kick             max delay  0.013  ``kick_0[4]``, fast, slow transition        0.026  ``kick_2[5]``, slow, SDC
func   kick             min delay  0.000  ``kick_2[7]``, fast, slow transition        0.026  ``kick_2[2]``, slow, SDC
func   AHB in           hold       0.011  ``hsize[1]``, fast, slow transition         0.032  ``haddr[11]``, slow, SDC
func   AHB in           setup      0.012  ``hwdata[8]``, fast, slow transition        0.091  ``haddr[10]``, slow, SDC
func   ``hresetn``      recovery   0.015  ``hresetn``, fast, slow transition          0.086  ``hresetn``, slow, SDC
func   ``hresetn``      removal    0.011  ``hresetn``, fast, slow transition          0.043  ``hresetn``, slow, SDC
func   AHB out          max delay  0.011  ``hrdata[9]``, fast, slow transition        0.030  ``hrdata[9]``, slow, slow transition
func   AHB out          min delay  0.000  ``hrdata[20]``, typ, slow transition        0.057  ``hrdata[9]``, slow, SDC
shift  kick             max delay  0.013  ``kick_0[4]``, fast, slow transition        0.026  ``kick_2[5]``, slow, SDC
shift  kick             min delay  0.000  ``kick_2[5]``, fast, slow transition        0.026  ``kick_2[2]``, slow, SDC
shift  AHB out          max delay  0.011  ``hrdata[9]``, fast, slow transition        0.030  ``hrdata[9]``, slow, slow transition
shift  AHB out          min delay  0.000  ``hrdata[20]``, typ, slow transition        0.057  ``hrdata[9]``, slow, SDC
shift  scan in          hold       0.012  ``scan_in[8]``, fast, slow transition       0.028  ``scan_in[7]``, slow, SDC
shift  scan in          setup      0.012  ``scan_in[5]``, fast, slow transition       0.070  ``scan_in[6]``, slow, SDC
shift  ``scan_in[9]``   hold       0.011  ``scan_in[9]``, fast, slow transition       0.029  ``scan_in[9]``, slow, SDC
shift  ``scan_in[9]``   setup      0.019  ``scan_in[9]``, fast, slow transition       0.089  ``scan_in[9]``, slow, SDC
shift  scan out         max delay  0.012  ``scan_out[4]``, fast, slow transition      0.031  ``scan_out[1]``, slow, slow transition
shift  scan out         min delay  0.000  ``scan_out[5]``, fast, slow transition      0.029  ``scan_out[3]``, slow, SDC
shift  ``scan_out[9]``  max delay  0.013  ``scan_out[9]``, fast, slow transition      0.026  ``scan_out[9]``, slow, slow transition
shift  ``scan_out[9]``  min delay  0.000  ``scan_out[9]``, fast, slow transition      0.053  ``scan_out[9]``, slow, SDC
=====  ===============  =========  =====  ==========================================  =====  ======================================

Every arc over 0.05 ns of pessimism is at the SDC's port driver, on a
setup or recovery arc or on the early clock-to-output arc of an
``hclk`` output, and the cause is the clock pin's capacitance range. The
capture clock of a setup or recovery check and the launch clock of an
early output path are both early paths, which the view drives into half
the clock net's capacitance, so the edge arrives earlier and sharper
than on the real net. The effect is largest on ``hclk``, whose net is
33 fF with 24 fF of wire. At the slow transition, where no pin has a
driver, every arc is within 0.045 ns of flat timing.

``make abstract-check`` compares every port bit of the six views of a
revision with flat timing of the final netlist on its SPEF, in both
modes and at all three corners (``VIEW=bbf_eco VIEW_BUILD=build/bbf_eco
VIEW_STAGE=7_final`` for the ECO revision). Both sessions set every
budget of the table's ports to 0. The flat session reads the SDC's
derates and each standard-cell revision in turn, and the lower of the
two slacks is compared. The view is timed in a wrapper with no derate,
since its arcs carry them. Each bit is compared under two conditions,
each timed in a session of its own:

=========  ================================================================
Condition  Ports
=========  ================================================================
SDC        every input driven by ``sg13g2_buf_2``, every output loaded
           with 25 fF, as in the block's SDC
Slow       every input, clocks included, with a 0.5 ns transition, every
           output loaded with 0.15 pF
=========  ================================================================

The check fails on any arc of a view that is more optimistic than flat
timing by more than 1 ps, on any port bit with no path in either session
other than the 17 inputs that reach no cell, on a missing view or report,
and on a line that it cannot parse. It writes its table to
``build/REV/reports/abstract_check.txt``. ``make signoff`` runs it for
both revisions once their views are built.

9. What was not checked
=======================

- The block was not simulated or timed in a chip. The chip's drop on its
  TopMetal2 grid and the block's share were not analysed together.
- Shift mode was timed and each chain was flushed in simulation, but no
  test patterns were generated and no fault coverage was measured.
- The Liberty views were read only by the OpenSTA timer inside OpenROAD.
  They were compared with flat timing bit by bit at the two port
  conditions of section 8. At other transitions and loads within their
  tables their safety rests on the margins described there, and no
  chip was timed on them.
- The ECO revision's re-injection rule was checked against the reference
  model in the bench, and its netlist was proved equivalent to its RTL. It
  was not run on the FPGA processor, which keeps the base behaviour.
- Reset edges inside a setup window were simulated on the bridge's
  netlist, with each flip-flop taking its old or new value, around a
  model of the core's side of the handshake, with a master that holds
  its outputs and with one that clears them at once
  (``make check-reset-cross`` and ``make check-reset-cross-async``).
  Short core resets across a register write and core resets across a
  write's address phase were simulated on the whole block's RTL
  (``make check-short-reset`` and ``make check-address-reset``). None of
  them ran on the final netlist.
- Antenna ratios were measured on each revision's GDS with the kit's
  deck, the SRAMs' own metal and gates included, in a copy that counts a
  driver or diode only from the metal that joins it (``make
  check-antenna-strict``). Every net into or out of an SRAM was under
  the ratio in run r34, but one gate inside the block was not: the
  enable of lane 0's active-coefficient clock gate, at 200.5 against
  200 from Metal4 up. The block's ports were not measured with the
  chip's wires on them.
