Partition: scan pins on the south edge, balanced tree, ECO on settled cells
==========================================================================

Build
-----

``make gds-eca_port abstract-eca_port`` in a scratch copy of the working
tree, into a build folder of its own. Floorplan to scan stitching came from
commit 2b76b67, the tree to the detailed route from a6ff9a5 (the leaf
balance of that commit), and the ECO stage, final stage and views from
b519ae9. Later commits change only the top's branches of the shared scripts.

What changed against ``runs/eca_port_eco.rst``:

- Every scan pin is on the south edge, side by side in the middle of the
  I/O band. ref0 keeps every flop at least 170 um from the north edge, so
  no latch could stand within a hop of a north-edge pin once the lockup
  latches moved to the top.
- The segments are four runs of one path from the pins and back, with
  corridors of flops to the pins. Where the path jumped across a macro row
  (one 334 um hop in the first trial), flops that a run can spare are moved
  into the jump. The partition holds no lockup latch.
- The clock drivers whose registers all ran more than 0.30 ns ahead of the
  latest register got buffers until none did.
- The ECO stage repairs setup by sizing on the extracted wires, and
  legalizes only its new and resized cells.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup (ns)
     - what the log says
   * - global placement
     - -0.80
     - lane multiply paths, ideal clock
   * - scan
     - n/a
     - ``path over 2573 flops, 1 gaps bridged; cut into 4 runs, 50 corridor
       flops``; segments of 644, 643, 643 and 643 flops, longest hop
       134.4 um pins included
   * - clock tree
     - -0.433
     - ``clk leaf balance, round 4: registers up to 1.985 ns (window from
       1.685 ns) ... 0 drivers delayed``
   * - global route
     - -1.672, then -0.534 after repair (44 endpoints)
     - lanes
   * - detailed route
     - -0.060 extracted (7 endpoints)
     - ``router violations 0``
   * - ECO (5_2_hold)
     - +0.012 with the repaired nets estimated
     - 8 clock-sink buffers, 34 nets routed again, 0 router and antenna
       violations
   * - final
     - -0.008
     - 32,939 cells, utilization 52.3%

Two ECO runs
------------

The first ECO run let the legalizer move settled cells to make room for
its buffers and resized cells. 282 nets were routed again, and one path went
from +0.694 ns before the stage to -0.648 ns after it
(``u_slot_track/lookup_subband[3]_reg`` to
``hold[1].u_hold_buffer/stage_slot[1]_reg``): an ``sg13g2_nor3_1`` ended up
driving 79 fF with 1.55 ns of slew. Unchanged cells are now LOCKED around
legalization, and the second run routed 34 nets again, with the final
stage at -0.008 ns.

Sign-off
--------

``signoff run signoff/eca_port.toml --record -j 4`` on this build, 22 min:

.. code-block:: text

   PASS  slack        78 of 78 items passed, 1010 s
   PASS  ir           2 of 2 items passed, 1088 s
   OPEN  mutants      1 of 2 items passed, 1337 s
           fail all: 76.667 % (at least 85), 23 of 30 caught
   SIGNOFF OPEN eca_port (not signed off): 28 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - this build
     - ``runs/eca_port_eco.rst``
   * - setup slack, every mode and corner
     - +0.193 ns
     - 0.000 ns
   * - hold slack
     - +0.032 ns
     - +0.038 ns
   * - IR drop VDD / VSS
     - 0.46% / 0.43%
     - 0.46% / 0.42%
   * - cell area
     - 469,166 um2
     - 461,890 um2
   * - wire length
     - 1.92 m
     - 1.86 m
   * - mutant draw
     - 23 of 30
     - 22 of 30

Every other check passes as before: DRC, LVS, equivalence, gate-level
simulation, crossings, clocks, electrical, antenna, grid and bench. The
mutant draw is the open item (``runs/eca_port_mutants.rst``).

Not run on this build: the flat timing and clock checks, which need the top
built on these views (``runs/eca_third.rst``).
