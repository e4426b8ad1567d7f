Partition global route
======================

The first global route of the partition, on the placement that the
front half of the flow gave, ended with overflow and a setup slack far
below the clock tree stage's:

.. code-block:: text

   Metal2          108918         43985           40.38%             0 /  1 / 399
   Metal4          263111         55317           21.02%             0 /  1 / 266
   Total           916839        227517           24.82%             0 /  2 / 665
   [WARNING GRT-0115] Global routing finished with congestion.
   slow   setup slack   -2.617 tns   -508.771   hold slack    0.071

Usage was a quarter of the capacity, and every overflow stood over a macro
(capacity 0 on the upright layers, usage 1). The SRAMs block Metal1 to
Metal4 and span the partition from the west edge to the east column, and
Metal5 runs across them, so a net between two bands can only pass through
the column. The router does not search that far outside a net's bounding
box, and routed such nets straight across the macros. The placer, which
also reads wire length straight across a macro, had put 3,930 cells of the
second lane in the control band and 2,301 in the lane band, with
``coef1`` between them. The worst path ran through a 1 mm lane net
(0.166 pF, 1.67 ns on one ``xnor2_1``).

Three changes were tried, each judged at global route:

- Fences for the lanes with the coefficient data registers, and for the
  hold buffers with the reference data registers, during global placement
  only. The placer counts every keep-out as fixed area inside each fence
  and diverged (GPL-0307), so the keep-outs are lifted for global placement
  and set again afterwards, and the fences are removed before
  legalization, which failed on other units' cells inside a fenced band.
  Each lane now stands in one band, but the overflow moved to the nets
  between the lane band and the reference read band.
- Lower layer adjustments (0.3 on Metal2 and Metal3, none on Metal4). The
  overflow stayed (1,691), so capacity in the column was not the cause.
- A repeater beside the wall for each net whose pins lie on both sides of a
  macro, all within the macro's width. The repeater stands in the column
  and drives the loads beyond the macro, so both parts of the net reach
  the column. 301 nets got one after placement repair, and 70 more (clock
  tree and repair nets) before global routing.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - setup slack (ns)
     - TNS (ns)
   * - a
     - none
     - 665
     - -2.617
     - -508.8
   * - b
     - fences
     - 2,223
     - -2.114
     - -567.8
   * - c
     - fences, lower adjustments
     - 1,691
     - -1.889
     - -586.7
   * - d
     - fences, repeaters after placement
     - 798
     - -2.043
     - -187.6
   * - e
     - fences, repeaters after placement and before routing
     - 0
     - -2.331, -0.582 after repair
     - -204.0, -23.7 after repair

Run e has no overflow, and repair on the global routes brought the slow
corner to -0.582 ns with 393 hold buffers. That is within the 0.6 ns by
which global-route estimates read worse than extracted wires on this kit,
so detailed routing was started from it. Four nets still exceed the fanout
limit of 8 after repair (``u_slot_track/_5619_/Y`` drives 17) and must be
split before sign-off.
