# Magelang-BBF

Magelang-BBF (`bbf`) is a three-lane bunch-by-bunch feedback processor for
a 352 MHz storage ring with 1,296 buckets. Each lane takes one bunch per
core cycle at 117.3 MHz, detects injection transients, rescales the
stored history of a flagged bunch, filters it with a 6-tap FIR and applies
a per-bunch gain schedule before the kick leaves on a 12-bit port. A shared
sequencer holds the bunch counter, the event arming and an AHB-Lite
register bank. The block is hardened flat in IHP SG13G2 with nine two-port
512 x 32 SRAMs.

![Routed layout of the base revision (run r34): three lane bands, each under its row of three SRAMs, and the sequencer band along the north edge](runs/img/r34_routed.png)

The block comes in two revisions with the same outline, pins, clock tree
and power grid. The base revision `bbf` behaves as the present FPGA
processor. The ECO revision `bbf_eco` restarts the blanking of a bunch
that is re-injected while it still blanks, and was made by a script on
the routed base database (specification, section 8).

## Targets and results

The table compares the specification's targets with the measured
figures of both revisions. Timing is sign-off's, with 5% derates and
extracted parasitics, unless the row says otherwise. The figures come
from run r34, laid out at commits 1560ec4 and cb80799 and signed off at
commit cb80799 with `--record`, a development run (section Status).
Release 1.2's figures are in record r26.

| Target | Specification | `bbf` (r34) | `bbf_eco` (r34) |
|---|---|---|---|
| Core clock | 8.525 ns, 0.26 ns uncertainty | setup slack +0.849 ns (func, slow) | +0.849 ns |
| Release margin | +0.05 ns on both cell Liberty revisions | +0.849 ns on 0.1.3 (sign-off), +0.739 ns on 0.1.4 (own check) | +0.849 ns, +0.739 ns |
| AHB clock | 20 ns, 0.6 ns uncertainty | met, +8.74 ns in the flow's extracted report | met |
| Hold, 50 ps uncertainty | 0 ns | +0.047 ns (fast, both modes); +0.019 ns on 0.1.4 | +0.047 ns; +0.019 ns |
| Scan shift | 25 MHz | setup +3.723 ns, hold +0.047 ns | setup +3.723 ns, hold +0.047 ns |
| Sample-to-kick latency | at most 9 cycles | 9 cycles (bench) | 9 cycles |
| Throughput | 3 bunches per cycle | 3.0 (bench) | 3.0 |
| Core-clock insertion delay | at most 2.7 ns | 2.252 ns (own check, extracted) | 2.252 ns |
| Outline | 3:2 at 52% starting utilization, fixed at freeze | 2,437.92 x 1,625.40 um die, 52.10% at freeze, 51.05% with the present netlist | the same |
| Die area (`die_area_um2`) | at most 3,962,596 um2 (locked at freeze) | 3,962,595 um2 | 3,962,595 um2 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing above | the same |
| Static IR drop | 2.5% per rail (1.5% planned) | 0.13% (1.58 mV, VSS) | 0.13% |
| Power | | 95.40 mW on the bench workload | 95.41 mW |
| DRC, LVS | clean | 0 DRC violations, LVS match | the same |
| Antenna | the kit's ratio of 200 | sign-off's check clean; the kit's deck with the SRAMs' own metal, counting a diffusion only from the metal that joins it (own check): one gate at 200.5, a miss | the same gate at 200.5 |
| SRAM clock lead | 0.6 to 0.9 ns (plan) | within at all 18 pins | within at all 18 pins |
| ECO size | at most 150 added, 300 moved | | 48 added in sign-off's count (57 with the router's diodes), 0 moved |
| Synthesized cells | about 32,000, at most 48,000 in sign-off (1.5 times the planned size) | 38,583 (31,816 buffers and ties aside) | 38,585 (31,821) |
| Placed cells | | 48,082 standard cells (1,588 antenna diodes), 766,450 um2 | 48,139 standard cells, 767,212 um2 |
| Mutants caught | | 30 of 30, control 20 of 20 | 30 of 30, control 20 of 20 |

Sign-off times the standard cells with the flow platform's copy of the
slow Liberty (revision 0.1.3). The kit's own copy (revision 0.1.4), which
the flow reads, is slower, and `make check-margin` times each final
database on it with sign-off's extraction (record r21, section 1).

The die area at freeze is the locked 3:2 outline: the scan-inserted
standard cells of the frozen netlist (663,160 um2) and the nine SRAMs
(1,355,851 um2) over 0.52 give 3,882,713 um2 of core. The nearest whole
rows and sites give a 2,417.76 x 1,602.72 um core (52.10%), and the
insets of 10.08 um and 11.34 um give the 2,437.92 x 1,625.40 um die,
3,962,595 um2 (specification, section 5.1). The present netlist starts
placement at 51.05% of that core (run r33, specification, section 9).

## Release 1.2

Release 1.2 is commit dcc8543 (tag `v1.2`), signed off in run r26. It
gives the block a setup margin of at least 0.05 ns on both revisions of
the standard-cell Liberty. Release 1.1 read +0.019 ns in sign-off and
-0.092 ns on the kit's revision 0.1.4, with three path classes below
0.10 ns: the tap products, the staged-coefficient read and the clamp
alarm (record r21). Two RTL changes after freeze remove the first two at
their cause (specification, section 9, and design review, section 4):

- Each lane registers its coefficient read-back words, and the register
  bank waits one more core cycle for a coefficient read, so the tap
  select's way out and the word's way back are timed in separate
  cycles. The bus waits for the core through the handshake, and a
  coefficient read now takes 4 core cycles in the core instead of 3
  (interface specification, section 5.4).
- The tap products leave E3 as two carry-save rows, as the rank table
  plans, and their clocks no longer need useful skew.

The flow now repairs to 0.2 ns of setup slack, 0.15 ns at the timing ECO,
and sign-off has a goal of at least 0.05 ns on `setup_slack_ns`.
`make check-margin` times each final database on revision 0.1.4 with
sign-off's extraction and fails below the margin or on a negative hold;
it fails on the release 1.1 databases (-0.092 ns, record r21). Run r24
built both revisions from commit bb7cf79, whose RTL, flow and sign-off
settings equal those of dcc8543, and signed both off with `--record`.

A fresh clone of dcc8543, with an empty build folder, then built both
revisions and signed both off with the release bars in one call of
`make signoff THREADS=8 SIGNOFF_FLAGS=--release`, which ended with exit
status 0 after 295 minutes (run r26), with a second build of bb7cf79
beside it for the byte comparison:

```
SIGNOFF PASS bbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS bbf_eco: 31 passed; not applicable: rebuilt, levels, faults
```

| Worst slack, slow corner, functional setup | 0.1.3 (sign-off) | 0.1.4 (`make check-margin`) |
|---|---|---|
| `bbf`, release 1.1 (r20, r21) | +0.019 ns | -0.092 ns |
| `bbf`, release 1.2 (r26) | +0.315 ns | +0.158 ns |
| `bbf_eco`, release 1.2 (r26) | +0.315 ns | +0.158 ns |

Hold is positive at both corners, in both modes and on both Liberty
revisions (+0.035 ns at worst, on 0.1.4). The own checks passed on both
revisions, the margin check among them, and the hand-off views were
rebuilt and pass `make abstract-check` (2,868 comparisons each, no
failure). The `record` check found every recorded figure equal to run
r24's (20 of 20 at each level). The layouts, netlists, Liberty views and
SDC equal those of a second build of bb7cf79 byte for byte, and the GDS
and SPEF apart from their dates. Record r26 gives each figure beside
release 1.1's with its cause, the wall time of each stage and the SHA-256
of every hand-off view. Runs r22 (a tighter synthesis target and
rebuffering) and r25 (the product rows reduced inside their module, for
59,000 um2 less cell area) were tried and rejected.

Closed at release 1.2 (r26): the setup margin of 0.05 ns on both cell
Liberty revisions in both revisions of the block; every check of
sign-off at both levels, with the release bars; the own checks; the
views of both revisions with their check.

Open at release 1.2 (r26): the items of the Status section below.

## Release 1.1

Release 1.1 is commit 7115f38 (tag `v1.1`), signed off in run r20. It
replaces the Liberty abstract of both revisions with twelve views, one
for each revision, mode and corner, and checks every port bit of each
against flat timing. Everything up to each revision's final database
and GDS is that of release 1.0. A fresh clone of the commit, with an
empty build folder, built and signed off both revisions with the release
bars in one call of `make signoff THREADS=8 SIGNOFF_FLAGS=--release`,
which ended with exit status 0 after 152 minutes:

```
SIGNOFF PASS bbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS bbf_eco: 31 passed; not applicable: rebuilt, levels, faults
```

The check of the views passed on both revisions, 2,868 comparisons each
with no failure, and no arc was optimistic; the most pessimistic arc is
0.091 ns (integration notes, section 8). The same check fails on the
release 1.0 views, with 2,667 failures in 2,748 comparisons (r20,
section 3). Every sign-off figure, layout, netlist and SPEF equals that of run r19 (r20, sections 4 and 5).

Closed at release 1.1 (r20): every check of sign-off at both levels,
with the release bars; the own checks; the Liberty views of both
revisions, in both modes and at all three corners, with their check.

Open at release 1.1 (r20): the items of release 1.0 below, apart from
the Liberty abstract.

## Release 1.0

Release 1.0 is commit bd68953 (tag `v1.0`), signed off in run r19. A
fresh clone of that commit, with an empty build folder, built both
revisions and signed both off with the release bars in one call of
`make signoff THREADS=8 SIGNOFF_FLAGS=--release`, which ended with exit
status 0 after 133 minutes:

```
SIGNOFF PASS bbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS bbf_eco: 31 passed; not applicable: rebuilt, levels, faults
```

The own checks passed on both final databases (r19). Every figure of
r19 equals that of runs r16 and r17 and of `runs/signoff.csv`, which
the release's `record` check compared (20 of 20 figures at each level).
The layouts, netlists, LEF, Liberty and SDC equal those of r16 and r17
byte for byte, and the GDS and SPEF apart from their dates. Record r19
gives the SHA-256 of every hand-off view of both revisions and the wall
time of each stage.

An earlier clone of the same commit, started with `--release --record`,
built every stage but stopped at both sign-off commands with `SIGNOFF
ERROR`, since the tool takes those two flags only in separate runs; a
second call there with `--release` gave the same verdicts and views
(r19, section 1). At a release of over 10,000 cells the DRC deck leaves
out the kit's extra rules; runs r16 and r17 ran them on GDS files equal
to the release's apart from their dates, with no violation.

Closed at release 1.0 (r19): every check of sign-off at both levels,
with the release bars; the own checks (floorplan 23 of 23, insertion
delay 2.622 ns against 2.7 ns, every SRAM clock lead within 0.6 to 0.9
ns, scan 10 of 10 chains, reset 6 of 6 outputs); the functional ECO
within its limits (48 added in sign-off's count, 0 moved); the hand-off
views of both revisions.

Open at release 1.0 (r19):

- The setup margin is thin, +0.019 ns in sign-off in both revisions, and
  on the kit's newer Liberty, which the flow reads, the worst path misses
  by 0.092 ns (the flow's final report in r19).
- The Liberty abstract is optimistic on the inputs by the derate (up to
  0.13 ns at the slow corner) and on output hold by up to 0.25 ns
  (integration notes, section 8).
- The `gains` run of the bench locks the bus clock to the core clock.
- No test patterns were generated and no fault coverage was measured.
- Density was not checked in any run, and the release left out the
  kit's extra DRC rules (run clean in r16 and r17).

## Status

### Present design, run r34

The present design adds to release 1.2 the area recovery of design
review finding C7, five mends after freeze (specification, section 9)
and antenna diodes beside the SRAMs' pins. It is not a release. Run r34
laid both revisions out again, from global route on at commits 1560ec4
and cb80799, and signed them off at commit cb80799 with `--record`. The
present commit differs from cb80799 in the documents and in one comment
of `flow/scripts/antenna_repair.tcl` (record r34, section 1). Figures in
this subsection are run r34's.

- Synthesis flattens the carry-save helpers, the slot update and the
  history wrapper into their users before optimization. The netlist has
  566,513 um2 of standard cells, 38,583 cells in all and 31,816 logic
  cells, buffers and ties aside, against 690,994 um2 and 40,610 logic
  cells in release 1.2. The sequencer compares an arming event by its
  bucket number, and the register bank registers each lane's E3 gain
  beside the table (runs r27 to r30). `make check-equiv` proves the
  block equivalent to release 1.2's RTL with the mends applied, and
  `make check-compare` runs both side by side through five scenarios.
- An event one core cycle after a detecting bunch no longer sets
  `STICKY.EVENT_OVERRUN` (`make check-overrun`).
- A reset edge close to an `hclk` edge can no longer load the bridge's
  request, holding registers, phase or read data in part, and a short
  core reset can no longer repeat an access. `hresetn` enters the phase
  and the request on an `hclk` edge, the AHB domain takes no reset from
  `rst_n`, and the core's request synchronizer resets high (`make
  check-reset-cross`, `make check-short-reset`).
- The core takes a register request only while `STATUS.READY` is 1, so
  a write that a core reset turns into ERROR is never performed (`make
  check-address-reset`). A write is handed to the core one `hclk` edge
  after its data is loaded, so a master that clears its outputs at once
  at its reset cannot hand the core torn data (`make
  check-reset-cross-async`). A read takes as long as in release 1.2,
  and a write one `hclk` cycle more. The `gains` run's bus script is
  generated for that crossing, and its expected kicks are the locked
  ones.
- The hand-off SDC sets propagated clocks with no condition, and its
  check reads it with no flag of the flow.
- An `sg13g2_antennanp` lies within 20 um of each SRAM input and of
  each gate that an SRAM output drives: 1,505 diodes on 3,024 pins
  (specification, section 5.2). The SRAM's LEF states the metal inside
  the macro, but the router's antenna check and repair do not add it to
  the routed wire; in run r33's GDS two address nets of lane 0 SRAM 1
  were reported at 243 and 229 against 200, with the macro's own metal
  and gates counted. `make check-macro-diodes` finds
  every pin protected in both revisions, and fails on the tree's
  database, which has no diode yet.
- `make check-antenna-strict` runs the kit's antenna deck on the GDS,
  with the SRAMs' own metal and gates, in a copy that counts a driver or
  diode only from the metal that joins it. Sign-off's antenna check
  sees of a macro only what its LEF states, so this check stands in for
  the nets into and out of the SRAMs. It finds no SRAM net over the
  ratio, and one gate over it (see Open below).
- Both revisions pass sign-off with the kit's extra DRC rules in full,
  and every own check but the strict antenna check: setup +0.849 ns in
  sign-off and +0.739 ns on revision 0.1.4, hold +0.047 ns in sign-off
  and +0.019 ns on revision 0.1.4, insertion delay 2.252 ns, IR drop
  0.13%, 95.40 mW, floorplan 23 of 23, scan 10 of 10 chains, reset 6 of
  6 outputs, and the views' check with 2,868 comparisons a revision and
  no failure. Sign-off ran in a checkout that did not sit beside the
  locked files, so its lock check read N/A there; run from the project's
  checkout, the lock check passed for both revisions:

  ```
  SIGNOFF PASS bbf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS bbf_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  ```

- The ECO revision was made again on the new base by its scripts: 42
  gates and 6 buffers (48 in sign-off's count, 57 with the router's
  diodes), none moved, no new SRAM diode needed, and the slot-state
  update paths keep at least 3.711 ns of setup (record r34, section 4).

Open on the present design:

- Antenna, a miss in both revisions: the enable input (`GATE`) of lane
  0's active-coefficient clock gate
  (`u_lane0.u_coefficients.u_active_gate.u_cell`, net `net12163`) reads a
  cumulative ratio of 200.5 against 200 from Metal4 up in the strict
  copy of the kit's deck. The router's check reads it at 199.3, and
  `repair_antennas` with its margin of 10% found no violation there, so
  no antenna round gave it a diode (record r34, section 3). `make
  check-antenna-strict` fails on both revisions for it.
- No release run was made, so the design has no release bars, byte
  comparison or tag.
- The reset benches ran on RTL and on the bridge's own netlist, not on
  the final netlist.
- The worst hold is a scan path into a gain-table register, +0.019 ns
  on revision 0.1.4 of the cell Liberty.
- The view of `hresetn`'s removal arc is 0.104 to 0.341 ns more
  pessimistic than flat timing, for a cause not analysed (record r34,
  section 3).
- The items of release 1.2 below stay open apart from the cell area.

### Release 1.2

Release 1.2 is commit dcc8543 (tag `v1.2`). Both revisions were built
from a fresh clone and signed off with the release bars in run r26, and
pass every own check. Its figures and layouts equal those of
development run r24 (commit bb7cf79, the same RTL, flow and sign-off
settings). Figures below are run r26's unless they name another run;
where they name r24, r26 gave the same.

Closed:

- RTL of every unit at full size, `TAPS` = 6, one module per file.
  Reference model, generated cases and the self-checking testbench: 9
  runs pass on the base RTL and 10 on the ECO RTL, and the own test runs
  the RTL against the model at 7 and 8 taps. The `gains` run places a
  bus write between two chosen bunches and catches the last surviving
  mutant (30 of 30 caught).
- The two RTL changes of release 1.2, each read in a review pass apart
  from the one that wrote it (design review, section 4), with benches of
  their own:
  `make check-read` (coefficient reads across lanes, commits and both
  resets, 5 of 5 scenarios, all five failing on the RTL without the read
  wait) and `make check-booth` (all 67,108,864 products of the Booth
  rows).
- Function in sign-off: bench, coverage 99.1% of lines and 98.9% of
  branches, mutants 30 of 30 and control mutants 20 of 20, gate-level
  simulation of the synthesized and final netlists, equivalence and the
  RTL match, for both revisions (r26).
- Floorplan by query (3:2 outline at 52.10% starting utilization at
  freeze and 54.38% with the release 1.2 netlist, lane
  bands, SRAM rows facing their logic, pins by edge, ECO regions under
  each SRAM 2), power grid, scan chains stitched by location, and the own
  floorplan check (23 of 23).
- Clock tree to the plan: insertion delay 2.381 ns against 2.7 ns on the
  extracted final database, every SRAM clock 0.6 to 0.9 ns ahead of its
  registers, port register skew 0.179 ns (own check, r26).
- Timing in both modes at the slow, typical and fast corners with
  extracted parasitics: setup +0.315 ns and hold +0.050 ns at worst in
  both revisions in sign-off (revision 0.1.3 of the cell Liberty), and
  setup +0.158 ns and hold +0.035 ns on the kit's revision 0.1.4 (`make
  check-margin`), so the release margin of 0.05 ns holds on both. The
  ECO revision's slot-state update paths keep at least 1.584 ns (r26).
- Routing with no violation and no antenna net, DRC (0 violations) and
  LVS in sign-off, for both revisions.
- Static IR drop 0.66% (7.87 mV) at 99.4 mW in the base revision, with the
  supply fed at modelled TopMetal2 crossings of a 100 um pitch
  (integration notes, section 6).
- The functional ECO: RTL, model and bench changes as patches in `eco/`,
  a design review of the change (design review, section 3), the
  `reinject` run that passes on the ECO RTL and fails on the base RTL
  (`make check-eco-base`), and the scripted ECO stages on the routed base
  database, within the limits of 150 instances added and 300 moved (90
  logic instances added with the diodes, 48 in sign-off's count, none
  moved, r26).
- Hand-off views of both revisions (`make handoff`): GDS, LEF, netlists
  with and without supply pins, SPEF, mode SDC that loads without the
  sign-off tool's helper and gives the project's port slacks within 0.4
  ps, and twelve Liberty views, one for each revision, mode and corner
  (`bbf_func_slow.lib` to `bbf_shift_fast.lib` and `bbf_eco_func_slow.lib`
  to `bbf_eco_shift_fast.lib`).
- The Liberty views carry the block's derates on every arc, with late and
  early clock-to-output arcs, and are never more optimistic than flat
  timing on either standard-cell revision by more than 1 ps, at every
  port bit, in both modes and at all three corners, at the SDC's port
  driver and load and at a slow transition with a heavy load (`make
  abstract-check`, integration notes, section 8). The release 1.0 views
  fail that check.
- One `make signoff` from a clean checkout through both revisions, with
  the release bars, in 295 minutes (r26, beside a second build; 133
  minutes alone in r19).

Open:

- The product rows' reduction through `bbf_csa_tree` costs about 59,000
  um2 of cells (design review, finding C7). The present design recovers
  it in synthesis (run r32).
- The `gains` run locks the bus clock to the core clock, so in that run
  `hclk` has the core clock's period rather than 20 ns.
- `signoff run --early` on the ECO's synthesized netlist lists one open
  item: `scan_out` is tied low before the chains are stitched, so its
  `set_max_delay` matches no path there (`signoff/pending`). The whole
  runs judge the final database in full.
- No test patterns were generated and no fault coverage was measured;
  shift mode was timed and each chain flushed in simulation.
- Density was not checked, and the release runs left out the kit's extra
  DRC rules (run in r16, r17 and r24).
- Verilator 5.046 drops the counters of `tests/booth_rows_tb.sv` in its
  optimized build, so `make check-booth` builds it with `-O0`.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL of the base revision, one module per file, top `bbf` |
| `tb/`, `tests/` | self-checking testbench, generated cases and own tests |
| `model/` | bit-accurate reference model |
| `eco/` | patches of the ECO revision and the scripts of its ECO stages |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off stages, and the own checks |
| `signoff/` | sign-off configurations of both revisions, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |

## Tools

The flow needs OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`.
Sign-off is the installed `signoff` command, which the project needs and
does not provide.

## Test command

```
signoff run signoff/bbf.toml --only lock,design,bench,coverage,mutants
```

`.ci/run` installs what it needs and runs this command, the own tests
(`make check-cases`, `make check-taps`, `make check-read`, `make
check-booth`, `make check-compare`, `make check-equiv`, `make
check-fir-netlist`, `make check-overrun`, `make check-reset-cross`,
`make check-reset-cross-async`, `make check-short-reset`, `make
check-address-reset`, `make check-mends-base`), the flow through global
placement (`make ci-flow`), the floorplan check (`make
check-floorplan`), the check of the IR-drop feed points (`make
check-power-sources`) and `signoff run --early` on the placed database.
For the ECO revision it builds the patched sources (`make eco-src`), runs
`signoff run signoff/bbf_eco.toml --only lock,design,bench`, requires the
`reinject` run to fail on the base RTL (`make check-eco-base`), synthesizes
the patched RTL and runs `signoff run --early` on that netlist.

`make signoff` builds the base revision from a clean checkout to GDS and
its hand-off views, signs it off in full with its own checks and the
check of its Liberty views against flat timing (`make abstract-check`),
then makes the ECO revision from the base database and signs that off in
the same way (`signoff-base`, then `signoff-eco`). Among the own checks,
`make check-margin` times each final database on the kit's cell Liberty
(revision 0.1.4), which sign-off does not read, and fails below 0.05 ns
of functional setup or on a hold that is not positive; `make
check-macro-diodes` and `make check-antenna-strict` (about 20 minutes a
revision) judge the antenna diodes of the SRAMs' pins and the GDS's
antenna ratios with the SRAMs' own metal. Stages redo only when their
inputs' content changes. Every stage of both flows must run with the same
`THREADS` (8), since the thread count is part of each stage's inputs.
`SIGNOFF_FLAGS=--release` applies the release bars, as in run r19.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; sign-off takes it only
in a run without `--release`.
