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

The design is **not signed off**. Release 1.2 is release 1.1 with one
metal-only ECO on its routed top (review row T1, `runs/eco1.rst`,
`runs/release_1_2.rst`): the TAP's status captures read done at 0 from the
start of a memory BIST run or a test-mode change until it has ended. The
partitions are those of release 1.1, byte for byte. `signoff` is the
project's sign-off command and a tool the project needs, and only SIGNOFF
PASS counts as signed off.

- Partition (release 1.1 build of commit 907aec6, `runs/release_1_1.rst`):
  SIGNOFF OPEN, 28 checks pass, among them setup (+0.222 ns) and hold
  (+0.032 ns) in every mode and corner, DRC, LVS, equivalence, gate-level
  simulation and IR (VDD 0.53%, VSS 0.45%). Open: the mutant draw, 23 of 30
  caught (26 needed), after four attempts (`runs/eca_port_mutants.rst`).
- Top of release 1.2 (the ECO, `signoff/eca_eco1.toml`, whole run with
  `--record`): SIGNOFF OPEN, 30 checks pass, among them the frozen check
  against 1.1's routed top (0 cells added, removed, resized or moved, 26
  nets routed again, one listed clock-tree exception), equivalence and RTL
  against the patched sources, setup (0 at a borrowing lockup latch,
  +0.885 ns elsewhere) and hold (+0.058 ns), crossings, mutants, DRC, LVS and
  IR (VDD 0.74%, VSS 0.82%, with each partition at the 53.46 mW of its own
  run). Open: the level rule, behind the partition's run.
- Top of release 1.1: every check passes over two runs on the release
  databases (26 in the whole run, then DRC and LVS in a run of their own,
  since the whole run's LVS started before the partition's report existed);
  only the level rule is open. That run also counted the partitions' power
  as zero, so its IR drop (VDD 0.23%, VSS 0.19%) is too low (review row E4).
- Own checks on release 1.2 (`make check-own-eca_eco1`): every one passes:
  flat timing in every mode on sign-off's capacitance scaling and the kit's
  Liberty, the flat clock tree (skew 0.594 ns, insertion 4.153 ns),
  `scan_en` to all 13,442 enable pins, 16 chains with no hop over 140.8 um
  and scan shift, flat IR, four-state reset on the patched RTL, BIST on the
  final netlists and through the TAP, area and spares, and the strict
  antenna deck.
- Production test on the release 1.2 netlists: our own ATPG gives stuck-at
  test coverage of 96.48% for the block and 97.90 to 97.91% for each
  partition instance, and 80.36% transition test coverage in the clk domain,
  all over their targets. The top's own faults read **87.77%** against 95%,
  as in release 1.1, because the plan counts its port buffers, TAP, spare
  cells and test sequencers as undetected; with the ports driven it reads
  94.36% (`runs/atpg.rst`). Every pattern passes in simulation of the final
  netlists, all 200 injected faults make their pattern fail, and release
  1.1's patterns still pass unchanged on the ECO's netlists.
- Production test on the final netlist of the release 1.3 top, with its core
  wrapper in INTEST and the TAP patterns graded by sequential fault
  simulation: 97.86% for the block, 98.83 to 98.84% for each partition
  instance and 89.67% for clk-domain transitions. The top's own faults read
  **92.26%** against 95%, and at most 94.81% while the 7,262 faults between
  the pins and their wrapper cells count as undetected (Scan patterns and
  coverage, section Release 1.3).
- `make` still rebuilds release 1.1: a fresh build of both levels gave its
  databases and views byte for byte, and its GDS but for the streamer's
  dates (`runs/release_1_2.rst`).
- The kit's stricter antenna deck gives no marker on either level (worst
  ratio 199.0 in the partition, 199.7 at the top, limit 200;
  `runs/antenna_strict.rst`).

`runs/signoff.csv` holds the partition's figures of release 1.1 and the
ECO's top (`eca_eco1`) of release 1.2; its `eca` rows are still release
1.0's, since no whole run of the 1.1 top ended with a verdict.
`signoff/pending` holds the open items of the sign-off runs (the partition's
mutant draw and the level rule of both tops). Since only SIGNOFF PASS
counts, `make signoff` ends with an error in this state.

Open items and weaknesses, each in `doc/design_review.rst`:

- the partition's mutant draw, 23 of 30; the hold buffer's forwarding
  compares and fifth entry are reached by no legal traffic, and their formal
  covers are undecided (F4, D8), after lemmas proved one survivor harmless
  (`make -C formal lemmas`);
- the top level's stuck-at test coverage, 87.77% against 95% (V3, V8), and
  92.26% on release 1.3's top with its wrapper;
- a SCAN_CTRL request changed again before done reads 1 can read done at 1
  between the two sequences; the protocol changes the request only with
  done at 1 (T1, `runs/eco1.rst`);
- every logic cell of the TAP's spare group is used by ECO 1, so a further
  change at the TAP needs the strip's groups, 1.7 mm away;
- sign-off times with its own copy of the standard-cell Liberty (revision
  0.1.3), the flow and the own checks with the kit's (0.1.4); the top's
  second ECO stage closes the one path where they disagree (E1, E2,
  `runs/eca_eco.rst`).

RTL freeze is declared at commit 880df60. Two RTL changes followed release
1.0, each for a fault of the design review: the zero pass on test-mode entry
ends with a read of word 0, so no functional word reaches a capture (P2,
`runs/zero_read.rst`), and `scan_out` stays 0 until the chains have been
shifted through once after entry (V2). Both are in release 1.1. The change
of release 1.2 is a patch on the frozen RTL (`eco/eco1.patch`), which stays
as it is, so `make` still rebuilds release 1.1.

| area | state | evidence |
|---|---|---|
| specification, model, review table | closed | `doc/`, `model/eca_model.py --selftest` |
| RTL of both levels, `LANES = 2` | frozen at 880df60, then P2 and V2; T1 as the patch of release 1.2 | `runs/synthesis.rst`, `runs/zero_read.rst`, `runs/eco1.rst` |
| bench, coverage, mutants | top draw closed (1.1 and 1.2); partition draw 23 of 30 | `runs/eca_port_mutants.rst` |
| scan, test mode, memory BIST | 16 chains of 839 to 840, flush gate, BIST on the final netlists | `runs/release_1_1.rst`, `runs/release_1_2.rst` |
| production test patterns | block and partitions over target; top level 87.77% | `runs/atpg.rst`, `runs/release_1_2.rst` |
| partition routed to GDS | 28 checks pass; open: mutant draw | `runs/release_1_1.rst` |
| top routed to GDS, release 1.1 | every check passes; level rule open | `runs/release_1_1.rst` |
| top after ECO 1, release 1.2 | 30 checks pass; level rule open | `runs/eco1.rst`, `runs/release_1_2.rst` |
| hand-off views | release 1.2, from the ECO's database | `runs/release_1_2.rst`, `doc/integration.rst` |

## Releases

Release 1.2 is the ECO built at commit 73cf843, with its own checks and hand-off
at edd5a3b (`runs/release_1_2.rst`): release 1.1's
databases with ECO 1 on the top, built by `make gds-eca_eco1` from 1.1's
routed top, and the hand-off written from the ECO's database. It fixes review
row T1: a capture right after the Update-DR that starts a BIST run or a
test-mode change no longer shows the previous status. It goes out without
the release bars, since the partition's mutant draw stays open.

Release 1.1 is commit 907aec6 with the databases of its build and the
hand-off that `make handoff` wrote from them (`runs/release_1_1.rst`: tools,
verdicts, run times, manifest, pattern counts and test time, and what was
not run). Against release 1.0 it adds the scan patterns and their coverage,
the two RTL fixes above, `scan_en` timed in shift, spare cells at both
levels, the partition's antenna repair at the SRAM inputs, the antenna areas
in the abstracts and the top's second ECO stage.

Release 1.0 is commit 69aec4b (tag `v1.0`, `runs/release_1_0.rst`). Its RTL
has faults P2 and V2 of the design review: after functional traffic, the
first scan capture and unload in test mode carry coefficients and reference
samples out through scan.

## Targets and results

Partition figures come from the release 1.1 build at commit 907aec6
(`runs/release_1_1.rst`), whose partition release 1.2 keeps byte for byte.
Top, flat and test figures come from release 1.2: the ECO's sign-off run and
`make check-own-eca_eco1` (`runs/release_1_2.rst`). "Estimate" marks a
figure that rests on estimated power.

| target | limit | measured | run |
|---|---|---|---|
| port round, sustained workload (`update_cycles`) | 256 | 256 | sign-off bench, both levels |
| worst subband order (`worst_order_cycles`) | 320 | 256 | same |
| idle latency (`latency_cycles`) | 20 | 17 | same |
| mutants caught, all (partition draw) | 26 of 30 | 23 | partition sign-off |
| mutants caught, all (top draw) | 26 of 30 | pass | ECO's sign-off |
| routed setup / hold, partition, every mode and corner | 0 ns | +0.222 / +0.032 ns | partition sign-off |
| routed setup / hold, top, every mode and corner | 0 ns | 0 (a borrowing lockup latch; +0.885 ns without latches) / +0.058 ns | ECO's sign-off |
| flat setup / hold across the hierarchy, kit's Liberty | 0 ns | setup 0 at the lockup latches; hold +0.016 ns fast | own checks, 1.2 |
| clk insertion, flat | 5.1 ns | 4.153 ns slow, 1.894 ns fast | own checks, 1.2 |
| clk skew, flat (flops and macro pins) | 0.7 ns | 0.594 ns slow, 0.312 ns fast | own checks, 1.2 |
| partition utilization | 52% | 52.1% | own checks |
| channels between partitions | 30 um | 29.28 um | own checks |
| hold buffers, partition / top | 8% / 10% of cell area | 0.65% / 0.21% | own checks |
| spare cells, partition / top | 0.5% / 1% of cell area | 0.51% / 1.02% | own checks |
| IR drop, partition (sign-off) | 0.6% | VDD 0.53%, VSS 0.45% | partition sign-off |
| IR drop, top (sign-off) | 1.0% | VDD 0.74%, VSS 0.82% | ECO's sign-off (1.1's run read 0.23% and 0.19% with the partitions at zero) |
| IR drop, flat, at 1.25 x the heavier load (estimate) | 2% per rail | VDD 1.548%, VSS 1.545% | own checks, 1.2 |
| scan chains / balance | 16 / longest within 5% of shortest | 16 of 839 to 840 | own checks |
| scan hops | 150 um | partition 134.7 um, across a partition edge 140.8 um | own checks |
| `scan_en` timed in shift | every enable pin | 13,442 of 13,442, setup 14.705 ns, hold 0.225 ns | own checks |
| stuck-at test coverage, block | 95% | 96.48% (fault coverage 93.63%) | ATPG, `runs/atpg.rst` |
| stuck-at test coverage, each partition instance | 95% | 97.90 to 97.91% | same |
| stuck-at test coverage, top's own faults | 95% | **87.77%** (94.36% with the ports driven) | same |
| transition test coverage, clk domain | 80% | 80.36% (80.35% on 1.1) | same |
| patterns in simulation of the final netlists | every pattern passes; every injected fault fails | all 8,561 loads pass in parallel, the chain test and 12 patterns serially; 200 of 200 faults fail; 1.1's 8,526 pass on 1.2 | pattern simulation, 1.2 |
| memory BIST on the final netlists | pass on 16 macros | pass | own checks |
| four-state reset simulation | no unknown control output | pass | own checks |
| strict antenna deck (not a sign-off check) | 200 | 199.0 partition, 199.7 top, no marker | own checks |
| DRC / LVS, partition | clean | clean / clean | partition sign-off |
| DRC / LVS, top | clean | clean / clean (1.1 and 1.2) | DRC and LVS run of 1.1, ECO's sign-off |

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
| `make ci` | the test: sign-off of the sources (lock, design, bench, mutants, coverage), the test-mode sequencer's bench and the extra bench runs with their bad inputs (the TAP status test on rtl/ and on release 1.2's done logic, the core wrapper with its select tied off), the partition through placement, early sign-off of both levels, the floorplan check and the ATPG unit tests |
| `make` | both levels through the flow as far as it goes, with the partition's views and pictures |
| `make atpg`, `make atpg-ports-driven` | scan patterns in STIL, fault lists and coverage of the final netlists, with the functional ports at X or driven (`atpg/README.rst`) |
| `make atpg-sim atpg-sim-bad` | the patterns on the final netlists, in parallel and serially, the TAP patterns, 200 injected faults, 50 injected TAP-graded faults and the EXTEST pattern, and the failure of each check on a bad input |
| `make check-scan check-scan-bad` | the scan chain and shift checks, and their failure on a broken copy |
| `make check-antenna-strict` | the kit's antenna deck with diffusion counted from the joining metal, on both GDS |
| `make handoff` | the hand-off views of both final layouts and the scan patterns, with a manifest; `make handoff-bad` shows its checks fail |
| `make -C formal lemmas` | the lemmas on the hold buffer, proved by k-induction; `make -C formal prove` tries the hold-buffer sites (undecided: the target fails) |
| `make gds-eca_eco1`, `make signoff-eca_eco1` | release 1.2: the patched sources and their synthesis, ECO 1 on release 1.1's routed top, its GDS, and its sign-off |
| `make check-own-eca_eco1` | the own checks, the ATPG, the pattern simulation and the hand-off on the ECO's database, into `build/eca_eco1/` |
| `make check-eco1-release check-eco1-release-bad` | the partition and the ECO's start are exactly release 1.1's files, and the check's failure on a wrong hash |
| `signoff run signoff/eca.toml` | the whole sign-off of the top (likewise `signoff/eca_port.toml` and `signoff/eca_eco1.toml`) |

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
| `eco/` | ECO 1 of release 1.2: the RTL and bench patch, the script on the routed top, its make rules and release 1.1's hashes |
| `runs/` | run records, the run table and layout pictures |
