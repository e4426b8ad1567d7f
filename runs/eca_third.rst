Top: third build, placed by data flow
=====================================

Build
-----

``make gds-eca`` in a scratch copy of the working tree at commit 95999ba,
into the build folder of the partition of ``runs/eca_port_third.rst``, on
its views, GDS and chain definition, with every partition file held by
``make -o``. The grid is that of commit 4769cfa (tap fingers, no rail
TopVia1 under a bus via of its own net, holes and joins beside the pads).

What changed against ``runs/eca_top_second.rst``:

- Placement follows the data flow. ``flow/place_strip.tcl`` gives inclusive
  regions to the power and step units (one group at the west end, 11,613
  cells at 45% of their region), to each coefficient pipeline (a 30 um band
  beside its partition), to the bus slave and to the test-mode sequencer
  (below the middle channel). ``flow/place_lower.tcl`` lowers stray cells
  into the strip and spreads each pipeline over its partition's width. The
  column spreading of the second build is gone.
- Global placement at the top is for wire length. With the regions set,
  the timing-driven mode stopped in its trial rebuffering:
  ``[CRITICAL RSZ-2008] buffering pin u_step/_5876_/Y: wire step options
  empty``, also with ``-keep_resize_below_overflow 0``.
- The chains follow the placement (``flow/scan_order.py``): runs along the
  strip, 160 corridor flops, 16 chains of 839 or 840 flops, every top hop
  within 135 um at stitching. The lockup latches at the level crossings
  stand at the top beside the partition's south-edge scan pins, clocked at
  the partition pins' depth.
- Clock: the top's registers balanced to 0.30 ns (485 buffers), and each
  quarter's mean register arrival brought to its partition's mean by the
  delay cell that comes closest: quarters within 0.048 ns of it.
- Global-route setup repair sizes but doesn't buffer at the top: on the
  first data-flow placement it had strung 50 ``sg13g2_buf_1`` on one path
  from ``u_power/out_power`` to a ``u_step`` divisor (6.6 ns).
- The top ends in the scripted ECO stage too (5_2_hold), with 0.06 ns of
  hold margin.

Trials on the way
-----------------

Each was judged at placement or global route, in scratch build folders,
on the partition views of the second build unless said otherwise.

.. list-table::
   :header-rows: 1

   * - trial
     - finding
     - what followed
   * - regions, placement for wire length
     - placed WNS -1.06 ns, the worst paths those from ``scan_in`` into the
       partitions' entry latches (was -3.28 ns with the columns)
     - kept
   * - first chain plan on it
     - 11 chains found no corridor: the strip had stretches of about
       250 um without a scan flop (x 1,100 to 1,400 and 3,300 to 3,800 um)
     - each coefficient pipeline spread over its partition's width; every
       corridor found
   * - global route
     - the power-to-step path at -1.30 ns through a 50-buffer chain of
       setup repair; ``test_mode`` to ``u_port3`` -1.16 ns from the west end
     - repair without buffering at global route; the test-mode sequencer
       moved to the middle
   * - the same, after both
     - power to step -0.607 ns at global route on the old views; the stitch
       stopped on ``scan_out[14]`` (its tie behind a repair buffer)
     - the stitch follows the tie through buffers
   * - third build, global route
     - TDO -0.23 ns (the TAP far from its pins: 0.86 ns on the tck wire,
       0.82 ns on TDO's)
     - a region for the TAP in the north margin (commit 6bdaf52), not in
       this build; its trial gave TDO +2.28 ns at global route
   * - Han-Carlson adders at the top
     - power to step 4.64 to 4.23 ns on the synthesized netlist without
       wires
     - not taken in this build

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup (ns)
     - hold (ns)
     - notes
   * - placement
     - -1.73
     -
     - before the tree, ideal clock
   * - clock tree
     - -0.306
     - +0.227
     - partition internal latency 1.680 ns; quarters -0.36 to -0.47 ns
       before their delay cells, within 0.048 ns after
   * - global route
     - -0.834
     - +0.206
     - no overflow; TDO -0.23 ns, power to step -0.005 ns
   * - detailed route
     -
     -
     - 0 router violations, 1 antenna violation
   * - ECO (5_2_hold)
     -
     -
     - 73 clock-sink buffers, 141 nets routed again, 0 router and
       antenna violations
   * - final
     - 0.000
     - +0.029 (fast)
     - 21,545 cells, 410,245 um2 of cells, 70.9% of the core with the
       partitions

Own checks on this build
------------------------

``make -k -j3 check-own check-own2 check-scan check-floorplan`` from the
scratch copy of the build, every final file held by ``make -o``, 15 min 42 s.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat setup, every mode, slow and fast
     - pass
   * - flat hold
     - pass but in scan shift: -0.084 ns (slow), -0.075 ns (fast), one
       endpoint, ``u_ahb/u_regs/acknowledge_reg`` to
       ``u_ahb/u_acknowledge_sync/first_stage_reg`` (clk to an hclk
       synchronizer, hclk's tree 0.14 ns late after its delay cells)
   * - clk insertion, flat
     - 4.013 ns slow, 1.979 ns fast (limit 5.1 ns)
   * - clk skew, flat
     - 1.857 ns slow, as the check then stood: its earliest sink was
       ``scan_lockup_entry_11`` at the partition pins' depth (2.156 ns), a
       latch, which the target (flops and macros) doesn't count
   * - scan chains on the final databases
     - pass: 16 chains of 839 to 840 flops, longest hop 134.9 um (top) and
       134.4 um (partition), 33 lockup latches at the top, none in the
       partition
   * - scan shift through the hand-off definitions
     - pass
   * - IR flat at 1.25 times the heavier load
     - pass: VDD 1.469%, VSS 1.532% (limit 2%)
   * - four-state reset, netlist BIST, floorplan targets, area
     - pass; utilization 52.3%, channels 29.28 um, hold buffers 0.58%
       (partition) and 0.25% (top)

The shift-mode hold led to the constraint on the hclk synchronizer stages
(commit bdb1558), and the skew reading to the check counting flops and
macro pins only, with the latches reported apart (same commit).
