Top: fourth build, TAP beside its pins, crossing latches split, shift hold
=========================================================================

Build
-----

``make gds-eca`` in a scratch copy of the working tree into a build folder
of its own, on the partition of ``runs/eca_port_third.rst`` (views, GDS,
chain definition and sign-off record held by ``make -o`` and linked in).
Floorplan to scan stitching came from commit 6bdaf52, the tree to the final
stage from cb1a181; the constraints of bdb1558 and cb1a181 change only the
shift mode's exceptions, so the stages before the tree were held with
``make -o`` when they changed.

What changed against ``runs/eca_third.rst``:

- The TAP has a region in the north margin over the eastern channel,
  beside its pins (TDO had missed by 0.23 ns at global route).
- Only the lockup latch after each partition segment is clocked at the
  partition pin's depth; the latch before it, a register of ``scan_in``,
  stays on the top's tree. Sign-off had read 1.51 ns of port skew and
  174 ps of clock-pin slew on the entry latches at the pin depth.
- Shift mode no longer times hold from clk into the hclk synchronizer
  stages (not scanned, no shift data); the acknowledge's first stage had
  read -0.039 ns in sign-off and -0.075 ns flat.
- Sign-off's equivalence and RTL comparisons hold the partitions' scan
  inputs at 0 with ``scan_en``: the stitching puts a lockup latch between
  ``scan_in`` and each of them, which the synthesized netlist lacks.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup (ns)
     - hold (ns)
     - notes
   * - placement
     - -1.32
     -
     - before the tree, ideal clock
   * - clock tree
     - -0.003
     - +0.224
     - top leaf balance 435 buffers; quarters -0.41 to -0.53 ns before their
       delay cells, -0.010 to +0.184 ns after
   * - global route
     - -0.709
     - +0.227
     - no overflow; TDO +2.28 ns
   * - detailed route
     -
     -
     - 0 router violations
   * - ECO (5_2_hold)
     -
     -
     - 42 clock-sink buffers, 114 nets routed again, 0 router and antenna
       violations
   * - final
     - 0.000
     - +0.019 (fast)
     - 21,519 cells, 410,969 um2 of cells

Sign-off
--------

``signoff run signoff/eca.toml --record -j 6`` on this build, 64 min. Every
check but slack, DRC and the level rule passes, among them clocks (44 of 44),
equiv, rtl, LVS, electrical, crossings, gatesim, IR (VDD 0.76%, VSS 0.82%,
limit 1%) and the bench. The DRC deck ran its 862 rules without a marker;
the check failed only because the open list still held a row for the grid's
DRC, which nothing failed under (``nothing fails under the pending row
eca:drc: remove the row``). The row is gone since.

.. list-table::
   :header-rows: 1

   * - figure
     - this build
     - ``runs/eca_top_second.rst``
   * - setup slack, worst mode and corner
     - -0.220 ns (2 endpoints)
     - -2.306 ns (75 endpoints)
   * - hold slack
     - +0.041 ns
     - +0.059 ns
   * - cell area
     - 410,969 um2
     - 421,019 um2
   * - wire length
     - 2.68 m
     - 3.50 m
   * - DRC markers
     - 0
     - 24,330 (grid shapes)

.. code-block:: text

   OPEN  slack        82 of 84 items passed, 282 s
           fail setup/func/slow_1p08V_125C: -0.21981 ns (at least 0), rst_n to
           u_test_ctrl/u_test_reset/_6_/A; 2 of 6966 endpoints miss
           fail setup/mbist/slow_1p08V_125C: -0.21981 ns, the same path
   PASS  clocks       44 of 44 items passed, 458 s
   PASS  lvs          10 of 10 items passed, 580 s

The setup miss is the functional bound of 7.3 ns on ``rst_n`` to the
test-mode sequencer, whose reset gate now stands in the middle of the strip,
2.2 mm from the west pin. The path's endpoint is the input of the gate that
passes the pin in test mode, which the functional mode's case analysis
leaves without a capture clock, so the launch clock's latency (3.78 ns)
counts against the whole bound. It was +0.13 ns better in the third build.

Own checks
----------

``make -k -j3 check-own check-own2 check-scan check-floorplan`` from the
scratch copy, every final file held by ``make -o``, 14 min 32 s.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat setup
     - pass in every mode but func and mbist at the slow corner: -0.064 ns
       (2 endpoints), ``u_test_ctrl/u_clk_reset/second_stage_reg`` to
       ``u_step`` registers, the same reset distribution from the middle
   * - flat hold, every mode and corner
     - pass (+0.005 ns fast, +0.069 ns slow in func)
   * - clk insertion, flat
     - 4.021 ns slow, 2.009 ns fast (limit 5.1 ns)
   * - clk skew, flat, flops and macro pins
     - 0.567 ns slow, 0.362 ns fast (limit 0.7 ns); 43 lockup latches
       reported apart
   * - scan chains on the final databases
     - fail on one hop: chain 14, 159.0 um into
       ``u_ahb/u_regs/read_data[13]_reg`` (134.9 um at stitching; the
       tree, repair and the ECO stage moved it); 16 chains of 839 to 840
   * - scan shift through the hand-off definitions
     - pass at both levels
   * - IR flat at 1.25 times the heavier load
     - pass: VDD 1.465%, VSS 1.531% (limit 2%)
   * - four-state reset, netlist BIST, floorplan targets, area
     - pass; utilization 52.3%, channels 29.28 um, hold buffers 0.58%
       (partition) and 0.25% (top)

Not done on this build: the rst_n and reset-distribution misses need the
reset synchronizers near the west pin while test mode stays central, which
means a new placement; the chain hop needs either a smaller corridor step
or the check at stitching to leave room for later moves.

Stricter antenna deck
---------------------

The kit's antenna deck with diodes counted only where a lower metal joins
them, as ``signoff help closing`` gives it, on this build's GDS (15 min):
20 gate shapes over the ratio of 200, the largest 257.5, all inputs of the
coefficient SRAMs inside ``u_port0`` (for example ``u_bank_coef0`` and
``lane1.u_bank_coef1`` at partition coordinates near x 340 um). The third
build gave the same 20; the second build's GDS gave 12, the largest 233.3.
Sign-off's antenna check and the kit's own deck pass. No repair was made:
the gates are inside the partition, and a diode at each SRAM data input of
the partition is the repair still to try.

Hand-off
--------

``make handoff`` on this build wrote the GDS, LEF, slow Liberty, SPEF, SDC
and chain definitions, then stopped on its own Liberty check at the slow
corner: 1,624 arcs compared, the largest difference 1.77 ps, but 64 failing,
all on ``scan_in``. The view gives each ``scan_in`` a setup arc to the
falling edge (the negative-level entry latch taken as a falling-edge flop),
while the final timing has the latch's rising-edge check. The typical and
fast views, the manifest and the notes were therefore not written. This is
the same modelling of a lockup latch that the partition's view had, now at
the block's own scan inputs.
