Spare cells at both levels
==========================

Build
-----

The partition was rebuilt from global placement to its final database in
its own build folder (``make THREADS=3 final-eca_port``), from a copy of the
closing run's build, so every stage before global placement is that of the
closing run. It ran twice. The first run, at commit 6135918, named each tie
net like its tie cell. The second, at commit 28a4866, differs only in those
net names, and its reports up to global route are the same to the last
digit.

The top was rebuilt from global placement through global route
(``make THREADS=1 grt-eca``) on the partition views, partition scan chains
and partition GDS of release 1.0, with make holding those files
(``-o``), so the top saw the same partition as the closing run. The top was
not routed.

Spare groups
------------

========= ====== ===== ========= ===================================
level     groups cells area      share of final cell area
========= ====== ===== ========= ===================================
partition 21     168   2,362 um2 0.51% (466,486 um2, first run)
top       37     296   4,162 um2 1.03% at global route (408,608 um2)
========= ====== ===== ========= ===================================

After global route every spare cell of both levels stood where
``spare_cells.rpt`` placed it, fixed, with its own cell, its inputs on its
group's tie nets and its outputs open (a scratch script compared the
database with the report).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage, figure
     - closing run
     - with spares
   * - partition 3_place: cell area
     - 425,947 um2
     - 427,431 um2
   * - partition 4_cts: setup slow, hold slow / fast
     - -0.433, +0.046 / +0.048 ns
     - -0.313, +0.130 / +0.050 ns
   * - partition 5_1_grt after repair: setup slow (TNS), hold slow / fast
     - -0.540 (-12.8), +0.170 / +0.022 ns
     - -0.561 (-90.9), +0.126 / +0.007 ns
   * - partition 5_1_grt: overflow, antenna after repair
     - 0, 0
     - 0, 0 (65 diodes in three rounds)
   * - partition 5_2_hold: clock-sink buffers, nets routed again, router
       violations
     - 8, 34, 0
     - 7, 22, 0
   * - partition 6_final: cells, cell area, utilization
     - 32,939, 469,166 um2, 52.3%
     - 32,950, 466,486 um2, 52.1%
   * - partition 6_final: setup slow, hold slow / fast
     - -0.008, +0.099 / +0.018 ns
     - -0.000, +0.039 / +0.028 ns
   * - top 4_cts: hold slow / fast
     - +0.214 / +0.052 ns
     - +0.230 / +0.059 ns
   * - top 5_1_grt after repair: setup slow (TNS), hold slow / fast
     - -0.065 (-0.273), +0.221 / +0.051 ns
     - -0.403 (-1.551), +0.228 / +0.051 ns
   * - top 5_1_grt: overflow
     - 0
     - 0

The top's worst path at global route runs from ``u_power/out_power[28]``
to ``u_step/g_unit[1].divisor[27]`` across the power and step region,
645 um apart (561 um in the closing run). Four spare groups stand in that
region. Whether the groups or the placer's ordinary variation moved those
registers was not tested, and the top's setup after routing is not known.

Checks
------

On the placed partition the floorplan check passes (utilization 49.7%
before the tree, keep-outs clear). An early sign-off run on it
(``--early build/eca_port/3_place.odb``) passes constrained, sdc and
exceptions: the 21 spare flops' clock pins are taken as tied, and no
register clock pin is without a clock.

On the top at global route the scan chain check passes (chains of 839 and
840 flops, longest hop 140.2 um, 33 lockup latches), and the area check
passes (spares 1.03%, 52 hold buffers at 0.21%).

On the first partition final, sign-off (``--only
equiv,rtl,structure,placement,grid,routing,antenna,lvs,constrained``)
passed placement, grid, routing, antenna, LVS and constrained. Equiv, rtl
and structure could not run: Yosys stopped on the written netlist, where
``spare_g0_tie0`` was both a wire and a cell. Two flat timing sessions of
the own checks on that final passed (func slow: setup +0.193 ns, hold
+0.028 ns; scan_shift fast: hold +0.049 ns, 447 unannotated drivers against
a limit of 659).

On the second partition final (same figures as the first: 32,950 cells,
466,486 um2, setup -0.000 ns slow, hold +0.039 / +0.028 ns):

.. code-block:: text

   signoff run signoff/eca_port.toml --only equiv,rtl,structure,lvs
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
         note: 2 of 9119 compare points rest on 20000 random cycles
         (u_sched.scale_product_i[21], u_sched.scale_product_q[21]), as in
         the closing run
   PASS  lvs          10 of 10 items passed

No entry of the sign-off configuration names the spare cells. The own
checks at the partition level pass: area (utilization 52.1%, spares 0.51%,
184 hold buffers at 0.65%), scan chains (segments of 644, 643, 643 and 643
flops, longest hop 134.7 um), flat timing in all eight sessions (worst
setup +0.193 ns, worst hold +0.028 ns) and the clock tree (insertion
2.099 ns, skew 0.456 ns). make check-own-bad passes, with the new case: the
final without its spares but group g0's ties fails the area check on the
spare share with g0 incomplete.

Not run: the top's detailed route and final stage, and so its sign-off,
flat timing over all four partitions, the scan shift simulation and the
flat IR check; the partition's whole sign-off run (drc, gatesim, power,
ir, timing groups other than constrained) and its views.
