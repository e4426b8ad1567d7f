Top: second scripted ECO stage
==============================

The first build of release 1.1 (commit d89e933) routed the top with its 37
spare groups. Sign-off's timing passed (84 of 84 slack items), but the
flow's own final report, on the kit's Liberty and the sign-off scaling of
extracted capacitance, read a setup miss in func at the slow corner:

.. code-block:: text

   slow   setup slack   -0.106 tns     -0.215   hold slack    0.076
   Startpoint: u_power/out_power[28]_reg
   Endpoint: u_step/g_unit[1].divisor[27]_reg
      5    0.119    0.396    0.657    4.396 ^ u_power/out_power[28]_reg/Q (sg13g2_sdfrbpq_2)
      3    0.018    0.162    0.251    4.647 v u_step/_3277_/Y (sg13g2_nand2_2)
      ...  24 more stages, nand3_1 and nand2_2 ...

Cause
-----

The power estimate's top bit drives three gates of the step units 330 um
away (0.102 pF of wire) and two local loads, from a scan flop of drive 2.
Behind it the divisor compare is a chain of 26 gates, most of them
``sg13g2_nand3_1``, which the kit offers in drive 1 only, so the hold stage's
sizing could not mend it. A global route of the top with its spare groups on the
release 1.0 views had already shown this path as the worst (row
``spare_top_grt`` of ``runs/runs.csv``).

Two readings differ here (review row E2). Sign-off times with its own copy of
the standard-cell Liberty, revision 0.1.3, and reads the path at +0.17 ns.
The kit in ``$PDK_ROOT``, revision 0.1.4, which the flow and the own checks
read, gives -0.11 ns. The own flat timing check had passed the path at
0.000 ns because it read the nominal parasitics at the slow corner (review
row E1); with the scaled ones it fails as the flow's report does.

The same report listed 33 pins over the flow's slew target of 0.75 ns, 16 of
them ``scan_out`` ports up to 1.18 ns, driven by the scan output gates beside
the test-mode sequencer (review row E3). The kit's limits (2.5 ns) held
there, so sign-off's electrical check passed.

Stage
-----

``flow/route_eco.tcl`` runs on the top's ``5_2_hold`` database with its
extracted wires at both corners and writes ``5_3_eco``, from which the final
stage starts. In order:

- slew and capacitance repair with buffers, to the flow's target,
- a buffer of drive 8 beside every register output on a failing path, for
  the loads more than 150 um away,
- two clock buffers on the clock pin of a register that still fails, when
  the paths it launches and its hold each have 0.3 ns to spare,
- setup repair, then hold repair with a margin of 0.06 ns,
- legalization of new and resized cells only, and an incremental route of
  every net they touch, with the antenna check and repair.

Trials
------

Each trial ran on a copy of the first build's top, four to six minutes for
the stage and half a minute for the final stage.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - func slow setup after extraction
     - new cells
   * - 1
     - repair_design, then repair_timing with buffering
     - -0.158 ns (rebuffering failed on the register's net)
     - 29
   * - 2
     - as 1, with a buffer for the far loads
     - -0.117 ns (the buffer gained 50 ps at the first gate)
     - 31
   * - 3
     - as 2, with two clock buffers on each of the three divisor bits
     - 0.000 ns (the latches), TNS 0
     - 38

Trial 3 kept hold at +0.078 ns slow and +0.039 ns fast in the flow's report,
routed 112 nets again with no router violation and no antenna violation,
and fixed every slew over the flow's target. The three skewed registers had
launch slacks of 0.32 to 0.41 ns and hold slacks of 0.31 to 0.39 ns before.
On that layout the own flat timing (func, both corners, and scan_shift fast)
and clock tree checks passed, with a flat skew of 0.556 ns at slow against
0.7 ns.

The release build runs this stage from the start, on its own routed top, so
its figures are in the release record. Sign-off was not run on the trial
layouts.
