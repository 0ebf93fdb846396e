..
   =====================================================================
   design_review.rst : review findings and their coverage
   =====================================================================

=============================
Magelang-BBF design review
=============================

1. Scope
========

The plan was reviewed before design work against the requirements alone.
The reviewers worked concrete cases through it in three directions:
ordinary operation, limits, errors and mode changes, and the budgets.
Each finding below was shown with a failing case, and the plan was
changed as the fix column says. A second reading of the plan added the
findings S1 to S3.

Bench runs are named by their plusargs (``test=NAME``) in the top-level
testbench. Run records are in ``runs/``.

2. Findings
===========

The table lists each finding, its severity, the fix and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Input register at E0 and output register at E9 made ten ranks, so the kick of cycle t came in cycle t + 10
     - high
     - Nine ranks, E0 to E8, with saturation and the mask in the cycle before the output register
     - ``test=workload`` checks every kick in cycle t + 9 and prints ``FIGURE latency_cycles``
   * - R2
     - A bunch at step 31 with countdown 0 is flagged at E1, but the mask read the countdown (still 0), so the transient was gained and clamped
     - medium
     - The detection flag is carried to the mask at E8
     - ``test=inject``: injection into a bunch at step 31 gives a zero kick
   * - R3
     - Loading the active set when bunch 0 is at E0 put bunches 430 and 431 of the old turn on the new set
     - medium
     - A turn marker travels with the data, and the set loads when bunch 0 reaches the multipliers
     - ``test=commit``: commit at bunch 215, buckets 1290 to 1295 checked against the model
   * - R4
     - A commit can wait 432 cycles, and about 18 staged writes fit in that time, so the active set could mix two staged sets
     - medium
     - Commit-pending status, and staged writes wait while it is set
     - ``test=commit``: commit followed at once by eight staged writes
   * - R5
     - The history clear wrote step 0, so every bunch ran at ``GAIN[0]`` for 32 turns
     - low
     - The clear writes step 31 and zero in every other field
     - ``test=resync`` and ``test=corereset``: first turn after a clear at ``GAIN[31]``
   * - R6
     - A reset between two request or acknowledge stages tore or replayed an access
     - high
     - Holding registers without reset, the core acts only on a request seen low after its reset, and a core reset ends the transfer with ERROR
     - ``test=hreset`` and ``test=corereset``: each reset at 20 core-cycle offsets within one handshake, registers read back
   * - R7
     - A two-stage release of ``hresetn`` lost the first transfer after the reset with OKAY
     - high
     - ``hresetn`` is used directly, its release timed by an 8 ns input budget
     - ``test=hreset``: a write in the first ``hclk`` cycle after release, read back
   * - R8
     - An event for bucket 1295 and one for bucket 0 in the next cycle lost the first silently
     - low
     - A new event replaces the armed one, wins over a disarm, and sets a sticky overrun bit
     - ``test=events``: two events in consecutive cycles, overrun bit read
   * - R9
     - The block could take the whole IR-drop limit, leaving the chip nothing
     - medium
     - The block plans 1.5% with sources at modelled TopMetal2 crossings, and 1.0% is left to the chip
     - Sign-off ``ir`` with 1,024 feed points a net at a modelled 100 um TopMetal2 pitch: 0.83% (10.0 mV) at 97.1 mW in runs r14 and r15, within the 1.5% planned
   * - R10
     - The SRAM inputs ask 0.5 to 1.0 ns of hold at the slow corner, against about 0.33 ns of clock-to-output
     - medium
     - SRAM clock pins clocked 0.6 to 0.9 ns ahead of their interface registers, and a strip under each pin edge for hold buffers
     - Run records r09 and r10 at clock-tree synthesis: SRAM clock lead 0.6 to 0.9 ns at all 18 pins, SRAM input hold met at the slow and fast corners with 29 hold buffers (r10)
   * - R11
     - The instance count mixed synthesized and placed cells
     - low
     - The 32,000 counts synthesized logic cells, and the placed count is reported apart
     - Run record r01 (first synthesis) and the README's cell rows
   * - S1
     - A commit with no fiducial running waited for a turn that never came, and a staged write after it stalled the AHB bus
     - high
     - While the lanes are stopped a commit loads in the next cycle
     - ``test=commit``: commit and a staged write with no fiducial, both complete
   * - S2
     - After an AHB reset a new access reloaded the bridge's holding registers while the core still held an older access, which was then performed with the new address
     - high
     - An AHB reset does not reset the request or the handshake state, so the handshake in progress runs to its end and the next access waits for it
     - ``test=hreset``: AHB reset while a staged write waits for a commit, then a threshold write, both read back
   * - S3
     - A detection during blanking was "ignored", which left open whether it disarms and rescales
     - medium
     - A detection during blanking disarms and rescales. The base revision only leaves the countdown and step to the blanking rule
     - ``test=inject``: detection during blanking, arming status, zero kick, kicks resume after the first countdown

3. ECO review
=============

3.1 Scope
---------

The ECO revision (``bbf_eco``) restarts the blanking of a bunch that is
re-injected while it blanks (design specification, section 8, and
interface specification, section 3.4). It was reviewed after its RTL
patch and the first draft of the gate-patch script had been written, and
before the ECO was applied to the routed database. The review read the
requirements, the plan, both specifications, the slot-state update and
its lane, the RTL and bench patches and the gate-patch script. The cases
below were worked cycle by cycle through the patched RTL. A sample at the
port in cycle t has its slot state read at E0, its slot update in cycle
t + 9 and its SRAM 2 write at E10, and the same bunch is read again at
t + 432.

The review also ran some checks of its own. The slot-state rule of both
revisions and the planned gates were compared at all 33.5 million
combinations of countdown, step, flag, clamp and blanking length, and the
gates gave the patched rule at each one. ``test=reinject`` and
``test=inject`` passed on the patched RTL with cases from the patched
generator, and ``test=reinject`` failed on the base RTL with 174 kick
errors. Because the routed base database was not yet built, the
gate-patch script was run on the placed one. It found 42 changed
registers and planned 42 gates. In a gate-level simulation without
delays, the placed netlist with those gates passed ``test=reinject``,
``test=inject`` and ``test=resync``, and the unpatched netlist failed
``test=reinject`` with 174 kick errors. The patch on the routed database,
its timing, the equivalence check and the sign-off of the ECO revision
were not run.

3.2 Findings
------------

The table lists each case worked, with its outcome and the test or run
that covers it. Bunch names refer to the cases of ``test=reinject`` in
the ECO revision.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Case worked
     - Severity
     - Fix or outcome
     - Covered by
   * - E1
     - Re-injection at countdown 1, the last blanking turn. In cycle t + 9 the slot update sees ``flag[8]`` = 1, ``countdown[8]`` = 1 and ``step[8]`` = 0
     - none
     - Holds. The base writes countdown 0, and the ECO writes ``BLANK_TURNS`` and step 0, so the kick stays zero for ``BLANK_TURNS`` more turns. The gate patch writes the same word, because ``flag[8]`` selects ``BLANK_TURNS`` on the nine countdown bits and forces the five step bits to 0
     - ``test=reinject``, bunch ``last``
   * - E2
     - Re-injection in the first blanking turn, with the countdown read as ``BLANK_TURNS``
     - none
     - Holds. The ECO writes ``BLANK_TURNS`` again instead of ``BLANK_TURNS`` - 1, so the blanking ends one turn later than in the base. With ``BLANK_TURNS`` = 1 this turn is also the last one (E1), and with 0 no bunch blanks and both revisions agree
     - ``test=reinject``, bunches ``first`` and ``short`` (``BLANK_TURNS`` = 1)
   * - E3
     - Re-injection in mid-blanking, once and twice
     - none
     - Holds. Each restart reloads the full length
     - ``test=reinject``, bunches ``middle`` and ``again``
   * - E4
     - Detection of a bunch whose previous write-back to SRAM 2 is recent, a read-modify-write of one word
     - none
     - Holds without forwarding. The write of turn n lands at E10 and the read of turn n + 1 comes 422 cycles later. The ECO changes only the written value, not the write enable or its timing
     - ``test=reinject`` reads each re-injected bunch one turn after its write-back. A read and a write of one address in one cycle cannot occur in RUN, so no run targets it
   * - E5
     - Injection of a bunch whose step is held by the clamp
     - none
     - Holds. Such a bunch has countdown 0, so the detection takes the first row of the slot-state table in both revisions. A blanking bunch never clamps, because its kick is masked
     - ``test=reinject``, bunch ``clamp`` (held at step 2, injected, then re-injected at countdown 3)
   * - E6
     - Re-injection at step 31
     - none
     - A bunch at step 31 has countdown 0, so the detection is a first injection in both revisions. Only a detection loads the countdown, and it also clears the step, so a bunch with a nonzero countdown always has step 0. The step reset of the ECO therefore writes the value that the base writes already, and only the countdown restart is visible at the ports. The five step gates of each lane stay, because the patched RTL and the equivalence check ask for them
     - ``test=reinject``, bunch ``top`` (injected, climbed to step 31, injected again with no kick changed against the base), and the equivalence check of the ECO revision for the step bits
   * - E7
     - Resynchronization while a bunch blanks
     - none
     - Holds. The flush drops ``valid[1]`` to ``valid[8]`` and the pending SRAM 2 write, and the clear writes 0x007C0000 to each word, so both revisions restart from countdown 0 and step 31. The ECO touches neither the flush nor the write enable nor the clear
     - Not covered by a bench run, since no run resynchronizes during blanking. The equivalence check covers the gate patch
   * - E8
     - Clamp count and alarm at a restart
     - none
     - Holds. The detection turn and the blanking turns are masked, so ``clamp`` is 0, the count is written as 0 and no alarm is raised in either revision. The restart only delays the next count. The clamp-count and alarm registers are not among the changed registers, so the gate patch leaves them alone
     - The equivalence check of the ECO revision. The alarm at a restart is not covered, because ``test=reinject`` runs with ``CLAMP_LIMIT`` = 0
   * - E9
     - New flip-flop or scan change
     - none
     - None is needed. ``flag[8]``, ``countdown[8]``, ``step[8]`` and ``BLANK_TURNS`` are registered already. The patch is 14 gates a lane (nine ``sg13g2_mux2_1`` and five ``sg13g2_nor2b_1``) in front of ``write_word[31:18]``, 42 in all, and chains, clock tree and flip-flops stay as they are. ``flag[8]`` grows from 3 to 17 loads and is buffered by the repair that follows the patch
     - The equivalence, ``frozen`` and ``goals`` checks of the ECO revision
   * - E10
     - Bench cases of the ECO revision. The first patched copy took the base's case files, so it had no ``reinject`` files, and its ``inject`` case expected the base rule for bucket 361, which is re-injected at countdown 1
     - high
     - The ECO RTL failed that ``inject`` case with 6 kick errors on lane 1, and the bench reported the ``reinject`` case files as missing. Fixed: the patched generator now writes the copy's cases when the copy is made, and the cases that differ from the base are listed
     - The bench check of the ECO revision, and ``check-eco-base``, which requires the ``reinject`` case to fail on the base RTL on kicks alone
   * - E11
     - Tie-high cells in the simulation of the gate-patch script
     - low
     - A Liberty function of constant 1 is simulated as one pattern set instead of all. No logic gate reads a tie-high in the present netlists (only flip-flop and SRAM pins do), so the changed registers were found correctly. Fixed: a constant 1 is now the all-ones word, and the script plans the same 42 gates
     - The equivalence check of the ECO revision, which would reject a patch built on a wrong word

4. Release 1.2 review
=====================

4.1 Scope
---------

Release 1.2 changes the RTL after freeze in two places, for the reasons
given in the design specification, section 9: the coefficient read-back
words are registered in the lanes, and the tap products leave E3 as two
carry-save rows. Each change was read in a review pass separate from
the one that wrote it, against the RTL before and after, both
specifications and the locked testbench. The pass ran the locked
bench's nine runs on copies of the RTL, the 7- and 8-tap runs, a
harness of its own around the bridge, the register bank and the
coefficient sets with asynchronous clocks, a synthesis with the
project's script and, for the products, an exhaustive check of the rows
and a random comparison of the FIR sum with the old RTL at 6, 7 and 8
taps. It did not run placement, sign-off or the ECO flow.

4.2 Findings
------------

The table lists each case worked, with its outcome and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Case worked
     - Severity
     - Fix or outcome
     - Covered by
   * - C1
     - Coefficient read of every lane and tap, staged and active, at 6, 7 and 8 taps, unmapped taps and lane 3, a read right after a write of the same word, 80 back-to-back reads across lanes
     - none
     - Holds. A mapped coefficient read takes 4 core cycles from the taken request to the acknowledge, every other access 3
     - ``make check-read``, scenarios 1 and 5, and the locked bench's ``bus`` run
   * - C2
     - An active-set load at each edge around a read, a staged write held by a pending commit, and reads while a commit is pending
     - none
     - Holds. A load at the edge where the core takes the request is seen, a later one is not, as before the change. No word is torn, and reads do not wait for the commit
     - ``make check-read``, scenario 2, and the ``commit`` run
   * - C3
     - Core reset and AHB reset at 24 offsets of a coefficient read, in SELECT, both PERFORM cycles and ACKNOWLEDGE
     - none
     - Holds. The transfer ends with ERROR, or OKAY with correct data when it had finished, and the next accesses are correct. The locked bench resets only during other accesses
     - ``make check-read``, scenarios 3 and 4, at 20 offsets each
   * - C4
     - The read wait on the path to the clock-gate enables
     - low
     - The first version put the wait into ``perform`` and so into the write strobe, 0.15 ns more on the enables of lane 2's staged gates. Fixed: the strobe is built without it, the same function as in release 1.1
     - Setup slack of the clock-gate enables in runs r24 and r25
   * - C5
     - Freeze record and documents
     - low
     - The specification said that no RTL change had been made since freeze. Fixed: section 9 lists both changes with their reasons, and the interface document gives the extra core cycle
     - Design specification, section 9, and interface specification, section 5.4
   * - C6
     - Rows of the Booth product at every input, the FIR sum against the old RTL, and the 29-bit bound at 8 taps
     - none
     - Holds. The rows add up to the product modulo 2^29 at all 67,108,864 inputs, the sum is bit-exact at 6, 7 and 8 taps, and the largest sum at 8 taps is 2^27
     - ``make check-booth``, and the locked bench's ``workload`` run
   * - C7
     - Cell area of the product rows
     - high
     - The rows were reduced through ``bbf_csa_tree``, whose instance is synthesized apart, so their constant and sign-copy bits reached full adders and 934 tie cells a lane. The cell area grew by 12% and the starting utilization of the locked core reached 54.4%. The reduction written inside ``bbf_booth_rows`` gave 631,591 um2 against 690,994, but its placement missed setup at the bucket compare and the gain lookup, so release 1.2 keeps the instance. Closed: synthesis flattens the helpers before optimization (commit f4e1be4), 565,952 um2 and 31,776 logic cells, and both revisions laid out with it passed sign-off in run r32 (section 5, R1)
     - Runs r24, r25, r27, r30 and r32
   * - C8
     - The tree stage at the commit of the product change alone
     - low
     - The useful-skew step of the tree selects the old product registers and stops on an empty list. Only that one commit is affected, since the next one removes the step
     - Runs r23 to r25
   * - C9
     - E4 depth with twelve rows
     - none
     - The tree grows from 3 to 5 levels at 6 taps (6 at 8 taps), 2.2 to 2.6 ns of cells, within the 7.5 ns budget. E4 is now the FIR's tightest stage, with about 4 ns of its 7.3 ns in wire-loaded stages at placement
     - Runs r24 and r25
   * - C10
     - Latency, throughput, the whole-turn commit, X after reset and scan
     - none
     - Holds. Latency stays 9 cycles and the ``gains`` run lands each write in the same cycle. The 36 product flip-flops whose input is constant 0 stay in the netlist and in the chains. Release 1.3 removes them in synthesis (section 5, R4)
     - The locked bench, ``make check-scan`` and ``make check-reset``

5. Release 1.3 review
=====================

5.1 Scope
---------

Release 1.3 recovers the area of finding C7 in synthesis and makes two
RTL changes after freeze for the paths that run r25 missed (design
specification, section 9). The changes were read in a review pass
separate from the one that wrote them, at commit bb349e1, against
release 1.2's RTL (dcc8543), both specifications, the integration notes,
the SDC and the sign-off configuration. The pass worked the cases below
cycle by cycle. It ran the locked bench on the RTL (9 of 9 runs) and on
the gate-level netlist of the project's synthesis (9 of 9),
``tests/run_read.sh`` and ``tests/run_taps.sh``, Yosys proofs of the
sequencer with every register free and of the whole block against
release 1.2, an exhaustive table of the compare over every bucket, read
index and lane, random comparisons of the FIR and the gain stage over 2
million cycles each, and logic-only timing of both netlists. It did not
run placement, sign-off, the ECO flow or the views. The commits after
bb349e1 answer its findings, and the rows give the run that shows each
answer.

5.2 Findings
------------

The table lists each case worked, with its outcome and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Case worked
     - Severity
     - Fix or outcome
     - Covered by
   * - R1
     - Synthesis change: the carry-save helpers and the slot update flattened into their users
     - none
     - Holds. The FIR and gain-stage netlists match their RTL, and the whole netlist passes the locked bench. No removed register is needed by scan, the bench or the specification
     - ``make check-fir-netlist`` at 6, 7 and 8 taps, sign-off's ``gatesim`` and ``equiv``, run r27
   * - R2
     - RTL change: the bucket compare of an arming event by its bucket number, at buckets 0, 1295 and the slot read next, back-to-back events, an event while armed, buckets 1296 to 2047, ``ARM_TURNS`` = 0, the start of a turn, a resync and a reset
     - none
     - Holds. The compare agrees with release 1.2's in every case and for every bucket up to 1295
     - ``make check-equiv`` and ``make check-compare``, scenarios 1, 2, 4 and 5
   * - R3
     - RTL change: the E3 gain register in the register bank, with a table write in the cycle a lane reads that step, bus reads of the table and a reset of either domain
     - none
     - Holds. The bunch being read gets the old value and the next one the new, as before. Bus reads do not pass through the moved register
     - ``make check-equiv`` and ``make check-compare``, scenarios 3 to 5
   * - R4
     - Registers removed by synthesis: 64 a lane
     - none
     - Constant bits (27), merged sign copies (30) and gain-product bits that cannot reach the kick (7). Finding C10's 36 constant product flip-flops are among them
     - The locked bench on the gate-level netlist, ``make synth-units``
   * - R5
     - Length of the compare's cycle at bb349e1
     - high
     - The multiply left the cycle, but the read index's decode, the 3 x read_index add, the lane add and the compare stood in series, and run r27 missed by 0.246 ns at placement. Fixed in two steps: the event registers sit with the counter (commit a6d88cf), and the running case compares against 3 x ``index_q`` + 3 + lane (commit deaaf1d)
     - Runs r27 to r30
   * - R6
     - The compare at ``index_q`` = 511, a state the counter never reaches
     - low
     - Found by the formal check at commit deaaf1d: the read index wraps there and the new select did not. Fixed at commit a7ac550, so the sequencer is combinationally equivalent to release 1.2's
     - ``make check-equiv``
   * - R7
     - Scan chain lengths in the integration notes
     - medium
     - Section 7 gave 511 flip-flops a chain, the release 1.2 figure. Fixed: 486 or 487 for the release 1.3 netlist
     - Integration notes, section 7, and run r30's stitch
   * - R8
     - Freeze record, findings C7 and C10, and section 5.2 of the specification
     - low
     - The freeze table, the findings and the placement of the gain register did not follow the change. Fixed in the specification, sections 3.1, 5.2 and 9, and in findings C7 and C10
     - Design specification, section 9
   * - R9
     - The comment in the synthesis script that every module stays apart until mapping
     - low
     - No longer true for the flattened helpers. Fixed at commit f4e1be4, which rewrote the comment with the synthesis change
     - None
   * - R10
     - The ``record`` check of sign-off against release 1.2's figures
     - low
     - Synthesized cells fall by 23%, beyond the check's tolerance. The figures are recorded again with the new base
     - ``runs/signoff.csv``, run r30

