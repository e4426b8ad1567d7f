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

The design is **not signed off**. Both levels are routed to GDS: the
partition by make from commit 08a7488, the top by make from commit 615e45f
on the views of the partition made from ecd2bff. Each level has been through
a whole `signoff run` (every mode and check). Every open item stands in
`signoff/pending` with its figure.

- Partition (run of 08a7488): 24 checks pass, among them DRC, LVS, equiv,
  gatesim, crossings, antenna, grid, IR, power and the record of its figures
  in `runs/signoff.csv` (written by `signoff run --record`). Open: setup
  -0.53 ns on 7 endpoints, one clock pin at 258 ps slew (typical corner),
  slew on two SRAM BIST address pins and the partition draw of mutants (21
  of 30).
- Top (first run): open: setup -1.83 ns in func, hold in scan shift between
  clk and hclk, the final netlist's gate simulation (test=resets and
  test=test_mode), a reset-synchronizer crossing in the bus interface, one
  supply short, IR drop 1.55%, port skew, one clock fanout. DRC of the top
  was not yet judged.

RTL freeze is declared at commit 880df60: after it an RTL change needs a
reason from a report, a review or a failing test. At freeze the partition
synthesizes to 27,806 cells (26,120 without mapping buffers and ties) and the
top's own logic to 13,337 (12,729); the partition outline is
1,092.96 um x 1,530.90 um and the block 4,500.00 um x 2,249.10 um.

| area | state | evidence |
|---|---|---|
| specification, model, review table | closed | `doc/`, `model/eca_model.py --selftest` |
| RTL of both levels, `LANES = 2` | frozen at 880df60 | `runs/synthesis.rst` |
| bench (12 runs), coverage, mutants | closed at the top's draw | `signoff run signoff/eca.toml --only bench,mutants,coverage` at 41bba16 |
| placement at both levels | the top's cells spread by partition column | `runs/placement.rst`, `runs/eca_columns.rst` |
| scan chains, partition | stitched, no hop over 150 um | `make check-scan` (run at a00e7d3) |
| scan chains, top | 16 chains equal within 1%; 2 hops over 150 um (383 and 182 um) | stitch report of the run in `runs/eca_columns.rst` (grt d) |
| partition routed to GDS | 24 checks pass; open: setup, one clock-pin slew, two SRAM pin slews, mutants | whole sign-off run, make from 08a7488 |
| top routed to GDS | first whole sign-off run; open items in `signoff/pending` | `runs/eca_signoff.rst` |
| own flat checks at the top | not run on the routed top | `runs/own_checks.rst` (partition and earlier top databases) |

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
| mutants caught, all (partition draw) | 26 of 30 | 21 | partition sign-off run, make from 08a7488 |
| routed setup WNS, slow corner, func, partition | 0 ns | -0.53 ns (7 endpoints) | same |
| routed hold WNS, partition | 0 ns | +0.047 ns | same |
| routed setup WNS, slow corner, func, top | 0 ns | -1.83 ns (192 endpoints; estimate: partition views from ecd2bff) | top sign-off run, make from 615e45f |
| clock-pin slew, partition | 150 ps | 258 ps on 1 of 2,583 pins (typical corner) | partition run, 08a7488 |
| clk insertion, partition, flat | 5.1 ns | 2.35 ns | `runs/own_checks.rst`, 4f8bd18 |
| clk skew, partition | 0.7 ns | 0.95 ns (own flat check, 4f8bd18); sign-off's figure 0.68 ns on the build of `runs/eca_port_timing.rst` | same |
| partition utilization | 52% | 50.9% | `runs/own_checks.rst` |
| channels between partitions | 30 um | 29.28 um | top floorplan, ecd2bff |
| hold buffers, partition | 8% of cell area | 0.64% | `runs/own_checks.rst` |
| IR drop, partition (signoff, 1.0 x workload, 51.9 mW) | 0.6% | both rails within | partition run, 08a7488 |
| IR drop, top (signoff) | 1.0% | VSS 1.55%, VDD 1.47% | top sign-off run, 615e45f |
| IR drop, flat at 1.25 x the heavier load | 2% per rail | VDD 2.18%, VSS 2.64% (estimate, earlier partition) | `runs/own_checks_2.rst`, 4f8bd18 |
| scan chains / balance | 16 / longest within 5% of shortest | 16; 838 to 841 cells | top stitch, 615e45f |
| scan hops | 150 um | partition 128 um; top 383 um (chain 6) and 182 um (chain 14) | same |
| memory BIST on the final partition netlist | pass on 16 macros | pass, and the stuck macro reported | `runs/own_checks_2.rst` |
| four-state reset simulation | no unknown control output | pass | same |
| DRC, partition | clean | clean | partition run, 08a7488 |
| LVS, partition | clean | clean (SRAMs as black boxes) | same |
| DRC / LVS, top | clean | DRC not yet judged; LVS: one supply short | top sign-off run, 615e45f |
| synthesized cells (partition / top) | 36,000 / 24,000 (size check 1.5 times) | 27,823 / 13,337 | partition run, 08a7488; `runs/synthesis.rst` |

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
