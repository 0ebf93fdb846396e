..
   =====================================================================
   specification.rst : design specification, floorplan and clocking
   =====================================================================

==================================
Magelang-BBF design specification
==================================

1. Design
=========

Magelang-BBF (``bbf``) is a three-lane bunch-by-bunch feedback processor
for a top-up light source. The storage ring runs at 352 MHz with 1,296
buckets, and every bucket is corrected on every turn. The block runs its
core at 117.3 MHz (RF/3), so each lane takes one bunch per cycle and a
turn is 432 cycles per lane. The feedback chip carries three copies of
the block, one per plane, and this copy sits between the other two.

Each lane contains an injection detector, a history bank of three
two-port SRAMs, a rescaler, an FIR multiply-accumulate array, and a gain
and clamp stage. A shared sequencer holds the bunch counter, the event
arming and an AHB-Lite register bank. The block is hardened flat as one
level named ``bbf`` in IHP SG13G2.

The ports, registers and cycle behaviour are specified in the Magelang-BBF
interface specification. This document gives the structure, the
floorplan, the clocking and the budgets that the implementation is held
to.

2. Targets
==========

The targets below are the specification's. Setup is timed at the slow
corner (1.08 V, 125 C) with 5% on-chip variation, and hold at the slow and
fast corners.

=====================================  =====================================
Target                                 Value
=====================================  =====================================
Core clock ``clk``                     8.525 ns (117.3 MHz), 0.26 ns setup uncertainty
AHB clock ``hclk``                     20 ns (50 MHz), asynchronous, 0.6 ns setup uncertainty
Scan shift                             40 ns (25 MHz) on both clocks
Hold uncertainty                       0.05 ns
Sample input delay                     4.3 ns
Kick output delay                      3.8 ns
Timing-event input delay               3.4 ns
AHB input and output delays            8 ns and 9 ns
Sample-to-kick latency                 at most 9 core cycles
Core-clock insertion delay             at most 2.7 ns
Outline                                3:2 rectangle, 52% starting utilization
Signal routing                         Metal1 to Metal5
Power grid                             Metal5 and TopMetal1, TopMetal2 left to the chip
Static IR drop                         2.5% on each rail
=====================================  =====================================

3. Lane pipeline
================

3.1 Rank allocation
-------------------

The latency is nine ranks from the input register to the output register
inclusive, at every tap count. The allocation below is the one built.

======  ==========================================  ==============================================
Edge    Register                                    Work in the cycle before it
======  ==========================================  ==============================================
E0      input register (sample, valid, index)       SRAM read address latched by the SRAMs
E1      history read register, flag, shift k        SRAM access, magnitude and threshold compare
E2      rescaled history, SRAM 0 and 1 write data   arithmetic right shift of a flagged history
E3      products as carry-save rows, gain           TAPS multiplies of 10 by 16 bits, gain lookup
                                                    in the register bank
E4      tap sum as carry-save rows                  3:2 reduction of all product rows
E5      FIR sum (29 bits)                           one carry-propagate add
E6      gain product as carry-save rows             16 rows of the sum reduced in 3:2 levels
E7      gained and rounded value                    one carry-propagate add with rounding
E8      output register, clamp flag                 saturation to 12 bits and mask
E9      slot-state write data                       next countdown, step and clamp count
======  ==========================================  ==============================================

SRAM 0 and 1 are written at E3 from the E2 registers and SRAM 2 at E10
from the E9 registers. The E3 gain register of each lane sits in the
register bank beside the gain table, so the step's way to the table and
the gain's way back to the lane fall in separate cycles.

3.2 Stage budgets
-----------------

The core period is 8.525 ns. With 0.26 ns of setup uncertainty, a 5% late
derate on cells and wires and about 0.35 ns for a scan flip-flop's
clock-to-output and setup, a stage has about 7.5 ns of logic at the slow
corner. The multiplies leave their stage as two carry-save rows, so
no stage holds more than one carry-propagate add. The first placement
runs showed why: a product or the gain multiply with its own final adder
took 8.5 to 12 ns once placed.

The SRAM read is the binding path. The macro's clock-to-output is 6.6 ns
at the slow corner, and 6.9 ns with the 5% derate. That leaves 8.525 -
0.26 - 6.9 = 1.36 ns for the read wire and the setup of the E1 register.
The SRAM clock pins are clocked 0.6 to 0.9 ns ahead of the interface
registers (section 6), which adds that lead to the read path and takes it
from the write and address paths, whose logic is a single register.

3.3 Arithmetic widths
---------------------

=====================  =========================================
Value                  Width
=====================  =========================================
Sample, history        10 bits, two's complement
Coefficient            16 bits, two's complement
Product                26 bits, held as two 29-bit carry-save rows
FIR sum                29 bits
Gain                   16 bits, unsigned
Gained value           45 bits, rounded by 2^24 and shifted by 25
Kick                   12 bits, saturated
=====================  =========================================

At unity gain (``GAIN`` = 4096) and a single coefficient of 32767, a
sample step of 1 gives a kick step of 4. The shift of 25 was chosen so
that the 12-bit kick spans the 10-bit sample at that gain.

4. History bank
===============

Each lane owns three ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros of
685.49 by 219.77 um. Port A reads and port B writes at the bunch index.
The BIST inputs are tied inactive, the bit masks to all ones, and
``A_DLY`` and ``B_DLY`` to 1 in the SRAM wrapper. The word layout is given
in the interface specification, section 3.5. The macro's read data is
registered at E1 with no logic between.

5. Floorplan
============

5.1 Outline
-----------

The outline is a 3:2 rectangle. Its core is sized at RTL freeze so that
the standard cells of the scan-inserted netlist and the nine macros fill
52% of it. With a cell area A_c and the macro area A_m = 9 x 685.49 x
219.77 um2 = 1.356 mm2, the core area is (A_c + A_m) / 0.52. The first
estimate of A_c was 0.62 mm2, which gives a core of 3.80 mm2, or about
2,390 by 1,590 um.

The die is inset from the core by 10.08 um (21 sites) in x and 11.34 um
(3 rows) in y, and the core height h solves
1.5 h^2 + (3 x 11.34 - 2 x 10.08) h - A = 0 for a 3:2 die, rounded to
whole rows and sites. The outline was computed from the scan-inserted
netlist of the frozen RTL (section 9) in run r13, and the floorplan script
now holds it fixed. The script still prints the outline that the current
netlist would give, so a change of cell area shows against the fixed die.

The table gives the derivation at freeze and, for comparison, at run r08.

=====================================  ==================  ==================
Quantity                               Run r08             Run r13, freeze
=====================================  ==================  ==================
Standard cells, scan netlist           658,950 um2         663,160 um2
Macros                                 1,355,851 um2       1,355,851 um2
Core area at 52%                       3,874,618 um2       3,882,713 um2
Core                                   2,417.76 x          2,417.76 x
                                       1,602.72 um         1,602.72 um
Die                                    2,437.92 x          2,437.92 x
                                       1,625.40 um         1,625.40 um
Starting utilization                   51.99%              52.10%
=====================================  ==================  ==================

The die area is 2,437.92 x 1,625.40 um = 3,962,595 um2 (``die_area_um2``),
and it is a goal of the specification's limits from freeze on, at most
3,962,596 um2.

5.2 Lane bands
--------------

The die is divided into horizontal bands. The sequencer, the register
bank and the AHB bridge sit in a band along the north edge, under the AHB
and timing-event pins. Below it come the three lanes, lane 0 at the top.

Each lane's three SRAMs form one row. Their pin edge faces the lane's
logic, so each tap's multiplier sits under the pins of its history word.
The lane's input register sits at the west end of its band, under
``sample_L``, and its gain multiply, clamp and output register at the east end,
under ``kick_L``. Two vertical channels between the SRAMs of a row carry
the north-south traffic, because Metal5 is the only signal layer over a
macro. A placement strip under each SRAM's pin edge is kept for the read
registers and the hold buffers of the SRAM inputs.

An ``sg13g2_antennanp`` lies on the net of each SRAM input and of each
gate input that an SRAM output drives, within 20 um of the pin. The
SRAM's LEF states the metal inside the macro, up to 41% of the antenna
ratio at an address pin, but the router's antenna check and repair do
not add it to the routed wire, so a net into an SRAM can break the
kit's rule in the GDS while the router's check passes. The global route
stage adds the diodes before routing and again after its repairs
(``flow/scripts/macro_diodes.tcl``), and the ECO stage after its patch.

The bunch counter sits at the west end of the north band, beside the
lanes' input registers, and the event registers are placed with it, so
the wire from the ``event_*`` pins in the east half falls in the input
cycle, which holds no logic. Each cell joins the band of the register
that it feeds, so logic between a configuration register and a lane is
placed in the lane.

5.3 Pins
--------

Pins sit on the edges where the data flow needs them.

=====  ==============================================================
Edge   Pins
=====  ==============================================================
West   ``sample_L`` at lane L's band, ``sample_fiducial``
East   ``kick_L`` at lane L's band
North  AHB and ``hclk`` in the west half, ``clk`` and ``rst_n`` at the centre, ``event_*`` in the east half
South  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=====  ==============================================================

5.4 ECO region
--------------

The slot-state update of each lane sits beside the write port of SRAM 2.
That region is placed at no more than 60% local density from the first
floorplan, so that the ECO of section 8 can add cells there without
moving its neighbours.

6. Clocking
===========

The clock enters at the centre of the north edge. It runs in a trunk
through the sequencer band and down the two channels, then along each
lane band. The farthest register lies about 2.8 mm of wire from the pin.
The insertion delay budget at the slow corner is 2.7 ns to every
flip-flop and SRAM clock pin, and the plan is 2.4 ns. Leaves drive at
most 6 sinks (Liberty allows 8), which leaves room for ECO flip-flops.

The SRAM clock pins hang on the tree above the register leaves, so each
SRAM is clocked 0.6 to 0.9 ns before its address, write and read
registers. The macro asks 0.5 to 1.0 ns of input hold at the slow corner,
which a register's 0.33 ns clock-to-output cannot give on a balanced
tree. The early clock covers that hold and adds the same lead to the read
path.

Register groups that are written rarely (the gain table, the staged and
active coefficient sets and the configuration registers) sit behind
``sg13g2_slgcp_1`` clock gates, whose test enable is ``scan_en``.

7. Power
========

The grid has Metal1 rails under every cell row and TopMetal1 vertical
straps at a pitch of 37.8 um, joined by via stacks at each crossing. The
block's supply pins are the TopMetal1 straps. Metal5 straps cross the
SRAMs only, to reach their Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``), because Metal5 straps in the core would block the via stacks
to the other net's rails. TopMetal2 is left to the chip.

The specification's limit is 2.5% static drop on each rail. Because the
chip's drop adds to the block's, the block plans 1.5% with its supply fed
at modelled TopMetal2 crossings, and leaves 1.0% to the chip. The
integration notes give the crossing pitch that the block analysis
assumes.

8. Functional ECO
=================

The ECO revision restarts the countdown and resets the gain step of a
bunch that is re-injected while it is still blanking (interface
specification, section 3.4). The change lies in the slot-state update
beside the write port of SRAM 2 in each lane. Macros and the clock tree
stay frozen, at most 150 instances may be added and 300 moved, and new
flip-flops join existing clock leaves and scan chains. The ECO is a
script on the routed base database, proved equivalent to the changed RTL
and signed off again.

8.1 Method
----------

The base RTL, scripts and database stay as they are. The RTL change and
the model and testbench changes are patches in ``eco/``, which make
applies to a copy of the sources (``make eco-src``). The copy's generator
writes its cases again, and the ``reinject`` run is added. The ECO stages
then run on the signed-off base database:

=====================  ==================================================
Stage                  Work
=====================  ==================================================
``eco-synth``          the patched RTL synthesized with the base script
``eco-patch``          the changed registers found by simulating both
                       netlists from the same random states, and one gate
                       planned in front of each
``eco-final``          gates placed in the lane's ECO region, the select
                       repaired for fanout, incremental global and
                       detailed route, antenna repair and fill
``eco-gds``            the GDS streamed as for the base
=====================  ==================================================

Only the countdown and step bits of each lane's SRAM 2 write word change
(``write_word[31:18]``). The select of every changed bit is the lane's
registered ``flag``, so each countdown bit gets an ``sg13g2_mux2_1``
between its old input and ``BLANK_TURNS``, and each step bit an
``sg13g2_nor2b_1`` that forces it to 0. No flip-flop is added, so no
clock leaf or scan chain changes. ``eco/count.py`` counts the instances
added and moved against the base database, and sign-off's ``frozen``
check holds ports, clock tree, placement and pins.

8.2 Verification
----------------

The reference model takes the ECO rule behind a switch. The ``reinject``
run re-injects bunches at countdown 1, at the first blanking turn, in
mid-blanking, at a clamped step and at step 31, and once with a blanking
of one turn. It passes on the ECO RTL, and ``make check-eco-base``
requires it to fail on the base RTL on kicks alone. Of the base runs only
``inject`` re-injects a bunch (bucket 361 at countdown 1), so its cases
differ between the revisions. Every other run has the same cases in both.

9. RTL freeze
=============

The RTL is frozen at the files of commit 9496c61, the last RTL change,
which keeps both coefficient sets in the lanes (run r12). The outline of
section 5.1 was fixed from this netlist. From freeze on, an RTL change
needs a reason from a sign-off report, a finding of the design review or
a failing test, and is listed in the table below with that reason.
Coverage runs in continuous integration from freeze on, with the
specification's bars of 90% of lines and 90% of branches.

The ``gains`` run of the bench was added after freeze. It runs the bus
clock locked to the core clock (``+hclk_locked``), 4 ns after each core
edge, so that a bus write crosses in a fixed number of core cycles and
each gain-table write lands between two chosen bunches of one cluster.
It is the test that observes the cycle in which a bus write reaches the
gain table. In that run ``hclk`` has the core clock's period, not 20 ns.

The table lists the RTL changes made after freeze for release 1.2. The
reason for both is the sign-off timing of release 1.1 on the kit's newer
cell Liberty (revision 0.1.4), at the slow corner with sign-off's
extraction (record r21, section 1). The RTL change of the ECO revision
is a patch applied to a copy (section 8), and leaves the frozen files as
they are.

=====================================  ==========================  ==========================================
Change                                 Files                       Reason
=====================================  ==========================  ==========================================
Each lane registers its coefficient    ``bbf_coefficients.sv``,    The staged-coefficient read ran from the
read-back words, and a coefficient     ``bbf_regbank.sv``          register bank to a lane and back in one
read waits one more core cycle                                     cycle, 4.8 mm of wire, and missed by
                                                                   0.075 ns
The tap products are registered as     ``bbf_booth_rows.sv``,      The products were registered as whole
two carry-save rows, as section 3.1    ``bbf_fir.sv``              26-bit values, with their carry chain in
plans                                                              E3, and missed by 0.092 ns
=====================================  ==========================  ==========================================

The read-back registers add 96 flip-flops, which load in every cycle,
and the product rows 576. The useful skew that run r14 gave the tap
products' clocks is gone with the carry chain. The outline stays the one
sized at freeze. The scan netlist of release 1.2 has 751,278 um2 of
standard cells and fills 54.38% of the core at the start of placement,
against 52.10% at freeze, and the floorplan check holds the 52% target
to the frozen netlist's 663,160 um2.

Release 1.3 makes two more RTL changes after freeze, both for the
placement of run r25 on revision 0.1.4, which missed the margin at two
single-cycle paths. Neither changes a cycle of the interface.

=====================================  ==========================  ==========================================
Change                                 Files                       Reason
=====================================  ==========================  ==========================================
An event that arms in the cycle is     ``bbf_sequencer.sv``        The compare ran from the event bucket's
compared by its bucket number                                      multiply by 683 through the arming to
against 3 x ``index_q`` + 3 + lane                                 ``bucket_hit``, -0.012 ns
Each lane's E3 gain register sits in   ``bbf_regbank.sv``,         The 32-to-1 gain lookup ran from lane 2's
the register bank beside the table     ``bbf_gain_clamp.sv``,      step to the table and back into
                                       ``bbf_lane.sv``             ``gain_e3`` in one cycle, -0.020 ns
=====================================  ==========================  ==========================================

The armed registers still take the bucket's slot and lane from the
multiply. The two compares agree for every bucket up to 1295, because
the split is exact and the lane is 0 to 2, and for every state of the
counter. The gain is read from the table at the same edge as before, so
a table write meets the same bunches.

Three further RTL changes after freeze mend defects that a reading of
the RTL against the interface specification found. Each has a bench of
its own that fails on the RTL before the change (``make check-overrun``,
``make check-reset-cross`` and ``make check-short-reset``).

=====================================  ==========================  ==========================================
Change                                 Files                       Reason
=====================================  ==========================  ==========================================
An event sets ``EVENT_OVERRUN`` only   ``bbf_sequencer.sv``        An event one cycle after a detecting
if the arming that it replaces is                                  bunch set ``STICKY.EVENT_OVERRUN``,
still live, as the arming update                                   although the detection had disarmed
already judged it                                                  the detector (interface specification,
                                                                   section 4), since a detection reaches
                                                                   the sequencer a cycle after an event
``hresetn`` enters the bridge's        ``bbf_ahb_bridge.sv``,      A fall of ``hresetn`` just before the
phase and the request's set term on    ``bbf_sync2.sv``            edge that raises the request cleared the
an ``hclk`` edge, only the bus                                     phase at once, so the request and the
outputs take it at once, and the                                   holding registers, which it does not
write data is held from the first                                  clear, could load in part and repeat a
edge of the data phase                                             write or perform one nobody issued
The AHB domain takes no reset from     ``bbf.sv``,                 A core reset cleared the ready and
``rst_n``. Its synchronizers have no   ``bbf_ahb_bridge.sv``,      acknowledge synchronizers at once, so
reset, and a low ``ready`` drops the   ``bbf_regbank.sv``          the phase and ``hrdata``, which it does
request. The core's request                                        not clear, could end a read with OKAY
synchronizer resets high, like its                                 and data loaded in part. The request now
edge detector                                                      falls after a short core reset has
                                                                   ended, and a synchronizer reset low
                                                                   would take it for a new one
=====================================  ==========================  ==========================================

Two more RTL changes mend the register handshake at a reset. Each also
has a bench that fails on the RTL before it (``make check-address-reset``
and ``make check-reset-cross-async``).

=====================================  ==========================  ==========================================
Change                                 Files                       Reason
=====================================  ==========================  ==========================================
The core takes a request only while    ``bbf_regbank.sv``          For two ``hclk`` edges after a core
``ready`` is 1, and its edge                                       reset the bridge still read the old
detector follows a request that it                                 ready, so it could accept a write and
does not take                                                      raise the request toward the core in its
                                                                   history clear, which performed the write
                                                                   while the bus got ERROR (interface
                                                                   specification, sections 2.2 and 5.1)
A write is handed to the core at the   ``bbf_ahb_bridge.sv``       A write with no handshake in progress
edge after the one that loads its                                  was handed over at the edge that loaded
data, from the holding register                                    ``hwdata``, so an AHB reset just before
                                                                   it, with a master that clears its
                                                                   outputs at once, handed the core torn
                                                                   data (interface specification, section
                                                                   5.4)
=====================================  ==========================  ==========================================

After these changes no flip-flop that a reset clears at once feeds,
within one cycle, a flip-flop of the same clock that the reset does not
clear, apart from the core domain, where the core reset clears every
register whose value outlives it. In the bridge's phase code no state
holds the bits of the pending state but that state itself, so a phase
torn by a reset edge never names an access that the bus had not left
waiting. Synthesis recodes the phase one-hot, for which the same holds.
A read takes as long as in release 1.2, and a write one ``hclk`` cycle
more. The ``gains`` run's bus script is generated for that crossing,
and its expected kicks are those of release 1.2.

Synthesis flattens the carry-save helpers (``bbf_csa_tree``,
``bbf_booth_rows``), the slot update and the history wrapper into the
modules that use them before optimization, so that the rows' constant
and sign-copy bits and the oldest sample, which is zero below eight
taps, reach no adder and no register. The product rows keep 300
flip-flops a lane instead of 348, since their constant and repeated sign
bits are gone.

The requirements ask for about 32,000 instances, and sign-off passes a
synthesized netlist of up to 1.5 times that, 48,000 cells. Run r01
chose 6 taps as the count nearest the plan, and 6 is the smallest tap
count accepted. The table gives the synthesized netlists at 6 taps.

==========================  ============  ============  ==============
Netlist                     Logic cells   All cells     Cell area
==========================  ============  ============  ==============
Frozen (run r12)            37,697
Release 1.2 (run r24)       40,610                      690,994 um2
Present (run r33)           31,816        38,583        566,513 um2
==========================  ============  ============  ==============

Logic cells leave out buffers and ties, and all cells are the netlist's
standard cells. The present scan netlist starts placement at
51.05% of the locked core.

10. Implementation checks
=========================

The sign-off run does not measure the clock targets of section 6, the
scan shift or the state of the outputs after reset, and its antenna check
sees of an SRAM only what the SRAM's LEF states, so the block has its
own checks for them. Each check reads a database (the antenna check a
GDS), prints its items and a closing line, and fails when its input or a
tool is missing or its output cannot be read. The sign-off target runs
every one of them on the final database of each revision. Results go to
``build/checks/bbf`` unless ``CHECKS`` names another folder.

10.1 Checks and limits
----------------------

The checks, their limits and their commands are listed below.

=======  ===============================================  =====================================================
Check    Limit                                            Command
=======  ===============================================  =====================================================
Clock    insertion delay at most 2.7 ns at the slow       ``make check-clock CLOCK_DB=db [CLOCK_SPEF=spef]``
         corner, SRAM clock lead 0.6 to 0.9 ns at all
         18 pins, port register skew reported only
Scan     every chain shifts its pattern through           ``make check-scan SCAN_DB=db``
         unchanged, 10 chains with only their own clock
         running
Reset    the six control outputs known and at their       ``make check-reset RESET_DB=db``
         idle value from the fourth cycle after release
         until 300 ``hclk`` cycles have passed
Margin   functional setup at least 0.05 ns and shift      ``make check-margin MARGIN_DB=db
         setup and every hold above 0 at the slow and     MARGIN_PARASITICS=folder``
         fast corners, on the kit's cell Liberty
         (revision 0.1.4), on sign-off's SPEF
Diodes   an ``sg13g2_antennanp`` on the net within 20     ``make check-macro-diodes DIODE_DB=db``
         um of each SRAM input and of each gate input
         that an SRAM output drives
Antenna  no marker of the kit's antenna deck on the GDS,  ``make check-antenna-strict ANTENNA_GDS=gds``
         with the SRAMs' own metal and gates, in a copy
         of the deck that counts a driver or diode only
         from the metal that joins it
=======  ===============================================  =====================================================

The antenna check writes its copy of the kit's deck into its folder at
each run and fails unless the copy differs from the kit's deck in
exactly three places: no net is taken as protected as a whole, each
layer's ratio is counted with the diffusions joined up to that layer,
and a layer whose metal joins a diffusion of over 0.16 um2 adds nothing.
It fails on any marker, on a log that shows an error or does not reach
the deck's last rule, and on a report it cannot read. The limit is the
deck's, a cumulative ratio of 200 for metal and 20 for vias.

Without ``CLOCK_SPEF`` the clock check uses the placement estimate of the
parasitics. ``CLOCK_LIMIT_NS`` can tighten its insertion limit, and a
value above 2.7 ns stops the check with an error.

10.2 Results
------------

The checks were first run on the databases in the table below, before
any final database existed. The stand-in was made from the globally routed
database by the filler step of the final stage, with slow-corner
parasitics written from the placement estimate. It holds the 142 antenna
diodes of global routing, 142,564 fill cells and the tie cells, clock
buffers and hold buffers of the earlier stages, and the netlist that the
simulations read from it includes the fill cells.

==================  ======================================  ===================  ===================
Database            Clock                                   Scan                 Reset
==================  ======================================  ===================  ===================
``3_2_stitch.odb``  not run, no clock tree                  10 passed, 0 failed  6 passed, 0 failed
``4_cts.odb``       2 passed, 0 failed (2.325 ns, lead      10 passed, 0 failed  6 passed, 0 failed
                    within at 18 pins, skew 0.325 ns)
Stand-in            2 passed, 0 failed (2.341 ns, lead      10 passed, 0 failed  6 passed, 0 failed
                    within at 18 pins, skew 0.333 ns)
==================  ======================================  ===================  ===================

A clock check took 18 to 27 s on two threads, a scan check 32 to 40 s and
a reset check 6 to 10 s. Chains 0 and 1 hold 437 flip-flops, chains 2 to
8 hold 436 and chain 9 holds 82.

10.3 Negative run
-----------------

``make check-negative NEGATIVE_DB=db [CLOCK_SPEF=spef]`` writes faulty
copies of a good database into a scratch folder, runs the checks on them
and on a missing database, and passes only when every check fails with
the line given below. It passed on ``4_cts.odb`` in 69 s with the lines
in the table, closing with ``negative: 7 passed, 0 failed``. On the
stand-in it gave the same lines with an insertion delay of 2.341 ns.

=============  ============================================  ==========================================================================
Case           Faulty input                                  Observed line
=============  ============================================  ==========================================================================
Clock limit    insertion limit tightened to 1.0 ns           ``FAIL insertion delay 2.325 ns, limit 1.0 ns``
Clock lead     ``A_CLK`` of lane 0 SRAM 0 moved onto a       ``FAIL SRAM clock lead outside 0.6 to 0.9 ns at 1 of 18 pins``
               register leaf net in lane 2
Scan           first flip-flops of chains 0 and 9 on each    ``chain 0 clk length 437: fail, 501 of 501 bits wrong, first at shift 437``
               other's clock net, so the chains trace as
               before
                                                             ``chain 9 hclk length 82: fail, 238 of 501 bits wrong, first at shift 83``
Reset          ``RESET_B`` of the ``hrdata[0]`` register     ``output hrdata: fail, 296 unknown and 0 wrong of 296 samples, first at 180.0 ns``
               tied high
Missing        no database, for each of the three checks     ``scan_flush: no database ...``, ``reset_xcheck: no database ...``,
                                                             and ``clock_targets: no database ...`` in the tool's error line
Diodes         the database itself, ``4_cts.odb``, which     ``FAIL macro diodes: 3024 of 3024 pins without protection within 20.0 um``
               has no diode yet
Antenna        a GDS that ``flow/checks/antenna_bad.py``     ``FAIL antenna strict: 7 markers``, with ``Ant.b_Metal1`` to
               writes: one gate under a 50 by 50 um Metal1   ``Ant.b_TopMetal2`` at a ratio of 19,230.8
               plate, with no diffusion on its net
Missing        no database for the diode check, no GDS for   ``macro_diodes: no database ...`` in the tool's error line, and
               the antenna check                             ``FAIL antenna strict: no GDS ...``
=============  ============================================  ==========================================================================

The last three rows joined the negative run in run r34, on whose
``4_cts.odb`` the whole run passed in 78 s, closing with ``negative: 11
passed, 0 failed``, and an insertion delay of 2.330 ns in the first row.

The check of the IR-drop feed points (``make check-power-sources``) was
seen to fail by hand once, on a copy of the committed feed points with
one point moved by 0.01 um, with ``Files signoff/bbf.power.toml and
build/bbf/bbf.power.toml differ``. It fails when the floorplan database
or the generator cannot run.

The sign-off target ran all three checks on the final database of run
r14, the clock check with the extracted slow-corner parasitics of the
hand-off stage. The clock check passed 2 of 2 items (insertion delay
2.622 ns, every SRAM clock lead within 0.6 to 0.9 ns, port register skew
0.151 ns), the scan check 10 of 10 chains and the reset check 6 of 6
outputs. The negative run was not repeated on that database. On the final
database of run r15 the same checks passed with an insertion delay of
2.622 ns and a port register skew of 0.152 ns.

The checks passed again on the rebuilt base database of run r16 with
the same figures, and on the ECO database of run r17 (``CHECKS`` set to
``build/checks/bbf_eco``, the clock check with the ECO revision's
slow-corner SPEF) with an insertion delay of 2.622 ns, a port register
skew of 0.151 ns, 10 of 10 chains and 6 of 6 outputs.

The checks passed on both final databases of run r24, with an
insertion delay of 2.381 ns, every SRAM clock lead within 0.6 to 0.9 ns,
a port register skew of 0.179 ns, 10 of 10 chains, 6 of 6 outputs and
the margin check at +0.158 ns of setup and +0.035 ns of hold on revision
0.1.4. The margin check was seen to fail on the base database of release
1.1, at -0.092 ns (record r21, section 5). The floorplan check's
starting-utilization item was seen to fail, at 53.05% of the core, when
its frozen cell area was set to 700,000 um2. The negative run was not
repeated on the r24 databases.

On both final databases of run r34 the diode check passed on 3,024 of
3,024 pins (2,808 SRAM inputs and 216 gates that SRAM outputs drive),
with 1,505 diodes beside them. The antenna check failed on both GDS
files, with 8 markers on one gate: the ``GATE`` input of
``u_lane0.u_coefficients.u_active_gate.u_cell`` at a cumulative ratio of
200.5 from Metal4 to TopMetal2, against 200. No net into or out of an
SRAM had a marker. Each run of the deck took about 17 minutes. The
other checks passed on both, with an insertion delay of 2.252 ns, port
register skews of 0.099 and 0.101 ns, 10 of 10 chains, 6 of 6 outputs
and the margin check at +0.739 ns of setup and +0.019 ns of hold on
revision 0.1.4.

