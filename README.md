# Magelang-BBF

Magelang-BBF (`bbf`) is a three-lane bunch-by-bunch feedback processor for
a 352 MHz storage ring with 1,296 buckets. Each lane takes one bunch per
core cycle at 117.3 MHz, detects injection transients, rescales the
stored history of a flagged bunch, filters it with a 6-tap FIR and applies
a per-bunch gain schedule before the kick leaves on a 12-bit port. A shared
sequencer holds the bunch counter, the event arming and an AHB-Lite
register bank. The block is hardened flat in IHP SG13G2 with nine two-port
512 x 32 SRAMs.

![Routed layout of run r15: three lane bands, each under its row of three SRAMs, and the sequencer band along the north edge](runs/img/r15_routed.png)

## Status

The block is signed off at its base revision. `make signoff` rebuilt
every stage from synthesis to GDS (run r15), and `signoff run
signoff/bbf.toml` in full, both modes and every corner, on that build
ended with `SIGNOFF PASS bbf: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`. The own checks of the target passed too.
`signoff/pending` is empty and has been removed. The first sign-off run
of r15 ended with SIGNOFF FAIL only because the three open-item rows of
run r14 were still listed with nothing failing under them. They were
removed and the run was repeated on the same build. The functional ECO
revision is not yet made.

The RTL is frozen at commit 9496c61 (specification, section 9), and the
outline is fixed at 2,437.92 x 1,625.40 um. From freeze on, an RTL change
needs a reason from a sign-off report, the design review or a failing
test. Figures below come from run r15 (flow of commit c0bf95c, bench of
commit 9bfe0b4, RTL of commit 9496c61) unless the row says otherwise.
The run records are in `runs/`, and `runs/signoff.csv` holds the figures
that the sign-off run recorded (written by `signoff run --record`).

Closed:

- RTL of every unit at full size, `TAPS` = 6, one module per file. Reference
  model, generated cases and the self-checking testbench: 8 runs pass on
  the RTL, and the own test runs the RTL against the model at 7 and 8 taps.
- Function in sign-off: bench, coverage 99.0% of lines and 98.9% of
  branches, mutants 29 of 30 and control mutants 20 of 20, gate-level
  simulation of the synthesized and final netlists, equivalence and the
  RTL match.
- Floorplan by query (3:2 outline at 52.10% starting utilization, lane
  bands, SRAM rows facing their logic, pins by edge), power grid, scan
  chains stitched by location, and the own floorplan check (23 of 23).
- Clock tree to the plan: insertion delay 2.622 ns against 2.7 ns on the
  extracted final database, every SRAM clock 0.6 to 0.9 ns ahead of its
  registers, port register skew 0.152 ns (own check). Tap products are
  clocked 0.3 to 0.6 ns late on purpose (run r14).
- Timing in both modes at the slow, typical and fast corners with
  extracted parasitics: setup slack +0.019 ns and hold slack +0.040 ns
  at worst, after the timing ECO on the routed database (run r15).
- Routing: global route with no overflow, detailed route with no
  violation, no antenna net, fill without decap cells, GDS streamed with
  KLayout with every via and pin label. Sign-off DRC (0 violations) and
  LVS pass.
- Static IR drop 0.83% (10.0 mV) at 97.1 mW with the supply fed at
  modelled TopMetal2 crossings of a 100 um pitch (integration notes,
  section 4).
- Own checks on the final database: insertion delay, SRAM clock lead and
  port skew, scan flush of all 10 chains, and the four-state reset
  simulation (6 of 6 control outputs known). Each is seen to fail on a bad
  input (`make check-negative`, specification, section 10).

Open:

- The setup margin is thin (+0.019 ns). The register bank's
  staged-coefficient read, whose tap select goes out to a lane and back,
  is the worst path, and the lane 2 clamp alarm and the tap products
  follow (runs r13 to r15).
- One mutant survives (a gain-table clock gate inverted at entry 7),
  since no port shows the cycle in which a bus write lands.
- The functional ECO revision.

## Targets and results

The table compares the specification's targets with the measured
figures. Timing is sign-off's, with 5% derates and extracted parasitics,
unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 8.525 ns, 0.26 ns uncertainty | setup slack +0.019 ns (func, slow) | r15 sign-off |
| AHB clock | 20 ns, 0.6 ns uncertainty | met, +8.93 ns in the flow's extracted report | r15 |
| Hold, 50 ps uncertainty | 0 ns | +0.040 ns (fast, both modes) | r15 sign-off |
| Scan shift | 25 MHz | setup +4.04 ns, hold +0.040 ns | r15 sign-off |
| Sample-to-kick latency | at most 9 cycles | 9 cycles | r15 sign-off bench |
| Throughput | 3 bunches per cycle | 3.0 | r15 sign-off bench |
| Core-clock insertion delay | at most 2.7 ns | 2.622 ns (own check, extracted) | r15 |
| Outline | 3:2 at 52% starting utilization | 2,437.92 x 1,625.40 um die, 52.10% | locked at freeze |
| Die area (`die_area_um2`) | at most 3,962,596 um2 (locked at freeze) | 3,962,595 um2 | r15 sign-off |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing above | r15 sign-off |
| Static IR drop | 2.5% per rail (1.5% planned) | 0.83% | r15 sign-off |
| Power | | 97.1 mW on the bench workload | r15 sign-off |
| DRC, LVS | clean | 0 DRC violations, LVS match | r15 sign-off |
| SRAM clock lead | 0.6 to 0.9 ns (plan) | within at all 18 pins | r15 |
| Synthesized cells | about 32,000 planned | 37,697 (buffers and ties aside) | r15 sign-off |
| Placed cells | | 60,167, utilization 57.7% | r15 sign-off |

The die area at freeze is the locked 3:2 outline: the scan-inserted
standard cells (663,160 um2) and the nine SRAMs (1,355,851 um2) over
0.52 give 3,882,713 um2 of core. The nearest whole rows and sites give a
2,417.76 x 1,602.72 um core (52.10%), and the insets of 10.08 um and
11.34 um give the 2,437.92 x 1,625.40 um die, 3,962,595 um2
(specification, section 5.1).

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `bbf` |
| `tb/`, `tests/` | self-checking testbench, generated cases and own tests |
| `model/` | bit-accurate reference model |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off stages, and the own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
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

`.ci/run` installs what it needs and runs this command, the own tests (`make check-cases`,
`make check-taps`), the flow through global placement (`make ci-flow`),
the floorplan check (`make check-floorplan`), the check of the IR-drop
feed points (`make check-power-sources`) and `signoff run --early` on
the placed database. Coverage is part of the command from RTL freeze on.

`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views, runs `signoff run signoff/bbf.toml` in full, and then the
own checks (`check-floorplan`, `check-clock`, `check-scan`,
`check-reset`) on the final database. It took 2 hours 10 minutes on eight
threads (run r15). Stages redo only when their inputs' content changes.
