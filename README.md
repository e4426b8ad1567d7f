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

The design is **not signed off**. Both levels are routed to GDS and have
been through a whole `signoff run` (every mode and check, `--record`); every
open item stands in `signoff/pending` with its figure, and the figures of
both runs are in `runs/signoff.csv`. `signoff` is the project's sign-off
command and a tool the project needs; only SIGNOFF PASS counts as signed off.

- Partition (`runs/eca_port_third.rst`): scan pins on its south edge,
  segments without lockup latches, a clock tree balanced to 0.30 ns, and
  the scripted ECO stage; stages from commits 2b76b67 (to scan), a6ff9a5
  (tree to route) and b519ae9 (ECO, final, views). 28 checks pass, among
  them setup (+0.193 ns) and hold (+0.032 ns) in every mode and corner,
  clocks, electrical, DRC, LVS, equivalence, gate-level simulation and IR
  (0.46/0.43%). Open: the mutant draw, 23 of 30 (26 needed), after three
  attempts (`runs/eca_port_mutants.rst`).
- Top (`runs/eca_fourth.rst`, on those partition views): placed by data
  flow, chains following the placement, lockup latches at the level
  crossings at the top; stages to scan from 6bdaf52, tree to final from
  cb1a181. Clocks, equivalence, RTL, LVS, electrical, crossings, gatesim,
  IR, routing, grid and the bench pass. Open: setup -0.220 ns at the slow
  corner on 2 endpoints (`rst_n` to the test-mode reset gate, now in the
  middle of the strip) and the level rule (the partition's mutant draw).
  The DRC deck is clean on the new supply grid through a routed top (862
  rules, no marker, third and fourth builds); the fourth run's DRC check
  failed only on an open-list row for the grid that nothing failed under,
  since removed.
- Own checks on the fourth top and its partition (`runs/eca_fourth.rst`):
  flat hold in every mode, clk insertion 4.02 ns and skew 0.567 ns (limits
  5.1 and 0.7), IR flat 1.47/1.53%, scan shift through the hand-off chain
  definitions, four-state reset, netlist BIST, floorplan and area targets
  pass. Open: flat setup -0.064 ns at the slow corner on 2 endpoints (the
  clk reset synchronizer in the middle to `u_step`), and one scan hop of
  159 um (chain 14, 135 um at stitching, moved by later stages).
- `make handoff` writes the hand-off views and the scan chain definitions
  from the final databases. On the fourth top it stops on its own Liberty
  check: 64 `scan_in` arcs, where the block's view takes the entry lockup
  latch as a falling-edge flop (`runs/eca_fourth.rst`). The TAP register map
  is in the interface specification and the chip team's notes in
  `doc/integration.rst`. Release 1.0 is not made, since closure is not
  complete, and `make signoff` has not been run end to end from a clean
  checkout: the builds above were made by make in scratch copies, with
  earlier stages held by `make -o` where only later scripts changed, as
  each run record says.

Weaknesses found and listed in `doc/design_review.rst`: the hold buffer's
forwarding paths and fifth entry are reached by no legal traffic, and their
formal covers are undecided (F4, D8); the top's chains end away from their
`scan_out` pins (C1); the hop across the level boundary is not measured
(C4); `scan_en` to the scan flops is timed in no mode (C6); capture must
pulse one clock at a time, and no ATPG or capture simulation has been run
(C7); a TAP capture right after the Update-DR that starts BIST shows the
previous run's status (T1); the kit's stricter antenna deck flags SRAM input
gates inside one partition up to a ratio of 257 (limit 200,
`runs/eca_fourth.rst`).

RTL freeze is declared at commit 880df60; no RTL changed since.

| area | state | evidence |
|---|---|---|
| specification, model, review table | closed | `doc/`, `model/eca_model.py --selftest` |
| RTL of both levels, `LANES = 2` | frozen at 880df60 | `runs/synthesis.rst` |
| bench (12 runs), coverage, mutants | top draw closed; partition draw 23 of 30 | `runs/eca_port_mutants.rst` |
| placement | top by data flow | `runs/eca_third.rst` |
| scan chains | 16 chains of 839 to 840, latches at the top; one hop of 159 um | `runs/eca_fourth.rst` |
| partition routed to GDS | 28 checks pass; open: mutant draw | `runs/eca_port_third.rst` |
| top routed to GDS | open: setup on 2 endpoints, level rule | `runs/eca_fourth.rst`, `signoff/pending` |
| hand-off views | `make handoff` | `doc/integration.rst` |

## Targets and results

Figures from the run named in each row. "Estimate" marks a figure that
rests on estimated power.

| target | limit | measured | run |
|---|---|---|---|
| port round, sustained workload (`update_cycles`) | 256 | 256 | partition, `runs/eca_port_third.rst` |
| worst subband order (`worst_order_cycles`) | 320 | 256 | same |
| idle latency (`latency_cycles`) | 20 | 17 | same |
| mutants caught, all (partition draw) | 26 of 30 | 23 | `runs/eca_port_mutants.rst` |
| mutants caught, all (top draw) | 26 of 30 | pass | top, `runs/eca_fourth.rst` |
| routed setup / hold, partition, every mode and corner | 0 ns | +0.193 / +0.032 ns | `runs/eca_port_third.rst` |
| routed setup, top, slow corner | 0 ns | -0.220 ns (2 endpoints, `rst_n` bound) | `runs/eca_fourth.rst` |
| flat setup / hold across the hierarchy | 0 ns | setup -0.064 ns slow (2 endpoints); hold passes | `runs/eca_fourth.rst` |
| clk insertion, flat | 5.1 ns | 4.021 ns slow, 2.009 ns fast | `runs/eca_fourth.rst` |
| clk skew, flat (flops and macro pins) | 0.7 ns | 0.567 ns slow, 0.362 ns fast | `runs/eca_fourth.rst` |
| partition utilization | 52% | 52.3% | `runs/eca_fourth.rst` |
| channels between partitions | 30 um | 29.28 um | same |
| hold buffers, partition / top | 8% / 10% of cell area | 0.58% / 0.25% | same |
| IR drop, partition (sign-off) | 0.6% | VDD 0.46%, VSS 0.43% | `runs/eca_port_third.rst` |
| IR drop, top (sign-off) | 1.0% | VDD 0.76%, VSS 0.82% | `runs/eca_fourth.rst` |
| IR drop, flat, at 1.25 x the heavier load (estimate) | 2% per rail | VDD 1.465%, VSS 1.531% | `runs/eca_fourth.rst` |
| scan chains / balance | 16 / longest within 5% of shortest | 16 of 839 to 840 | same |
| scan hops | 150 um | partition 134.4 um; top 159.0 um on one hop | same |
| memory BIST on the final netlists | pass on 16 macros | pass | same |
| four-state reset simulation | no unknown control output | pass | same |
| DRC / LVS, partition | clean | clean / clean | `runs/eca_port_third.rst` |
| DRC / LVS, top | clean | clean / clean (partitions as black boxes) | `runs/eca_fourth.rst` |

The limits are those of the specification, as the locked files in
`signoff/*.limits.toml` state them.

## Building and testing

The project needs the tools installed on this machine: Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, the IHP SG13G2 kit
in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in `$FLOW_HOME` (read for
its RC settings at run time), and `signoff`, the project's sign-off command.

| command | what it does |
|---|---|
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
