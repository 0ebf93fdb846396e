..
   =====================================================================
   interface.rst : ports, registers and cycle behaviour of bbf
   =====================================================================

=====================================
Magelang-BBF interface specification
=====================================

Magelang-BBF (``bbf``) corrects every bucket of a 1,296-bucket storage
ring on every turn. Three identical lanes each take one bunch per core
cycle, so a turn is 432 cycles in every lane. This document states what
is seen at the ports and in the registers, cycle by cycle, to the
precision that the testbench and the reference model need. Sizes and the
floorplan are in the design specification.

1. Ports
========

1.1 Port list
-------------

The block has the ports below. Every input is driven by ``sg13g2_buf_2``
and every output loads 25 fF in the timing views.

=====================  ===  =====  ======  ============================================
Port                   Dir  Width  Clock   Function
=====================  ===  =====  ======  ============================================
``clk``                in   1      .       core clock, 117.3 MHz
``rst_n``              in   1      .       core reset, active low, asynchronous
``sample_0``           in   10     clk     lane 0 sample, two's complement
``sample_1``           in   10     clk     lane 1 sample
``sample_2``           in   10     clk     lane 2 sample
``sample_fiducial``    in   1      clk     high with bunch 0 of a turn
``kick_0``             out  12     clk     lane 0 kick, two's complement
``kick_1``             out  12     clk     lane 1 kick
``kick_2``             out  12     clk     lane 2 kick
``event_bucket``       in   11     clk     injected bucket number, 0 to 1295
``event_valid``        in   1      clk     one event in each cycle it is high
``hclk``               in   1      .       AHB clock, 50 MHz, asynchronous to ``clk``
``hresetn``            in   1      hclk    AHB reset, active low, released on ``hclk``
``hsel``               in   1      hclk    AHB-Lite slave select
``haddr``              in   12     hclk    byte address
``htrans``             in   2      hclk    transfer type
``hwrite``             in   1      hclk    write when high
``hsize``              in   3      hclk    transfer size, only 3'b010 is accepted
``hwdata``             in   32     hclk    write data
``hready``             in   1      hclk    bus ready
``hrdata``             out  32     hclk    read data
``hreadyout``          out  1      hclk    slave ready
``hresp``              out  1      hclk    1 for ERROR
``scan_en``            in   1      both    scan shift enable
``test_mode``          in   1      .       1 in every test mode
``scan_in``            in   10     both    chain inputs
``scan_out``           out  10     both    chain outputs
=====================  ===  =====  ======  ============================================

In functional operation ``scan_en``, ``test_mode`` and ``scan_in`` must be
held low. The RTL drives ``scan_out`` low, and scan insertion connects the
chains to these ports.

1.2 Port timing
---------------

Budgets count from the mean clock arrival at the port registers. They
apply in the functional mode. In the shift mode every input and output
carries a 10 ns budget at 25 MHz.

===============================================  =========  ==========
Ports                                            Input max  Output max
===============================================  =========  ==========
``sample_*``, ``sample_fiducial``                4.3 ns
``event_*``                                      3.4 ns
``kick_*``                                                  3.8 ns
``hsel``, ``haddr``, ``htrans``, ``hwrite``      8.0 ns
``hsize``, ``hwdata``, ``hready``                8.0 ns
``hresetn`` (recovery and removal)               8.0 ns
``hrdata``, ``hreadyout``, ``hresp``                        9.0 ns
===============================================  =========  ==========

Every minimum delay is 0 ns.

2. Clocks, resets and modes
===========================

2.1 Clock domains
-----------------

Every flip-flop belongs to one domain. The core domain runs on ``clk``
and holds the lanes, the sequencer and the register bank. The AHB domain
runs on ``hclk`` and holds the bus side of the bridge. The two clocks are
asynchronous, and every signal between the domains passes a two-flip-flop
synchronizer or is data held stable by a synchronized handshake
(section 5.4).

2.2 Core reset
--------------

``rst_n`` asserts asynchronously and is released inside the block after
two ``clk`` edges. A core reset alone has this effect:

* every core register returns to its reset value, the kicks are zero and
  any armed event is dropped;
* the AHB side of the handshake sees the core reset through the
  synchronizers of the core's ready and acknowledge and drops its
  request. A transfer on the bus that the core has not yet acknowledged
  ends with ERROR;
* every AHB access ends with ERROR until the core is out of reset and its
  first history clear has finished (``STATUS.READY`` = 1). The core
  performs no access while ``STATUS.READY`` is 0, so a write that ends
  with ERROR leaves its register at the reset value;
* after release the sequencer clears the history (section 3.2) and then
  waits for a fiducial.

2.3 AHB reset
-------------

``hresetn`` is used directly in the AHB domain. It asserts asynchronously
and is released in step with ``hclk``. An AHB reset alone abandons the
transfer on the bus and leaves the core filtering with its present
configuration. The first ``hclk`` edge of a write's data phase loads
``hwdata`` into the bridge. A read is handed to the core at the first
edge of its data phase, and a write at the second, or later while an
earlier handshake is in progress. An AHB reset asserted before that
edge, with the bridge's setup time to spare, drops the access. A later
one lets it be handed over, and it then completes in the core with the
data that the master drove. A master may therefore clear its outputs at
once when ``hresetn`` falls. The bridge lets no new access reach the
core until that handshake has finished (section 5.4). The bridge accepts
an address phase in the first ``hclk`` cycle after ``hresetn`` is
released, and holds its data phase with wait states until the core can
take it.

At power-up both resets must be asserted together. Each reset must be
asserted for at least two cycles of its own clock.

2.4 Modes
---------

The block has a functional mode and a scan shift mode.

=====  =======  =========  ========  ========  ==================================
Mode   scan_en  test_mode  clk       hclk      Notes
=====  =======  =========  ========  ========  ==================================
func   0        0          8.525 ns  20 ns     normal operation
shift  1        1          40 ns     40 ns     chains shift, SRAMs disabled
=====  =======  =========  ========  ========  ==================================

With ``test_mode`` high the core reset synchronizer passes ``rst_n``
straight through, so the tester controls the resets. Clock gates are opened by
``scan_en``. SRAM enables are held off while ``scan_en`` is 1. Chains
never mix the two clock domains.

3. Lane operation
=================

3.1 Turn and bunch timing
-------------------------

Lane L carries the buckets 3i + L, where i (0 to 431) is the bunch index.
All three lanes share one bunch counter. The counter is in one of four
states.

==========  ===========================================================
State       Behaviour
==========  ===========================================================
RESET       core reset asserted
CLEAR       the history is being cleared, 512 cycles
WAIT        history clear, waiting for a fiducial
RUN         one bunch per lane per cycle
==========  ===========================================================

In WAIT, a cycle in which ``sample_fiducial`` is high carries bunch 0,
and the counter enters RUN in that cycle. In RUN the sample at the ports
in cycle t has the index i(t), which counts 0 to 431 and wraps. A
fiducial in a RUN cycle whose index is not 0 sets ``STICKY.FIDUCIAL`` and
does not move the counter. A missing fiducial at index 0 has no effect.
A fiducial in CLEAR is ignored.

A sample is valid when it arrives in RUN, the first fiducial cycle
included. Only valid samples are filtered, written to the history or
compared with an armed event.

3.2 History clear
-----------------

CLEAR follows every core reset release and every ``COMMAND.RESYNC``. It
writes the clear value to all 512 words of the three history SRAMs of
every lane, one word per cycle, and then enters WAIT. The clear value is
zero for every sample and for the countdown and clamp count, and 31 for
the gain step. A bunch therefore runs at ``GAIN[31]`` until it is
injected.

``COMMAND.RESYNC`` empties the pipelines. No kick of a bunch that arrived
before the command is driven after the cycle in which the core acts on
it, and every history write of such a bunch is dropped. For such a bunch
it is free whether a detection counts and disarms the event, whether
bunch 0 counts the arming down, and whether a clamp alarm is raised. A
RESYNC during CLEAR restarts the clear.

3.3 Latency
-----------

The sample on ``sample_L`` in cycle t gives its kick on ``kick_L`` in cycle
t + 9, at every tap count. The kick is zero in every cycle whose sample
(nine cycles earlier) was not valid.

3.4 Data path
-------------

Each bunch has seven stored samples h1 to h7 (turns n - 1 to n - 7) and a
slot state: countdown ``cd`` (9 bits), gain step ``step`` (5 bits) and
clamp count ``cc`` (8 bits). For a valid sample x in turn n the lane
computes the values below, in this order. Arithmetic is exact integer
arithmetic, ``>>`` is an arithmetic shift (towards minus infinity) and
``abs(-512)`` is 512.

1. Detection. ``flag`` is 1 when the event arming in force for this
   cycle (section 4) names this bucket and ``abs(x) >= THRESHOLD``.
2. Shift. ``k = min(7, max(0, msb(abs(x)) - msb(THRESHOLD)))`` when ``flag``
   is 1, else 0. ``msb(v)`` is the index of the highest set bit of v, and
   ``msb(0)`` is 0.
3. Rescale. ``g_j = h_j >> k`` for j = 1 to 7, and ``g_0 = x``. The live
   sample is never shifted.
4. FIR sum. ``s = sum of c_j * g_j`` for j = 0 to TAPS - 1, where ``c_j``
   are the 16-bit signed coefficients of the lane's active set for this
   turn (section 3.6). ``s`` fits 29 bits.
5. Gain. ``p = s * GAIN[step]``, with the 16-bit unsigned gain indexed by
   the stored step, and ``y = (p + 2**24) >> 25``.
6. Mask. ``mask = not CONTROL.ENABLE[L] or flag or cd != 0``.
7. Clamp. ``sat`` is y limited to -2048 to 2047. ``clamp = not mask and
   y != sat``.
8. Kick. ``kick = 0`` when ``mask``, else ``sat``.

The stored state for turn n + 1 is then:

* history: h1 = x, h2 = g_1, h3 = g_2, ... h7 = g_6. A stored sample that
  no tap reads (h_k with k >= TAPS) is written as 0;
* countdown and step, by the first rule that applies:

  ==========================  ====================  ==================
  Condition                   cd next               step next
  ==========================  ====================  ==================
  ``flag`` and ``cd == 0``    ``BLANK_TURNS``       0
  ``cd != 0``                 cd - 1                step
  ``clamp``                   0                     step
  otherwise                   0                     min(step + 1, 31)
  ==========================  ====================  ==================

* clamp count: ``min(cc + 1, 255)`` when ``clamp``, else 0. When ``clamp``
  is 1, ``CLAMP_LIMIT`` is not 0 and the new count equals ``CLAMP_LIMIT``,
  ``STICKY.CLAMP_ALARM[L]`` is set.

A detection in a bunch whose countdown is not zero still disarms the
event and rescales the history, and its kick is zero. In this base
revision it leaves the countdown and step to the blanking rule above, so
the blanking period is not restarted. The ECO revision changes only the
first row of the table to ``flag`` (any countdown): a re-injection during
blanking then reloads ``BLANK_TURNS`` and resets the step to 0.

3.5 History words
-----------------

Each lane has three two-port 512 x 32 SRAMs addressed by the bunch index.
Port A reads and port B writes. The word layout is fixed.

=====  =================  ================  =================  ==============
SRAM   Bits 31 to 30      Bits 29 to 20     Bits 19 to 10      Bits 9 to 0
=====  =================  ================  =================  ==============
0      0                  h3                h2                 h1
1      0                  h6                h5                 h4
=====  =================  ================  =================  ==============

The block is built with TAPS = 6, so h6 and h7 are written as 0. SRAM 2
holds ``cd`` in bits 31 to 23, ``step`` in bits 22 to 18, ``cc`` in
bits 17 to 10 and h7 in bits 9 to 0. The clear value of SRAM 2 is
0x007C0000. The read of a bunch and the writes of its new state never
fall on one address in one cycle, because the writes trail the read by 3
and 10 cycles and the same bunch returns only after 432 cycles.

3.6 Coefficient sets
--------------------

Each lane has a staged and an active set of TAPS coefficients.
``COMMAND.COMMIT`` sets ``STATUS.COMMIT_PENDING``. The three active sets
then load from the staged sets at once:

* in RUN, exactly when bunch 0 of the next turn reaches the multipliers,
  so every turn is filtered with one set;
* in CLEAR or WAIT, in the next core cycle, since the lanes are stopped
  and their pipelines are empty.

A write to a staged coefficient while a commit is pending waits, with
wait states on the bus, until the load, and then completes. Reads do not
wait for a pending commit. A commit while a commit is pending has no further effect.

3.7 Gain schedule
-----------------

``GAIN[0]`` to ``GAIN[31]`` are shared by the three lanes. A bunch's
gain is read from the table in the cycle after its history read. A write
to the table takes effect for the bunches read after it.

4. Injection detection
======================

An event in cycle t (``event_valid`` high) names bucket b =
``event_bucket``. If b > 1295 the event is ignored and sets
``STICKY.EVENT_RANGE``. Otherwise it arms the detector for b, that is for
lane b mod 3 and index b div 3, with ``ARM_TURNS`` turns remaining. The
arming is in force for the samples from cycle t + 1 on.

The detector is armed while its remaining count is not zero. The count
falls by one at every valid sample with index 0, after that sample has
been compared, so an event covers the rest of its own turn,
``ARM_TURNS`` - 1 further turns and the bunch 0 that follows them. In
CLEAR and WAIT its own turn is empty. A valid sample that detects
(section 3.4) disarms the
detector for the samples that follow it and counts in ``DETECT_COUNT``.

Requests can meet in one cycle. The order is fixed as follows:

* a new event replaces an armed one and sets ``STICKY.EVENT_OVERRUN``,
  even when a detection or an expiry ends the old arming in the same
  cycle, and even when ``ARM_TURNS`` is 0;
* a new event wins over a detection or an expiry in the same cycle, so
  the new arming stands;
* an event with ``ARM_TURNS`` = 0 leaves the detector disarmed.

The detector keeps its arming across ``COMMAND.RESYNC``. A core reset
disarms it.

5. Register bank
================

5.1 Access rules
----------------

The registers are 32 bits wide, on word addresses. Only 32-bit transfers
(``hsize`` = 3'b010) to aligned addresses are accepted. An access ends
with the two-cycle ERROR response when it has another size, is unaligned,
names an unmapped address, writes a read-only register, or arrives while
``STATUS.READY`` is 0. Reserved bits read as 0 and ignore writes. IDLE and
BUSY transfers get a zero-wait OKAY. Every accepted access has wait
states while it crosses to the core. ``hrdata`` is 0 after an AHB reset
and changes only in the last cycle of an OKAY read, which drives the
register's value. It holds its value in every other cycle.

5.2 Register map
----------------

The register map is listed below. Reset values are 0 unless stated.

==========  ==============  ======  =============================================
Offset      Name            Access  Fields
==========  ==============  ======  =============================================
0x000       CONTROL         RW      [2:0] ENABLE, one bit a lane
0x004       COMMAND         WO      [0] COMMIT, [1] RESYNC; reads as 0
0x008       STATUS          RO      [0] READY, [1] CLEAR, [2] WAIT, [3] RUN,
                                    [4] COMMIT_PENDING, [5] ARMED
0x00C       STICKY          RW1C    [0] FIDUCIAL, [1] EVENT_OVERRUN,
                                    [2] EVENT_RANGE, [5:3] CLAMP_ALARM
0x010       THRESHOLD       RW      [9:0] detection threshold, unsigned
0x014       ARM_TURNS       RW      [7:0] turns an event stays armed
0x018       BLANK_TURNS     RW      [8:0] blanking length in turns
0x01C       CLAMP_LIMIT     RW      [7:0] clamp count that raises an alarm
0x020       ARM_STATUS      RO      [10:0] armed bucket, [23:16] turns remaining
0x024       TURN_COUNT      RO      [31:0] turns started in RUN, wraps
0x028       DETECT_COUNT    RO      [15:0] detections, saturates at 65535
0x100       COEF_STAGED     RW      [15:0] at 0x100 + 0x20 L + 4 j
0x200       COEF_ACTIVE     RO      [15:0] at 0x200 + 0x20 L + 4 j
0x300       GAIN            RW      [15:0] at 0x300 + 4 s, s = 0 to 31
==========  ==============  ======  =============================================

L is the lane (0 to 2) and j the tap (0 to TAPS - 1). Coefficient
addresses of taps at or above TAPS are unmapped. Coefficients read back
sign-extended to 32 bits. ``STATUS.READY`` is 1 once the core is out of
reset and has finished its first history clear. A write of 1 to a
``STICKY`` bit clears it, and a set in the same cycle wins. FIDUCIAL,
EVENT_OVERRUN and EVENT_RANGE are set three core cycles after their
input, and CLAMP_ALARM[L] two cycles after the kick of its bunch. A
write takes effect in the three lanes from one bunch on, and which
bunch, within the access, is free. ``ARM_STATUS``
reads 0 in both fields while the detector is disarmed. ``TURN_COUNT`` and
``DETECT_COUNT`` are cleared only by a core reset. While no transfer is
in its data phase the slave drives ``hreadyout`` high and ``hresp`` low.

5.3 Commands
------------

``COMMAND.COMMIT`` starts a coefficient commit (section 3.6).
``COMMAND.RESYNC`` clears the history and waits for a fiducial (section
3.2). Both bits may be written together. The resynchronization then
happens first, so the commit loads at once.

5.4 Clock-domain handshake
--------------------------

Each register access crosses to the core by a four-phase request and
acknowledge handshake. The bridge loads its address, data and direction
holding registers and then raises the request. The core sees the request
through a two-flip-flop synchronizer, performs the access, loads its read
holding register and raises the acknowledge. The bridge sees the
acknowledge through its own synchronizer, completes the bus transfer,
and drops the request. The core drops the acknowledge when it sees the
request low. The holding registers have no reset and change only when
their own side starts an access, so they are stable whenever the other
side samples them.

The core takes 3 core cycles from the synchronized request to the
acknowledge, and 4 for a read of ``COEF_STAGED`` or ``COEF_ACTIVE``. Each
lane registers the addressed coefficient word before the register bank
takes it, so that neither the tap select nor the word crosses the die
and the lane's multiplexer in one cycle. An active read returns the set
in force in the core cycle after the core takes the request.

A read with no handshake in progress ends 4 to 5 ``hclk`` cycles plus 4
to 5 ``clk`` cycles after its address phase, a coefficient read one
``clk`` cycle later, and a write one ``hclk`` cycle later. An access
right behind another waits up to 2 ``hclk`` cycles plus 3 ``clk`` cycles
more for the handshake to return to idle. A staged write during a
pending commit also waits for the load.

The handshake follows these rules at a reset:

* ``hresetn`` does not reset the request, the holding registers or the
  synchronizers. A handshake in progress runs to its end, its result is
  discarded, and the next access waits for it.
* a core reset resets the core's side at once. The bridge sees the
  core's ready fall through its synchronizer and drops the request. A
  transfer that the core has not acknowledged ends with ERROR, and one
  that it has acknowledged ends with OKAY and the register's value, or
  with ERROR.
* the core acts only on a rising request that it has seen low since its
  own reset, and only while ``STATUS.READY`` is 1. For two ``hclk``
  edges after a core reset the bridge still reads the old ready and may
  raise a request. The core never takes it, and the transfer ends with
  ERROR.
* a write's data is loaded one ``hclk`` edge before its request can
  rise, so an AHB reset that can tear the data is low at that edge.

No register access is lost, repeated, torn or performed without a
request, whichever reset is asserted at whichever point of the
handshake.

6. Scan
=======

The scan-inserted netlist has ten chains. Chains 0 to 8 hold the core
domain's flip-flops and chain 9 the AHB domain's. ``scan_in[n]`` feeds
chain n and ``scan_out[n]`` ends it. In shift mode one bit moves one
flip-flop along each chain at every clock edge. No chain ends on the
first stage of a synchronizer.
