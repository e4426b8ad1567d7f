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

The design is **not signed off**. One `make signoff` from a clean checkout of
commit 69aec4b (`runs/closing_run.rst`) built both levels to GDS and ran
`signoff run --record` at both levels and every own check. `signoff` is the
project's sign-off command and a tool the project needs, and only SIGNOFF
PASS counts as signed off.

- Partition: SIGNOFF OPEN, 28 checks pass, among them setup (+0.193 ns)
  and hold (+0.032 ns) in every mode and corner, clocks, electrical, DRC,
  LVS, equivalence, gate-level simulation and IR (0.46/0.43%). Open: the
  mutant draw, 23 of 30 caught (26 needed), after four attempts
  (`runs/eca_port_mutants.rst`). The fourth proved with lemmas that
  mutant 2 reaches no output but the address of unused reads, and left the
  hold-buffer sites undecided (`make -C formal lemmas`, `make -C formal
  sites`).
- Top: SIGNOFF OPEN, 29 checks pass, among them setup (0 at a lockup
  latch that borrows, +0.901 ns elsewhere) and hold (+0.042 ns) in every
  mode and corner, clocks, DRC (no marker, no waiver), LVS, equivalence,
  RTL, gate-level simulation, crossings and IR (0.75/0.81%). Open: only the
  level rule, since the partition's run is open.
- Own checks: every one passes on the final layouts (flat timing in every
  mode, clk skew 0.524 ns and insertion 3.99 ns, 16 chains with no hop over
  135.1 um, scan shift through the hand-off definitions, flat IR, four-state
  reset, BIST on the final netlists, floorplan and area). Their bad inputs
  fail as they should. The broken top of the scan chain check needed
  commit 3c43a8b for that, run on the closing databases.
- Release 1.0 is made from commit 69aec4b without the release bars, since
  the mutant draw stays open (`runs/release_1_0.rst`). `make handoff`
  writes every hand-off view from the closing run's databases.

`signoff/pending` holds exactly the two open items of the closing run. Since
only SIGNOFF PASS counts, `make signoff` ends with an error in this state.

Weaknesses found and listed in `doc/design_review.rst`: the hold buffer's
forwarding paths and fifth entry are reached by no legal traffic, and their
formal covers are undecided (F4, D8); the top's chains end away from their
`scan_out` pins (C1); the hop across the level boundary is not measured
(C4); `scan_en` to the scan flops is timed in no mode (C6); capture must
pulse one clock at a time, and no ATPG or capture simulation has been run
(C7); a TAP capture right after the Update-DR that starts BIST shows the
previous run's status (T1). The kit's stricter antenna deck flags 22 gate
shapes inside the partitions over a ratio of 200, the largest 257.5 at
coefficient SRAM inputs (`runs/closing_run.rst`); sign-off's antenna check
passes and no repair has been made.

RTL freeze is declared at commit 880df60. One RTL change followed release
1.0, for design review row P2: the test-mode entry left each macro's last
functional read word on its read output, which the first capture loads into
scan, so the zero pass now ends with a read of word 0 (commit 4bcbe3f,
`runs/zero_read.rst`). Only the bench, coverage, mutants, synthesis, the
four-state check and the netlist BIST check on synthesized netlists have run
on it. The layouts and the closing run's figures below are from the RTL
before it.

| area | state | evidence |
|---|---|---|
| specification, model, review table | closed | `doc/`, `model/eca_model.py --selftest` |
| RTL of both levels, `LANES = 2` | frozen at 880df60, then the zero read of P2 | `runs/synthesis.rst`, `runs/zero_read.rst` |
| bench (12 runs), coverage, mutants | top draw closed; partition draw 23 of 30 | `runs/eca_port_mutants.rst` |
| placement | top by data flow, reset synchronizers at the west pin | `runs/eca_fifth.rst` |
| scan chains | 16 chains of 839 to 840, latches at the top, hops within 135.1 um | `runs/closing_run.rst` |
| partition routed to GDS | 28 checks pass; open: mutant draw | `runs/closing_run.rst` |
| top routed to GDS | 29 checks pass; open: level rule | `runs/closing_run.rst` |
| hand-off views, release 1.0 | written from the closing run | `runs/release_1_0.rst`, `doc/integration.rst` |

## Release 1.0

Release 1.0 is commit 69aec4b (tag `v1.0`) with the databases of its closing
run and the hand-off that `make handoff` wrote from them
(`runs/release_1_0.rst`: tools, verdicts, run times, manifest and what was
not run). It goes out without the release bars, since the partition's mutant
draw stays open, so the design is not signed off.
Its RTL has fault P2 of the design review: after functional traffic, the
first scan capture in test mode loads a coefficient or reference word from
every macro.

## Targets and results

Every figure comes from the closing run at commit 69aec4b
(`runs/closing_run.rst`) unless the row says otherwise. "Estimate" marks a
figure that rests on estimated power.

| target | limit | measured | run |
|---|---|---|---|
| port round, sustained workload (`update_cycles`) | 256 | 256 | sign-off bench, both levels |
| worst subband order (`worst_order_cycles`) | 320 | 256 | same |
| idle latency (`latency_cycles`) | 20 | 17 | same |
| mutants caught, all (partition draw) | 26 of 30 | 23 | partition sign-off |
| mutants caught, all (top draw) | 26 of 30 | pass | top sign-off |
| routed setup / hold, partition, every mode and corner | 0 ns | +0.193 / +0.032 ns | partition sign-off |
| routed setup / hold, top, every mode and corner | 0 ns | 0 (a borrowing lockup latch; +0.901 ns without latches) / +0.042 ns | top sign-off |
| flat setup / hold across the hierarchy | 0 ns | pass in every mode; hold +0.005 ns fast | own checks |
| clk insertion, flat | 5.1 ns | 3.993 ns slow, 1.978 ns fast | own checks |
| clk skew, flat (flops and macro pins) | 0.7 ns | 0.524 ns slow, 0.303 ns fast | own checks |
| partition utilization | 52% | 52.3% | own checks |
| channels between partitions | 30 um | 29.28 um | own checks |
| hold buffers, partition / top | 8% / 10% of cell area | 0.58% / 0.27% | own checks |
| IR drop, partition (sign-off) | 0.6% | VDD 0.46%, VSS 0.43% | partition sign-off |
| IR drop, top (sign-off) | 1.0% | VDD 0.75%, VSS 0.81% | top sign-off |
| IR drop, flat, at 1.25 x the heavier load (estimate) | 2% per rail | VDD 1.463%, VSS 1.527% | own checks |
| scan chains / balance | 16 / longest within 5% of shortest | 16 of 839 to 840 | own checks |
| scan hops | 150 um | partition 134.4 um, top 135.1 um | own checks |
| memory BIST on the final netlists | pass on 16 macros | pass | own checks |
| four-state reset simulation | no unknown control output | pass | own checks |
| DRC / LVS, partition | clean | clean / clean | partition sign-off |
| DRC / LVS, top | clean | clean / clean (partitions as black boxes) | top sign-off |

The limits are those of the specification, as the locked files in
`signoff/*.limits.toml` state them.

## Building and testing

The project needs the tools installed on this machine: Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, the IHP SG13G2 kit
in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in `$FLOW_HOME` (read for
its RC settings at run time), and `signoff`, the project's sign-off command.

| command | what it does |
|---|---|
| `make signoff` | both levels from the RTL to GDS, sign-off at both levels and every own check with its bad inputs; `make -j3 signoff SIGNOFF_FLAGS=--record` is the closing run's command |
| `make ci` | the test: sign-off of the sources (lock, design, bench), the partition through placement, early sign-off of both levels, the floorplan check and its bad inputs |
| `make` | both levels through the flow as far as it goes, with the partition's views and pictures |
| `make check-scan check-scan-bad` | the scan chain and shift checks, and their failure on a broken copy |
| `make handoff` | the hand-off views of both final layouts, with a manifest; `make handoff-bad` shows its checks fail |
| `make -C formal prove` | the formal covers of the hold-buffer sites (undecided: the target fails) |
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
| `checks/` | the project's own checks: floorplan targets, scan chains and shift, flat timing and clock tree, area, flat IR, four-state reset, netlist memory BIST |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run records, the run table and layout pictures |
