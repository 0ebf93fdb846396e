..
   =====================================================================
   r21_margin_measure.rst : release 1.1 timed on both cell Liberty revisions
   =====================================================================

=============================================================
r21: release 1.1 timed on both cell Liberty revisions
=============================================================

1. Timing of release 1.1
========================

The final databases of release 1.1 (run r20, commit 7115f38) were timed
with ``flow/checks/margin_check.tcl`` at commit 1994372, one OpenSTA
session for each revision, standard-cell Liberty, mode and corner, on
sign-off's extracted SPEF from the release run and with the SDC's
derates and uncertainties. The SRAM views are the kit's in every
session. Revision 0.1.3 is the flow platform's copy, which sign-off
reads, and 0.1.4 is the kit's, which the flow reads.

The table gives the worst slack of each session (ns).

==================  ============  ============  ============  ============
Session             ``bbf``       ``bbf``       ``bbf_eco``   ``bbf_eco``
                    0.1.3         0.1.4         0.1.3         0.1.4
==================  ============  ============  ============  ============
Setup, func, slow   +0.019        -0.092        +0.019        -0.092
Setup, shift, slow  +4.036        +4.013        +4.036        +4.013
Hold, func, slow    +0.177        +0.157        +0.175        +0.166
Hold, func, fast    +0.040        +0.031        +0.040        +0.031
Hold, shift, fast   +0.040        +0.032        +0.040        +0.032
==================  ============  ============  ============  ============

On revision 0.1.3 the sessions give sign-off's own figures of run r20
(setup +0.019 ns, hold +0.040 ns, shift setup +4.036 ns). Functional
setup counts these endpoints below each bound at the slow corner.

=======================  =========  =========  =========  =========
Endpoints                ``bbf``    ``bbf``    ``bbf_eco`` ``bbf_eco``
                         0.1.3      0.1.4      0.1.3      0.1.4
=======================  =========  =========  =========  =========
Below 0 ns               0          4          0          4
Below 0.05 ns            2          4          2          5
Below 0.10 ns            3          9          3          9
=======================  =========  =========  =========  =========

2. Worst endpoints
==================

The 20 worst functional setup endpoints of the ``clk`` group of ``bbf``
at the slow corner read as follows on revision 0.1.4. The other groups
lie far above: ``asynchronous`` (reset recovery) +3.510 ns,
``path_delay`` (the crossings' ``set_max_delay``) +5.100 ns and
``hclk`` +8.928 ns.

::

   -0.092  u_lane0.u_fir.g_tap[3].product_q[24]     from u_lane0.u_rescaler.rescaled[33]
   -0.075  u_regbank.staged_read_q[15]              from u_regbank.coefficient_tap[1]
   -0.041  u_regbank.staged_read_q[9]               from u_regbank.coefficient_tap[1]
   -0.003  u_lane1.u_fir.g_tap[0].product_q[24]     from u_lane1.u_rescaler.rescaled[3]
    0.067  u_lane2.u_fir.g_tap[0].product_q[24]     from u_lane2.u_rescaler.rescaled[3]
    0.079  u_regbank.staged_read_q[11]              from u_regbank.coefficient_tap[1]
    0.081  u_lane0.u_fir.g_tap[3].product_q[25]     from u_lane0.u_rescaler.rescaled[33]
    0.088  u_lane1.u_slot_update.clamp_alarm        from u_lane1.clamp_count[0][64]
    0.096  u_regbank.staged_read_q[4]               from u_regbank.coefficient_tap[1]
    0.121  u_lane1.u_detector.shift[2]              from u_lane1.sample_e0[0]
    0.127  u_lane2.u_gain_clamp.gain_e3[1]          from u_lane2.gain_step[0]
    0.130  u_regbank.staged_read_q[2]               from u_regbank.coefficient_tap[1]
    0.131  u_lane2.u_gain_clamp.gain_e3[4]          from u_lane2.gain_step[0]
    0.136  u_lane2.u_fir.g_tap[0].product_q[23]     from u_lane2.u_rescaler.rescaled[3]
    0.137  u_regbank.staged_read_q[6]               from u_regbank.coefficient_tap[1]
    0.165  u_regbank.staged_read_q[1]               from u_regbank.coefficient_tap[2]
    0.166  u_lane1.u_fir.g_tap[3].product_q[25]     from u_lane1.u_rescaler.rescaled[32]
    0.174  u_lane2.u_fir.g_tap[1].product_q[22]     from u_lane2.u_coefficients.active[21]
    0.179  u_lane2.u_fir.g_tap[0].product_q[25]     from u_lane2.u_rescaler.rescaled[3]
    0.181  u_lane1.u_fir.g_tap[0].product_q[25]     from u_lane1.u_rescaler.rescaled[3]

On revision 0.1.3 the same paths lead, 0.09 to 0.18 ns better, with the
staged read first (+0.019 ns) and the tap product third (+0.082 ns).
In ``bbf_eco`` the list is the same except that the clamp alarm of lane
1 moves up to +0.032 ns on 0.1.4 and +0.116 ns on 0.1.3, since the ECO's
gates sit on the clamp count's way to ``write_word``.

Three path classes lie below 0.10 ns, so more than one class must move:
the tap products (E3), the staged-coefficient read and the clamp alarm
of the slot update.

3. The three paths stage by stage
=================================

``flow/scripts/path_stages.tcl`` gave the worst path of each class on
revision 0.1.4, at the slow corner with sign-off's extraction. Cell
delay includes the load of the driven net, and wire delay is the RC
delay from a driver to the next input pin.

=========================  ===============  ===============  ===============
Figure                     Staged read      Tap product      Clamp alarm
=========================  ===============  ===============  ===============
Launch                     ``u_regbank``    ``u_lane0``      ``u_lane1``
                           ``coefficient_   ``rescaled[33]`` ``clamp_count
                           tap[1]``                          [0][64]``
Capture                    ``staged_read_   ``g_tap[3].      ``u_slot_update
                           q[15]``          product_q[24]``  .clamp_alarm``
Path length (Manhattan)    4,812 um         1,400 um         7,773 um
Buffers, delay             23, 5.983 ns     8, 1.972 ns      21, 4.757 ns
Logic cells, delay         6, 1.579 ns      22, 6.418 ns     8, 2.447 ns
Wire RC delay              0.319 ns         0.069 ns         0.565 ns
Clock skew, capture        -0.129 ns        +0.295 ns        -0.208 ns
Slack                      -0.075 ns        -0.092 ns        +0.088 ns
=========================  ===============  ===============  ===============

Logic cells include the launching flip-flop's clock-to-output.

The staged read leaves the register bank at (145, 1563) um, in the
sequencer band on the north edge, runs south across the die to lane 2's
coefficient multiplexer at (621, 59) um, and comes back north to the
capture register at (536, 1525) um. Its
logic is a 3-bit tap decode and a 6-to-1 word select in the lane, and a
3-to-1 lane select in the register bank. Three quarters of its time is
in the 23 buffers of the two crossings, so a faster select cannot
recover it, and the capture clock is 0.129 ns early.

The tap product stays within a 300 um box in lane 0. Its time is in the
Booth multiplier and the 26-bit carry chain that follows it in E3, 22
logic levels, although its capture clock already lies 0.295 ns late
(run r14's useful skew). The RTL registered the whole product, where
the specification's rank table (section 3.1) plans two carry-save rows.

The clamp alarm is an 8-bit saturating increment and compare, but the
count's nets also reach ``write_word`` near SRAM 2's write pins, 500 um
away, and the buffer trees of four of those nets run there and back.

4. Fixes chosen
===============

Staged-coefficient read: a two-cycle read. Each lane registers its
selected staged and active words at its edge, and the register bank
takes them one core cycle later, with one more PERFORM cycle for a
coefficient read (commit afc2ecd). The bus waits for the core through
the handshake, so the read needs no single-cycle path across the die,
and the change keeps writes, the gain table and the latency as they
were. A multicycle path would leave a 4.8 mm path in one cycle's worth
of budget on a proof, with a set of exceptions that the integrator must
carry. Moving the register bank cannot serve three lanes whose bands span
1.4 mm of the die's height, and the 78 ps left below the 2.7 ns insertion-delay limit cannot
buy 0.125 ns of useful skew.

Tap products: the products leave E3 as two carry-save rows, as section
3.1 of the specification plans, and the carry chain moves to E5 with
the tap sum's (commit 37decc8, run r23). The useful skew on their clocks
is then no longer needed.

Clamp alarm: no RTL change. The slot update is the ECO's unit, and its
path is one of buffering and placement, so it is judged again on the
new placement (runs r23 and r24).

5. Check seen failing
=====================

``make check-margin`` on the release 1.1 base database fails, as it
must.

::

   0.1.4     func   slow      -0.092    +0.157  FAIL     kit_func_slow.txt
   FAIL kit_func_slow.txt: setup -0.092 ns below 0.050 ns
   margin: 3 of 4 sessions passed, 1 failures; goal 0.050 ns on functional setup, revisions judged: 0.1.4
   make: *** [flow/checks.mk:58: check-margin] Error 1
