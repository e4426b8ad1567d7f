Top: second build and whole sign-off
====================================

Build
-----

``make gds-eca`` from a scratch copy of the working tree at commit 0968dd0
(stages to the detailed route; top flow of commits 9278e26 to 0968dd0), on
the views, GDS and chain definition of the partition of
``runs/eca_port_eco.rst``, with every partition file held by ``make -o``.
The final stage and the GDS were then made again from commit 01a92f9 (the
final stage connects the supply pins of the clock tree cells) with the
detailed route held (``-o build/eca/5_route.odb``); the constraints change
of that commit concerns sign-off's shift mode only.

Changes since the first top run (``runs/eca_signoff.rst``):

- stage stamps hash content alone, so a build folder can be read from
  another checkout;
- clock: hclk and tck enter through a 16x buffer at their pins; delay cells
  at the hclk pin bring hclk's mean register arrival to clk's (2.1 ns
  before, 0.05 ns after), so that one tester clock drives both in shift;
  clock nets with more than eight loads are split in rounds (the tree
  builder left 16 loads on the tck and hclk roots, and once skipped tck,
  whose root then drove 65); each clock gate moves up its quarter's tree by
  the depth of its own tree; the trees' cells are dont_touch in repair,
  which had cloned a root buffer ahead of the delay cells;
- the flow's mode buffers nets above 0.75 ns of slew, repairs slew again
  after setup repair and after the antenna diodes, and leaves the setup of
  the rst_n, hresetn and scan_en paths, which reach every flop through the
  test bypass and the scan muxes at 7.3 ns, to sign-off's modes (placement
  slack went from -5.81 ns and -3,544 ns TNS to -3.28 ns and -284 ns);
- constraints: rst_n's bound keeps the capture clock's latency, since the
  launch carries the clock's latency through the reference pin; hresetn is
  a synchronous hclk input, as AHB-Lite defines it; in scan shift, hold is
  not checked from hclk to clk registers, where no scan path runs (the scan
  chain check now fails a chain in which a clk flop follows an hclk flop);
- grid: the core grid's rail stacks met the other net's Metal5 bus stripes
  2,511 times (the supply shorts of the first run); the stripes now leave a
  hole around each such stack, and the stage fails on any overlap. Tap
  straps widen into 93.7 um TopMetal1 slabs, and the bus stripes are 10 um
  wide.

Flow results: 0 router and 0 antenna violations; 22,478 cells, 71.0% of
the core (partitions included); the flow's report on the scaled
parasitics: setup -2.47 ns slow, -0.38 ns fast; hold +0.178 ns slow,
+0.042 ns fast.

Tried and not taken: removing chains of four or more rebuffer cells after
setup repair (219 cells in 9 chains on the global-route database) made the
estimated setup worse (-2.31 to -2.53 ns): the chains were repeaters of the
1.5 mm wire from ``u_power/out_power`` to ``u_step``, and the cause is the
distance between the two after the strip's cells were spread by column.
An incremental global placement after the spread was skipped by the placer
(every cell already placed).

Sign-off
--------

Two whole runs (``signoff run signoff/eca.toml``), the second with
``--record`` after the final stage was made again; DRC took 62 and 64
minutes. The second:

.. code-block:: text

   SIGNOFF FAIL eca (not signed off): 20 passed; open: drc, slack, levels
   (gatesim, crossings, routing, ir, lvs, clocks, electrical and record
   failed only on open-item rows that this run closed)
   fail setup/func/slow: -2.3058 ns, u_power/out_power[28]_reg/Q to
     u_step/g_unit[1].divisor[8]_reg/D; 75 of 6935 endpoints miss
   fail setup/func/typ: -0.82484 ns, scan_in[6] to u_port1/scan_in[2]
   fail setup/func/fast: -0.36112 ns, scan_in[7] to u_port1/scan_in[3]
   fail rule/M5.b 126, Slt.c.TM1 12, TV1.a 12384, TV1.b 11808
   ir: VDD 0.706%, VSS 0.795% (at most 1)
   port skew clk 0.389 ns, hclk 0.018 ns (at most 0.5)
   figures: synth_cells=14637 cell_area_um2=4.2102e+05
     wire_length_um=3.5041e+06 power_mw=252.98 setup_slack_ns=-2.3058
     hold_slack_ns=0.05902

The first run, before the final stage was made again, also failed grid
(1,898 supply pins of dont_touch clock cells on no net, which global_connect
had passed by), IR (their current could not be counted) and constrained
(the scan output driven from hclk had its hold cut in shift); commit
01a92f9 mends all three, and the second run passes them.
