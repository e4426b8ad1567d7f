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
both runs are in `runs/signoff.csv`.

- Partition (`runs/eca_port_eco.rst`): routed by make from commit 707b0da,
  then its ECO and final stages from c9c15a3. 27 checks pass, among them
  setup and hold in every mode and corner, clocks, electrical, DRC, LVS,
  equiv, gatesim, crossings, antenna, grid and IR. Open: the partition's
  mutant draw, 22 of 30 (26 needed); `runs/eca_port_mutants.rst` shows why
  the eight survivors are out of reach of any legal test.
- Top (`runs/eca_top_second.rst`): routed by make from commit 0968dd0 on
  those partition views, final stage again from 01a92f9. Crossings,
  electrical, routing, clocks, gatesim, grid, IR, LVS and the bench,
  coverage and mutants pass. Open: setup -2.31 ns at the slow corner on 75
  endpoints (the power estimate to the step divisor, 1.5 mm apart once the
  strip's cells are spread by partition column); setup from `scan_in` to the
  partitions' scan entry latches at the typical and fast corners, which the
  partition's timing view models without the latch's time borrowing; DRC
  of the supply grid (tap slabs without slits, TopVia1 clashes, Metal5
  notches), mended in commit 4769cfa and checked on the grid alone
  (`runs/eca_grid_drc.rst`), not yet through a routed top; and the level
  rule, since the partition has no passing run.
- Own checks on both final layouts (`runs/own_checks_top.rst`): IR flat at
  1.25 times the heavier load, four-state reset simulation, memory BIST on
  the final netlists, scan shift through all chains, area, utilization,
  channels and hold buffers pass. Open: flat setup -2.21 ns (slow), clk
  skew 0.84 ns flat at the slow corner (limit 0.7), flat hold -0.031 ns in
  scan shift on one hclk synchronizer, and scan hops of 539 um (chain 6,
  where it enters the bus interface's hclk flops) and 186 um (chain 14).

Weaknesses found and listed: the bench once toggled `scan_en` in test mode
after done, which the scanned netlist obeys and its functional checks cannot
model (mended: it stays 0 there); the partition's timing view turns its
scan entry latches into falling-edge flops; the hold buffer's forwarding
paths and fifth entry are not reached by legal traffic.

RTL freeze is declared at commit 880df60: after it an RTL change needs a
reason from a report, a review or a failing test. At freeze the partition
synthesizes to 27,806 cells (26,120 without mapping buffers and ties) and the
top's own logic to 13,337 (12,729); the partition outline is
1,092.96 um x 1,530.90 um and the block 4,500.00 um x 2,249.10 um. No RTL
changed since.

| area | state | evidence |
|---|---|---|
| specification, model, review table | closed | `doc/`, `model/eca_model.py --selftest` |
| RTL of both levels, `LANES = 2` | frozen at 880df60 | `runs/synthesis.rst` |
| bench (12 runs), coverage, mutants | top draw closed; partition draw 22 of 30 | both sign-off runs above |
| placement at both levels | the top's cells spread by partition column | `runs/placement.rst`, `runs/eca_columns.rst` |
| scan chains | partition 4 chains, no hop over 150 um; top 16 chains of 839 cells, 2 chains with hops over 150 um | `runs/own_checks_top.rst` |
| partition routed to GDS | 27 checks pass; open: mutant draw | `runs/eca_port_eco.rst` |
| top routed to GDS | open: setup, grid DRC, level rule | `runs/eca_top_second.rst`, `signoff/pending` |
| own checks on the final layouts | run; misses listed | `runs/own_checks_top.rst` |

## Targets and results

Figures from the commit and run named in each row. "Estimate" marks a
figure that rests on estimated power or on the partition's timing view.

| target | limit | measured | run, commit |
|---|---|---|---|
| port round, sustained workload (`update_cycles`) | 256 | 256 | partition run, `runs/eca_port_eco.rst` |
| worst subband order (`worst_order_cycles`) | 320 | 256 | same |
| idle latency (`latency_cycles`) | 20 | 17 | same |
| coverage, lines / branches | 90% / 90% | pass at both levels (98.9% lines, partition bench) | both runs |
| mutants caught, all / control (top draw) | 26 of 30 / 14 of 20 | 26 / 17 | top run, `runs/eca_top_second.rst` |
| mutants caught, all / control (partition draw) | 26 of 30 / 14 of 20 | 22 / 18 | partition run, `runs/eca_port_eco.rst` |
| routed setup, every mode and corner, partition | 0 ns | met | partition run, `runs/eca_port_eco.rst` |
| routed hold, partition | 0 ns | +0.038 ns | same |
| clock-pin slew, partition (typical corner) | 150 ps | within, all 2,591 pins | same |
| routed setup, slow corner, func, top | 0 ns | -2.31 ns (75 endpoints) | top run, `runs/eca_top_second.rst` |
| routed setup, typical / fast corner, top | 0 ns | -0.82 / -0.36 ns, scan_in to partition entry latches (view without time borrowing; flat timing at fast passes) | same; `runs/own_checks_top.rst` |
| routed hold, top | 0 ns | +0.059 ns | top run, `runs/eca_top_second.rst` |
| flat setup / hold across the hierarchy | 0 ns | slow setup -2.21 ns; hold -0.031 ns in scan shift (one hclk synchronizer); fast passes | `runs/own_checks_top.rst` |
| clk insertion, flat | 5.1 ns | 4.13 ns slow, 2.17 ns fast | `runs/own_checks_top.rst` |
| clk skew, flat | 0.7 ns | 0.84 ns slow, 0.50 ns fast | `runs/own_checks_top.rst` |
| partition utilization | 52% | 51.8% | `runs/own_checks_top.rst` |
| channels between partitions | 30 um | 29.28 um | `runs/own_checks_top.rst` |
| hold buffers, partition / top | 8% / 10% of cell area | 0.73% / 0.41% | `runs/own_checks_top.rst` |
| IR drop, partition (sign-off) | 0.6% | VDD 0.46%, VSS 0.42% | partition run, `runs/eca_port_eco.rst` |
| IR drop, top (sign-off) | 1.0% | VDD 0.71%, VSS 0.79% | top run, `runs/eca_top_second.rst` |
| IR drop, flat, at 1.25 x the heavier load | 2% per rail | VDD 1.46%, VSS 1.52% (top 0.92/1.02% plus partition 0.57/0.53%) | `runs/own_checks_top.rst` |
| scan chains / balance | 16 / longest within 5% of shortest | 16 of 839 cells each | `runs/own_checks_top.rst` |
| scan hops | 150 um | partition within; top 539 um (chain 6) and 186 um (chain 14) | `runs/own_checks_top.rst` |
| memory BIST on the final netlists | pass on 16 macros | pass, and a stuck bit reported at its macro | `runs/own_checks_top.rst` |
| four-state reset simulation | no unknown control output | pass | `runs/own_checks_top.rst` |
| DRC / LVS, partition | clean | clean / clean (SRAMs as black boxes) | partition run, `runs/eca_port_eco.rst` |
| DRC, top | clean | grid shapes only: Slt.c.TM1 12, TV1.a 12,384, TV1.b 11,808, M5.b 126; 0 on the grid of commit 4769cfa alone | top run, `runs/eca_top_second.rst`; `runs/eca_grid_drc.rst` |
| LVS, top | clean | clean (partitions as black boxes) | top run, `runs/eca_top_second.rst` |
| synthesized cells (partition / top) | 36,000 / 24,000 (size check 1.5 times) | 27,823 / 14,637 | both runs |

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
| `checks/` | the project's own checks: floorplan targets, scan chains and shift, flat timing and clock tree, area, flat IR, four-state reset, netlist memory BIST |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run records, the run table and layout pictures |
