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

The design is **not signed off**. Release 1.4 is the build recorded in
`runs/release_1_4.rst`: both levels rebuilt from the RTL at commits 2152407
to faf4216, the partition's sign-off at bb526c3 and the top's sign-off, the
own checks, ATPG and hand-off at e435eb8. Every figure below comes from it
unless a line names another run.
It mends two faults of the RTL (a sample kept after a BIST start cut by
`trst_n`, and the clk and hclk domains leaving the test-mode hold without an
`rst_n` pulse after done), gives `hresetn` the AHB-Lite budget of 4.5 ns and
adds EXTEST to the flat timing check and the hand-off. The partition changed,
so it was routed again and closed by ECO, and the top was rebuilt on it.
`signoff` is the project's sign-off command and a tool the project needs, and
only SIGNOFF PASS counts as signed off.

- Partition: SIGNOFF OPEN, 28 checks pass, among them setup (+0.116 ns)
  and hold (+0.077 ns) in every mode and corner, DRC, LVS, equivalence,
  gate-level simulation and IR. Open: the mutant draw, 23 of 30 caught (26
  needed), after four attempts (`runs/eca_port_mutants.rst`).
- Top: SIGNOFF OPEN, 29 checks pass, among them slack (105 of 105 items: setup 0 at the borrowing lockup latches, hold +0.066 ns), DRC (5,361 s), LVS, equivalence, RTL, gate-level simulation, bench, mutants (27 of 30, control 17 of 20), coverage, crossings, electrical, antenna and IR (VDD 0.76%, VSS 0.80%). Open: the level rule, behind the partition.
- Own checks on the release databases: flat timing in every mode and corner,
  EXTEST included (setup 0 at the borrowing lockup latches, hold +0.059 ns
  fast), flat clock tree (skew 0.458 ns, insertion 4.050 ns slow),
  `scan_en` at all 13,656 enable pins, area and spares (37 and 21 groups,
  all complete), flat IR at 1.25 times the heavier load (VDD 1.454%, VSS
  1.484%, an estimate), four-state reset, BIST on the netlists, floorplan,
  the top's scan chains (16 of 852 and 853, hops within 141 um, flush equal
  to the longest chain), scan shift through the pins at both levels and the
  port timing of every interface, `hresetn` included (recovery +1.342 ns,
  removal +0.522 ns, `runs/port_timing.rst`), pass. Two miss: the
  partition's chain check finds one hop of **260.9 um** (limit 150) in
  segment 2, which the stitch plan made at placement, and the stricter
  antenna deck finds 16 markers on 4 shapes in the partition (worst ratio
  **216.7** against 200) on an SRAM BIST address net that its ECO routed
  again. The top's own logic has no antenna marker.
- Production test (`runs/atpg.rst`): stuck-at test coverage 97.81% for the block and 98.78 to 98.80% for each partition instance, 89.57% transition test coverage in the clk domain, all over their targets. The top's own faults in INTEST read **92.21%** against 95%. 11,090 patterns (about 0.38 s a die at 25 MHz, an estimate); the TAP patterns detect 6,103 faults. Every pattern passes in simulation of the final netlists in parallel and serially, the seven TAP patterns and the EXTEST pattern pass, and 200 of 200 injected faults and 50 of 50 from the TAP class make their pattern fail. The ATPG with the functional ports driven was not run for this build.
- Hand-off: complete. `make handoff` wrote every file and the manifest: GDS, LEF, both netlists, SPEF at three corners, the SDC of every mode, the top's `eca_extest.sdc` among them, scan chain definitions, STIL patterns, fault lists and the TAP patterns. Its Liberty views of the top agree with the final timing on all 1,696 arcs at every corner (largest difference 1.61 ps, fast).
- Bench: all 12 sign-off runs pass. The new runs `bist_trst` and
  `mode_hold` pass on `rtl/` and fail on release 1.3's error queue and test
  controller (`make check-tap-status check-bist-trst-bad
  check-mode-hold-bad`, in CI).

Every own check's bad input failed as it should in the bad-input step of
the build (22:54 to 23:32), except that `check-scan-enable-bad` stopped on
its own count: its late `scan_en` copy did fail setup and hold, but the rule
still expected 2,573 enable pins, and the partition now has 2,574 (the new
`flush_seen` flop). The rule now takes the count from the line itself, and
`make check-own-bad` ran again on the same databases at 23:35, and every one of its bad inputs failed as it should.

`runs/signoff.csv` holds both levels' figures from the release runs.
`signoff/pending` holds the open items of the sign-off runs and of the own
checks. Since only SIGNOFF PASS counts, `make signoff` ends with an error in
this state.

`.ci/run` on a clean clone with an empty HOME passed at commit bce062a in
27 min 41 s, at e435eb8 in 23 min 33 s and at faf4216 in 21 min 41 s (the
last two while the release build ran beside it). The commit after bce062a
changes only this README.

Open items and weaknesses, each in `doc/design_review.rst` or the release
record:

- the partition's scan hop of 260.9 um (N10): the stitch plan joined
  `u_sched/scale_product_q[9]_reg` to `update[1].u_lane/result[24]_reg`
  across 253 um at placement;
- the stricter antenna deck in the partition (216.7, N9). This and the hop
  need a new layout of both levels;
- the top's own stuck-at test coverage in INTEST misses 95% (92.21%): the
  faults between the functional pins and their wrapper cells are the EXTEST
  class and count as undetected;
- the partition's mutant draw, 23 of 30; the hold buffer's forwarding
  compares and fifth entry are reached by no legal traffic, and their formal
  covers are undecided (F4, D8);
- the cause of release 1.3's fast-view miss on `trst_n`'s recovery arc was not traced; this build's views agree;
- the top's antenna stage now repeats its reroute of violating nets and
  routes them from Metal3 up after the first round; the release top had no
  violation there, so that path has run only on a trial top built while the
  partition's views changed, where it did not clear three channel nets;
- the western scan output gates stay beside the sequencer behind repeaters,
  so E3 is not fixed at its cause;
- the RTL bench cannot show every wrapper cell both ways through the pins
  (`runs/wrapper_bench.rst`); the pattern simulation on the final netlist
  covers them;
- sign-off times with its own copy of the standard-cell Liberty (revision
  0.1.3), the flow and the own checks with the kit's (0.1.4) (E1, E2);
- `signoff run --release` was not run, since items are open.

RTL freeze is declared at commit 880df60. The RTL changes after it are the
zero read and the scan output gate of release 1.1 (P2, V2), the core
wrapper of release 1.3 (V3, W1 to W4) and the two mends of release 1.4 (N1,
N2), each for a fault of the design review.

| area | state | evidence |
|---|---|---|
| specification, model, review table | closed; 1.4 corrections made | `doc/`, `model/eca_model.py --selftest` |
| RTL of both levels, `LANES = 2` | release 1.4 (error queue and test controller mended) | `runs/release_1_4.rst` |
| bench, coverage, mutants | top draws pass; partition draw 23 of 30 | `runs/wrapper_bench.rst`, `runs/eca_port_mutants.rst` |
| scan, test mode, memory BIST | 16 chains of 852 and 853, flush 853, BIST on the final netlists; one partition hop over its limit | `runs/release_1_4.rst` |
| production test patterns | block and partitions over target; top level under 95% | `runs/atpg.rst` |
| partition routed to GDS | release 1.4, 28 checks pass; open: mutant draw | `runs/release_1_4.rst` |
| top routed to GDS | release 1.4; see above | `runs/release_1_4.rst` |
| release 1.4 hand-off | complete, with manifest | `runs/release_1_4.rst` |

## Releases

Release 1.4 is the build of `runs/release_1_4.rst`: the partition from an
empty `build/` at commit bb526c3 (its flow and sign-off), the top's flow at
faf4216 and both levels' remaining steps at e435eb8. The later commits change
no flow input of either level, so `make -j3 signoff` at HEAD rebuilds the
same databases.

Release 1.3 is the build of commit b19abf5 (`runs/release_1_3.rst`). Its
partition is release 1.1's, and it stays buildable at commit a93dd52, the
last commit before release 1.4's changes.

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

Every figure comes from the release 1.4 build (`runs/release_1_4.rst`): its
sign-off runs, own checks, ATPG and pattern simulation. "Estimate" marks a
figure that rests on estimated power.

| target | limit | measured | run |
|---|---|---|---|
| port round, sustained workload (`update_cycles`) | 256 | 256 | top sign-off bench |
| worst subband order (`worst_order_cycles`) | 320 | 256 | same |
| idle latency (`latency_cycles`) | 20 | 17 | same |
| mutants caught, all (partition draw) | 26 of 30 | 23 | partition sign-off |
| mutants caught, all / control (top draw) | 26 of 30 / 14 of 20 | 27 / 17 | top sign-off |
| routed setup / hold, partition, every mode and corner | 0 ns | +0.116 / +0.077 ns | partition sign-off |
| routed setup / hold, top, every mode and corner | 0 ns | 0 (borrowing lockup latches) / +0.066 ns | top sign-off |
| flat setup / hold across the hierarchy, kit's Liberty, five modes | 0 ns | 0 at the latches / +0.059 ns fast | own checks |
| port budgets with the wrapper, flat, func and extest | 0 ns | worst setup +0.646 ns (error inputs), hold +0.093 ns (coefficient outputs) | port timing report |
| `hresetn` recovery / removal at 4.5 ns, func and mbist | 0 ns | +1.342 / +0.522 ns | port timing report |
| clk insertion, flat | 5.1 ns | 4.050 ns slow, 1.884 ns fast | own checks |
| clk skew, flat (flops and macro pins) | 0.7 ns | 0.458 ns slow, 0.300 ns fast | own checks |
| IR drop, flat, at 1.25 x the heavier load (estimate) | 2% per rail | VDD 1.454%, VSS 1.484% | own checks |
| partition utilization | 52% | 52.2% | own checks |
| channels between partitions | 30 um | 29.28 um | own checks |
| hold buffers, partition / top | 8% / 10% of cell area | 0.60% / 0.62% | own checks |
| spare cells, partition / top | 0.5% / 1% of cell area | 0.51% / 0.92% | own checks |
| IR drop, partition (sign-off) | 0.6% | VDD 0.45%, VSS 0.42% | partition sign-off |
| IR drop, top (sign-off) | 1.0% | VDD 0.76%, VSS 0.80% | top sign-off |
| scan chains / balance | 16 / longest within 5% of shortest | 16 of 852 to 853 | chain check |
| scan hops | 150 um | **260.9 um** in the partition (one hop), 140.9 um across its edge | chain check |
| sequencer flush = longest chain | equal | 853 = 853 | chain check |
| scan shift through the pins | every cell in its place, no bit before the flush | pass at both levels | scan shift simulation |
| wrapper cells | 221 inputs, 370 outputs | 221 / 370 | synthesis, `runs/eca_wrapper.rst` |
| stuck-at test coverage, block | 95% | 97.81% (fault coverage 94.29%) | ATPG |
| stuck-at test coverage, each partition instance | 95% | 98.78 to 98.80% | same |
| stuck-at test coverage, top's own faults in INTEST | 95% | **92.21%** (fault coverage 87.72%) | same |
| transition test coverage, clk domain | 80% | 89.57% (fault coverage 76.95%) | same |
| patterns in simulation of the final netlists | every pattern passes; every injected fault fails | parallel, serial, TAP and EXTEST pass; 200 of 200 and 50 of 50 TAP-class faults fail | pattern simulation |
| memory BIST on the final netlists | pass on 16 macros | pass | own checks |
| four-state reset simulation | no unknown control output | pass | own checks |
| strict antenna deck (not a sign-off check) | 200 | **216.7** in the partition (16 markers on 4 shapes), none in the top's own logic | own checks |
| hand-off views against the final timing | 1% or 0.5 ps an arc | pass at every corner (1,696 arcs, largest 1.61 ps) | hand-off |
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
| `make ci` | the test (`.ci/run` calls `make -j2 ci`, which runs the sign-off of the sources beside the other steps): sign-off of the sources (lock, design, bench, mutants, coverage), the test-mode sequencer's bench and the extra bench runs with their bad inputs (the TAP status test on rtl/ and on release 1.2's done logic, the BIST cut and mode hold runs on rtl/ and on release 1.3's error queue and test controller, the core wrapper with its select tied off), the partition through placement, early sign-off of both levels, the floorplan check and the ATPG unit tests |
| `make` | both levels through the flow as far as it goes, with the partition's views and pictures |
| `make atpg`, `make atpg-ports-driven` | scan patterns in STIL, fault lists and coverage of the final netlists, with the functional ports at X or driven (`atpg/README.rst`) |
| `make atpg-sim atpg-sim-bad` | the patterns on the final netlists, in parallel and serially, the TAP patterns, 200 injected faults, 50 injected TAP-graded faults and the EXTEST pattern, and the failure of each check on a bad input |
| `make check-scan check-scan-bad` | the scan chain and shift checks, and their failure on a broken copy |
| `make check-antenna-strict` | the kit's antenna deck with diffusion counted from the joining metal, on both GDS |
| `make handoff` | the hand-off views of both final layouts and the scan patterns, with a manifest; `make handoff-bad` shows its checks fail |
| `make -C formal lemmas` | the lemmas on the hold buffer, proved by k-induction; `make -C formal prove` tries the hold-buffer sites (undecided: the target fails) |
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
| `checks/` | the project's own checks: floorplan targets, scan chains and shift, `scan_en` timing, flat timing and clock tree, port timing, area and spares, flat IR, four-state reset, netlist memory BIST, the strict antenna deck |
| `atpg/` | the ATPG (C++ engine, netlist and Liberty readers, STIL writer, coverage), its unit tests and the pattern simulation (`atpg/sim/`) |
| `formal/` | formal lemmas and covers on the hold buffer |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run records, the run table and layout pictures |
