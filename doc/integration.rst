..
   =====================================================================
   integration.rst : notes for the chip integrator
   =====================================================================

==============================
Magelang-BBF integration notes
==============================

1. Hand-off views
=================

Each revision (base and ECO) is delivered as the views below, built by
``make handoff`` from the checkout.

==========================  ==================================================
View                        Content
==========================  ==================================================
GDS                         the routed block, streamed with KLayout
LEF                         abstract with pins, obstructions and supply pins
Liberty                     timing abstract, one file a corner
Netlist                     the final Verilog netlist, scan stitched
SPEF                        extracted parasitics, one file a corner
SDC                         the functional and shift constraints
==========================  ==================================================

2. Placement in the chip
========================

The chip carries three copies of the block, one per plane. Samples enter
on the west edge and kicks leave on the east edge, each at its lane's
band, so the copies can be stacked with their kick outputs toward the
kicker drivers. The AHB slave, its clock and the timing event enter on
the north edge, and the scan ports on the south edge.

The block's supply pins are its TopMetal1 straps. TopMetal2 is left
empty for the chip's grid, which should cross the TopMetal1 straps and
feed them by vias at each crossing.

3. Clocks and resets
====================

``clk`` enters at the centre of the north edge. The core-clock insertion
delay is at most 2.7 ns at the slow corner, so the port registers of the
three copies stay aligned when the chip balances the three clock pins
against each other. Port budgets count from the mean clock arrival at the
port registers.

The hand-off constraints count the port budgets from the mean clock
arrival at the port registers, which the sign-off tool's ``sdc.tcl``
measures on the loaded layout. A chip flow without that file must set
the arrival itself. In run r15 the mean arrival at the slow corner was
1.914 ns for ``clk`` and 0.722 ns for ``hclk``.

``hclk`` is asynchronous to ``clk``. ``hresetn`` must be released in step
with ``hclk``, as AHB-Lite requires, and its release is timed against an
8 ns input budget. ``rst_n`` is asynchronous and is synchronized inside
the block. At power-up both resets must be asserted together.

4. Power
========

The specification's limit of 2.5% static IR drop on each rail is shared
between the block and the chip, because their drops add. The block plans
1.5% of the supply with its rails fed at modelled TopMetal2 crossings,
and leaves 1.0% to the chip's grid down to the block's TopMetal1 pins.

The sign-off IR-drop check assumes the chip grid in the table below. Each
crossing of a modelled TopMetal2 strap with a TopMetal1 strap of the same
net is one ideal feed point. A chip grid with a wider strap pitch than
this must be checked again with its own feed points.

===========================  ==============================================
Item                         Assumed chip grid
===========================  ==============================================
TopMetal2 direction          horizontal, across the block's TopMetal1 straps
Strap pitch, each net        100 um
VDD straps                   25 um above the core's lower edge, then every 100 um
VSS straps                   75 um above the core's lower edge, then every 100 um
Feed points                  64 TopMetal1 straps x 16 crossings on each net
===========================  ==============================================

The feed points are generated from the floorplan (``make power-sources``)
into the sign-off configuration, and ``make check-power-sources``
confirms that they match the current straps. With these feed points the
sign-off run of r15 read a static drop of 0.83% (10.0 mV) at 97.1 mW on
the bench's workload, within the block's planned 1.5%.

5. Test
=======

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
25 MHz. ``test_mode`` passes ``rst_n`` straight through both reset
synchronizers. The block has ten chains, chains 0 to 8 in the core
domain and chain 9 in the AHB domain.
