# ECA: echo canceller coefficient adaptation engine

ECA adapts the echo canceller coefficients of a four-port full-duplex cable
node by normalized LMS. Each of four identical partitions (`eca_port`) owns one
RF port, 32 subbands of 16 complex taps held in four two-port SRAMs, and
updates two taps a cycle. The top (`eca`) receives the downstream reference,
keeps the per-subband power estimates, computes each sample's step and
broadcasts reference and steps to the partitions. It also holds the AHB-Lite
registers, the TAP and the memory BIST sequencer. The process is IHP SG13G2 and
the engine clock runs at 136.53 MHz.

![Routed block](runs/eca_final.png)

The specification is in `doc/`: `interface.rst` (ports, registers, formats,
ordering rules, resets, test mode), `plan.rst` (architecture, floorplan,
clocking, power and test), `design_review.rst` (faults found in the plan and
their fixes) and `integration.rst` (what the chip team needs).

## Status

The design is **not signed off**. Release 1.3 is the build of commit
b19abf5 from an empty `build/` by one `make -j3 signoff
SIGNOFF_FLAGS=--record` (`runs/release_1_3.rst`); every figure below comes
from it unless a line names another run. It adds a core wrapper to the top
(review rows W1 to W7, `runs/eca_wrapper.rst`, `runs/wrapper_bench.rst`): a
scan cell on each of the 221 functional inputs and 370 outputs, INTEST and
EXTEST through SCAN_CTRL, the sequencer's flush at the traced chain length
(853), the TAP status change of release 1.2 in the RTL, and the SCAN_CTRL
double request fixed at its cause. The top is rebuilt on release 1.1's
partition, which came out byte for byte as 1.1's. `signoff` is the project's
sign-off command and a tool the project needs, and only SIGNOFF PASS counts
as signed off.

- Partition: SIGNOFF OPEN, 28 checks pass, among them setup (+0.222 ns)
  and hold (+0.032 ns) in every mode and corner, DRC, LVS, equivalence,
  gate-level simulation and IR (VDD 0.53%, VSS 0.45%). Open: the mutant
  draw, 23 of 30 caught (26 needed), after four attempts
  (`runs/eca_port_mutants.rst`).
- Top, whole run in the make: 29 checks pass, among them slack (105 of 105
  items: setup 0 at the borrowing lockup latches, hold +0.071 ns), DRC
  (4,832 s), LVS, equivalence, RTL, gate-level simulation, bench, mutants
  (27 of 30, control 17 of 20), coverage, crossings, electrical, antenna and
  IR (VDD 0.74%, VSS 0.81%). The level rule is open behind the partition,
  and the record check failed: `signoff/pending` still held a row for the
  top's record, which the run's own `--record` made stale. With that row
  removed (commit ea998c6), the top's whole sign-off ran again on the same
  databases: SIGNOFF OPEN, 29 checks pass (DRC 4,582 s), open only the
  level rule.
- Own checks on the release databases: flat timing in every mode and corner
  (setup 0 at the latches, hold +0.023 ns fast), flat clock tree (skew
  0.637 ns, insertion 4.247 ns slow), `scan_en` at all 13,652 enable pins,
  area and spares (37 and 21 groups, all complete), flat IR at 1.25 times
  the heavier load (VDD 1.550%, VSS 1.533%, an estimate), four-state reset,
  BIST on the netlists, floorplan, scan chains (12 of 852 and 4 of 853,
  hops within 150 um, flush equal to the longest chain) and the port timing
  of every interface in func and extest (`runs/port_timing.rst`) pass. The
  top's scan shift simulation failed in the make because its bench still
  shifted a two-bit SCAN_CTRL; with the bench corrected (commit f44877c) it
  passes on the same databases. The stricter antenna deck finds 20 markers
  on 4 shapes at the top (worst ratio 251.6 against 200), which stays open.
- Production test (`runs/atpg.rst`): stuck-at test coverage 97.87% for the
  block and 98.84 to 98.85% for each partition instance, 89.70% transition
  test coverage in the clk domain, all over their targets. The top's own
  faults in INTEST read **92.28%** against 95%. 11,156 patterns (about 0.38
  s a die at 25 MHz, an estimate); the TAP patterns, graded by sequential
  fault simulation, detect 6,115 faults. Every pattern passes in simulation
  of the final netlists in parallel and serially, the seven TAP patterns
  and the EXTEST pattern pass, and 200 of 200 injected faults and 50 of 50
  from the TAP class make their pattern fail.
- Hand-off: incomplete. The fast timing view's `trst_n` recovery arc is
  5.91 ps (1.003%) more pessimistic than the final timing, over the
  agreement rule (1% or 0.5 ps), so `make handoff` stopped before its
  manifest; every other file was written (`runs/release_1_3.rst`).
- Bench: all 12 sign-off runs pass, coverage 99.12% of lines and 98.08% of
  branches (`runs/wrapper_bench.rst`). The TAP status test fails on release
  1.2's done logic in the double-request case and passes on the new RTL
  (`make ci-tap-status`).

Every own check's bad input failed as it should in the make, except the
scan chain check's, whose broken top could not be built: its trace from a
scan output back to the sequencer's gate stopped at six cells, and the
wrapper's repeaters make it seven. With that fixed, and the shift rule
reading the broken chain from the copy's log instead of a fixed chain
number, `make check-scan-bad` ran again on the release databases
(`runs/release_1_3.rst`).

`runs/signoff.csv` holds both levels' figures from the release run
(the partition's whole run in the make, the top's runs in and after the
make, which wrote the same 16 figures). `signoff/pending` holds the open items of the sign-off runs
and of the own checks. Since only SIGNOFF PASS counts, `make signoff` ends
with an error in this state.

`.ci/run` on a clean clone with an empty HOME passed at commit d8ed2f5 in
11 min 37 s with nothing else running, and at 7f982d5 (11 min 31 s) and
a4c4b9e (14 min 33 s) while the release build ran beside it. CI now runs
the sign-off of the sources beside its other steps (`make -j2 ci`). Later
commits change records and the README only.

Open items and weaknesses, each in `doc/design_review.rst` or the release
record:

- the top's own stuck-at test coverage in INTEST misses 95% (92.28%):
  the faults between the functional pins and their wrapper cells, 7,262,
  are the EXTEST class and count as undetected. Most are repeaters on
  the 1.5 mm AHB-Lite wires down the middle channel, whose cells stand
  where the channel meets the strip, since the channel has no rows and a
  cell at the pins would break the hop rule. Without that class the top
  could reach 94.8% at best;
- the partition's mutant draw, 23 of 30; the hold buffer's forwarding
  compares and fifth entry are reached by no legal traffic, and their formal
  covers are undecided (F4, D8);
- the stricter antenna deck at the top: the inputs of two scan-enable
  fanout buffers on nets that also enter a partition's `scan_en` pin, about
  200 um from the diode beside that pin (worst ratio 251.6); the flow gives
  no diode to a gate that shares a net with a partition input. Release 1.1's
  top had none;
- the hand-off's fast view misses its agreement rule on one arc by 0.003
  points (above); the cause was not traced;
- the western scan output gates: only the output inverter of each moved
  beside its pin, and the gate itself stays beside the sequencer behind
  repeaters, so E3 is not fixed at its cause;
- the RTL bench cannot show every wrapper cell both ways through the pins
  (`runs/wrapper_bench.rst`); the pattern simulation on the final netlist
  covers them;
- sign-off times with its own copy of the standard-cell Liberty (revision
  0.1.3), the flow and the own checks with the kit's (0.1.4) (E1, E2);
- `signoff run --release` was not run, since items are open.

RTL freeze is declared at commit 880df60. The RTL changes after it are the
zero read and the scan output gate of release 1.1 (P2, V2) and the core
wrapper of release 1.3 (V3, W1 to W4), each for a fault of the design
review.

| area | state | evidence |
|---|---|---|
| specification, model, review table | closed; wrapper specified | `doc/`, `model/eca_model.py --selftest` |
| RTL of both levels, `LANES = 2` | partition frozen; top with the wrapper (1.3) | `runs/eca_wrapper.rst` |
| bench, coverage, mutants | top draws pass; partition draw 23 of 30 | `runs/wrapper_bench.rst`, `runs/eca_port_mutants.rst` |
| scan, test mode, memory BIST | 16 chains of 852 and 853, flush 853, BIST on the final netlists | `runs/release_1_3.rst` |
| production test patterns | block and partitions over target; top level under 95% | `runs/atpg.rst` |
| partition routed to GDS | release 1.1's, rebuilt byte for byte; 28 checks pass; open: mutant draw | `runs/release_1_3.rst` |
| top with the wrapper routed to GDS | release 1.3; see above | `runs/release_1_3.rst` |
| release 1.3 hand-off | incomplete: no manifest (fast view, one arc) | `runs/release_1_3.rst` |

## Releases

Release 1.3 is the build of commit b19abf5 from an empty `build/` by `make
-j3 signoff SIGNOFF_FLAGS=--record` (`runs/release_1_3.rst`), with the top's
second whole sign-off at commit ea998c6 (one row less in `signoff/pending`)
and the top's scan shift bench corrected at f44877c; no database changed
after the make. Its hand-off is incomplete (above). Later commits change no
flow script, so `make -j3 signoff` at HEAD rebuilds the same databases.

Release 1.2 is the ECO built at commit 73cf843, with its own checks and
hand-off at edd5a3b (`runs/release_1_2.rst`). It stays buildable at commit
218642e, the last commit that holds the ECO: `git checkout 218642e && make
gds-eca_eco1 signoff-eca_eco1`. `make signoff` at later commits no longer
builds it.

Release 1.1 is commit 907aec6 with the databases of its build and the
hand-off that `make handoff` wrote from them (`runs/release_1_1.rst`).

Release 1.0 is commit 69aec4b (`runs/release_1_0.rst`). Its RTL has faults P2
and V2 of the design review. Releases are named by commit only; the
repository holds no tags.

## Targets and results

Every figure comes from the release 1.3 build (`runs/release_1_3.rst`):
its sign-off runs, own checks, ATPG and pattern simulation. The partition
is byte for byte release 1.1's, so its sign-off figures equal 1.1's.
"Estimate" marks a figure that rests on estimated power.

| target | limit | measured | run |
|---|---|---|---|
| port round, sustained workload (`update_cycles`) | 256 | 256 | top sign-off bench |
| worst subband order (`worst_order_cycles`) | 320 | 256 | same |
| idle latency (`latency_cycles`) | 20 | 17 | same |
| mutants caught, all (partition draw) | 26 of 30 | 23 | partition sign-off |
| mutants caught, all / control (top draw) | 26 of 30 / 14 of 20 | 27 / 17 | top sign-off |
| routed setup / hold, partition, every mode and corner | 0 ns | +0.222 / +0.032 ns | partition sign-off |
| routed setup / hold, top, every mode and corner | 0 ns | 0 (borrowing lockup latches) / +0.071 ns | top sign-off |
| flat setup / hold across the hierarchy, kit's Liberty | 0 ns | 0 at the latches / +0.023 ns fast | own checks |
| port budgets with the wrapper, flat, func and extest | 0 ns | worst setup +0.467 ns (error inputs), hold +0.117 ns | port timing report |
| clk insertion, flat | 5.1 ns | 4.247 ns slow, 1.964 ns fast | own checks |
| clk skew, flat (flops and macro pins) | 0.7 ns | 0.637 ns slow, 0.338 ns fast | own checks |
| IR drop, flat, at 1.25 x the heavier load (estimate) | 2% per rail | VDD 1.550%, VSS 1.533% | own checks |
| partition utilization | 52% | 52.1% | own checks |
| channels between partitions | 30 um | 29.28 um | own checks |
| hold buffers, partition / top | 8% / 10% of cell area | 0.65% / 0.80% | own checks |
| spare cells, partition / top | 0.5% / 1% of cell area | 0.51% / 0.92% | own checks |
| IR drop, partition (sign-off) | 0.6% | VDD 0.53%, VSS 0.45% | partition sign-off |
| IR drop, top (sign-off) | 1.0% | VDD 0.74%, VSS 0.81% | top sign-off |
| scan chains / balance | 16 / longest within 5% of shortest | 16 of 852 to 853 | chain check |
| scan hops | 150 um | 134.7 um in the partition, 140.8 um across its edge | chain check |
| sequencer flush = longest chain | equal | 853 = 853 | chain check |
| scan shift through the pins | every cell in its place, no bit before the flush | pass (partition; top with the corrected bench) | scan shift simulation |
| wrapper cells | 221 inputs, 370 outputs | 221 / 370 (49 and 332 shared with port registers) | synthesis, `runs/eca_wrapper.rst` |
| stuck-at test coverage, block | 95% | 97.87% (fault coverage 94.39%) | ATPG |
| stuck-at test coverage, each partition instance | 95% | 98.84 to 98.85% | same |
| stuck-at test coverage, top's own faults in INTEST | 95% | **92.28%** (fault coverage 87.77%) | same |
| transition test coverage, clk domain | 80% | 89.70% (fault coverage 77.11%) | same |
| patterns in simulation of the final netlists | every pattern passes; every injected fault fails | parallel, serial, TAP and EXTEST pass; 200 of 200 and 50 of 50 TAP-class faults fail | pattern simulation |
| memory BIST on the final netlists | pass on 16 macros | pass | own checks |
| four-state reset simulation | no unknown control output | pass | own checks |
| strict antenna deck (not a sign-off check) | 200 | **251.6** at the top (20 markers on 4 shapes), 199.0 partition | own checks |
| hand-off views against the final timing | 1% or 0.5 ps an arc | slow and typical pass; fast **fails** on one arc (5.91 ps, 1.003%) | hand-off |
| DRC / LVS, partition | clean | clean / clean | partition sign-off |
| DRC / LVS, top | clean | clean / clean | top sign-off |

The limits are those of the specification, as the locked files in
`signoff/*.limits.toml` state them.

## Building and testing

The project needs the tools installed on this machine: Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, the IHP SG13G2 kit
in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in `$FLOW_HOME` (read for
its RC settings at run time), and `signoff`, the project's sign-off command.

| command | what it does |
|---|---|
| `make signoff` | both levels from the RTL to GDS, sign-off at both levels, every own check (the ATPG and the pattern simulation among them) and every bad input; `make -j3 signoff SIGNOFF_FLAGS=--record` is the release build's command |
| `make ci` | the test (`.ci/run` calls `make -j2 ci`, which runs the sign-off of the sources beside the other steps): sign-off of the sources (lock, design, bench, mutants, coverage), the test-mode sequencer's bench and the extra bench runs with their bad inputs (the TAP status test on rtl/ and on release 1.2's done logic, the core wrapper with its select tied off), the partition through placement, early sign-off of both levels, the floorplan check and the ATPG unit tests |
| `make` | both levels through the flow as far as it goes, with the partition's views and pictures |
| `make atpg`, `make atpg-ports-driven` | scan patterns in STIL, fault lists and coverage of the final netlists, with the functional ports at X or driven (`atpg/README.rst`) |
| `make atpg-sim atpg-sim-bad` | the patterns on the final netlists, in parallel and serially, the TAP patterns, 200 injected faults, 50 injected TAP-graded faults and the EXTEST pattern, and the failure of each check on a bad input |
| `make check-scan check-scan-bad` | the scan chain and shift checks, and their failure on a broken copy |
| `make check-antenna-strict` | the kit's antenna deck with diffusion counted from the joining metal, on both GDS |
| `make handoff` | the hand-off views of both final layouts and the scan patterns, with a manifest; `make handoff-bad` shows its checks fail |
| `make -C formal lemmas` | the lemmas on the hold buffer, proved by k-induction; `make -C formal prove` tries the hold-buffer sites (undecided: the target fails) |
| `make check-partition-release check-partition-release-bad` | the partition is exactly release 1.1's database, views and GDS (but for dates), and the check's failure on a wrong hash and a changed GDS |
| `signoff run signoff/eca.toml` | the whole sign-off of the top (likewise `signoff/eca_port.toml`) |

`build/` holds every result and is never committed. Each stage is redone when
the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking bench, its scoreboard and the SRAM model with a stuck-bit switch |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of each level, one file for all four modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `checks/` | the project's own checks: floorplan targets, scan chains and shift, `scan_en` timing, flat timing and clock tree, area and spares, flat IR, four-state reset, netlist memory BIST, the strict antenna deck |
| `atpg/` | the ATPG (C++ engine, netlist and Liberty readers, STIL writer, coverage), its unit tests and the pattern simulation (`atpg/sim/`) |
| `formal/` | formal lemmas and covers on the hold buffer |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run records, the run table and layout pictures |
