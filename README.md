# ECA: echo canceller coefficient adaptation engine

ECA adapts the echo canceller coefficients of a four-port full-duplex cable
node by normalized LMS. Each of four identical partitions (`eca_port`) owns one
RF port, 32 subbands of 16 complex taps held in four two-port SRAMs, and
updates two taps a cycle. The top (`eca`) receives the downstream reference,
keeps the per-subband power estimates, computes each sample's step and
broadcasts reference and steps to the partitions. It also holds the AHB-Lite
registers, the TAP and the memory BIST sequencer. The process is IHP SG13G2 and
the engine clock runs at 136.53 MHz.

![Placed block](runs/eca_place.png)

The specification is in `doc/`: `interface.rst` (ports, registers, formats,
ordering rules, resets, test mode), `plan.rst` (architecture, floorplan,
clocking, power and test), `design_review.rst` (faults found in the plan and
their fixes) and `integration.rst` (what the chip team needs).

## Status

The design is **not signed off**. RTL, bench, constraints and the flow
through placement are complete at full size; the partition is routed to GDS
with timing, DRC and LVS misses, and the top has reached global route. Every
open item stands in `signoff/pending` with its figure.

RTL freeze is declared at commit 880df60: after it an RTL change needs a
reason from a report, a review or a failing test. At freeze the partition
synthesizes to 27,806 cells (26,120 without mapping buffers and ties) and the
top's own logic to 13,337 (12,729); the partition outline is
1,092.96 um x 1,530.90 um and the block 4,500.00 um x 2,249.10 um.

| area | state | evidence |
|---|---|---|
| specification, model, review table | closed | `doc/`, `model/eca_model.py --selftest` |
| RTL of both levels, `LANES = 2` | frozen at 880df60 | `runs/synthesis.rst` |
| bench (12 runs), coverage, mutants | closed | `signoff run signoff/eca.toml --only bench,mutants,coverage` at 41bba16 |
| placement at both levels within 5% of the period | closed | `runs/placement.rst` (runs r4, r5) |
| scan chains, partition | stitched, no hop over 150 um, shift simulation passes | `make check-scan` (run at a00e7d3) |
| scan chains, top | 13 hops over 150 um: the top's flops are not placed below their partitions | same |
| partition routed to GDS, scan stitched | open: setup, hold on the scan entry, clock-pin slew, electrical, DRC, LVS | whole sign-off run on the partition made from ecd2bff (20 checks pass) |
| top routed to GDS | open: stopped at global route | `runs/eca_grt.rst` |
| own flat checks at the top | not run: no routed top | `runs/own_checks.rst` |

## Targets and results

Figures from the commit and run named in each row. "Estimate" marks a
figure that rests on estimated power or on the partition's timing view.

| target | limit | measured | run, commit |
|---|---|---|---|
| port round, sustained workload (`update_cycles`) | 256 | 256 | bench test=workload, 41bba16 |
| worst subband order (`worst_order_cycles`) | 320 | 256 | bench test=worst_order, 41bba16 |
| idle latency (`latency_cycles`) | 20 | 17 | bench test=latency, 41bba16 |
| coverage, lines / branches | 90% / 90% | 99.1% / 98.0% | signoff coverage, 41bba16 |
| mutants caught, all / control (top draw) | 26 of 30 / 14 of 20 | 26 / 17 | signoff mutants, 41bba16 |
| mutants caught, all (partition draw) | 26 of 30 | 21 | partition sign-off run, layout made from ecd2bff |
| placed WNS, func, slow corner (partition / top) | -0.37 ns | -0.17 / 0.00 ns | `runs/placement.rst` r4 at 95b5d6b, r5 at 9820133 |
| routed setup WNS, slow corner, func, partition | 0 ns | -3.07 ns (356 endpoints) | partition sign-off run, layout made from ecd2bff |
| routed hold WNS, func, partition | 0 ns | -0.39 ns (scan_in[0] to its entry latch) | same |
| clk insertion, partition, flat | 5.1 ns | 2.35 ns | `runs/own_checks.rst`, 4f8bd18 |
| clk skew, partition | 0.7 ns | 0.95 ns | same |
| partition utilization | 52% | 50.9% | same |
| channels between partitions | 30 um | 29.28 um | top floorplan, ecd2bff |
| hold buffers, partition | 8% of cell area | 0.64% | `runs/own_checks.rst` |
| IR drop, partition (signoff, 1.0 x workload, 52.0 mW) | 0.6% | both rails within | same |
| IR drop, flat at 1.25 x the heavier load | 2% per rail | VDD 2.18%, VSS 2.64% (estimate) | `runs/own_checks_2.rst`, 4f8bd18 |
| scan chains / balance | 16 / longest within 5% of shortest | 16; top chains 667 to 967 cells, because the top's flops are not placed below their partitions | `make check-scan`, a00e7d3 |
| scan hops | 150 um | partition 128 um, top 3,015 um | same |
| memory BIST on the final partition netlist | pass on 16 macros | pass, and the stuck macro reported | `runs/own_checks_2.rst` |
| four-state reset simulation | no unknown control output | pass | same |
| DRC, partition | clean | 60,524 M1.b and 6,336 M1.e markers, most on each macro's centre line | partition sign-off run, layout made from ecd2bff |
| LVS, partition | clean | faults where wires touch the macros' inner Metal1 | same |
| synthesized cells (partition / top) | 36,000 / 24,000 (size check 1.5 times) | 27,806 / 13,337 | `runs/synthesis.rst` |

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
| `checks/` | the project's own checks (floorplan targets, scan chains, scan shift) |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run records, the run table and layout pictures |
