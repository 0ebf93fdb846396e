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
