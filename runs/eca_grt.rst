Top global route
================

The first global route of the top ran on the partition views written
after the partition's routing. It stopped in repair with slack that no
wire on the strip can explain:

.. code-block:: text

   slow   setup slack  -22.407 tns  -2022.870   hold slack   -9.673
     6    1.413    0.538    1.599   16.751 ^ u_ahb/u_regs/column_repeater_108892/X (sg13g2_buf_4)
     1    0.347    0.689   12.427   13.184 ^ u_ahb/u_regs/route_repeater_399318/X (sg13g2_buf_4)

Two faults of the flow caused it:

- The column repeaters, which let a partition's nets pass its SRAMs, were
  also set beside the partitions at the top. The top's channels have no
  rows, so the legalizer moved those buffers far away and one of them drove
  1.4 pF. A wall now gets a repeater only where a row stands beside it,
  and the top got none.
- The top may route on TopMetal1, for which the platform gives no
  estimate. Its resistance and capacitance are now taken from the
  technology LEF (0.021 ohm per square at 1.64 um).

The coefficient pins had also been free to go anywhere on the east edge,
including beside ``u_port3``, where only the 20 um edge margin is left for
their nets. They are now held to the strip's part of the edge.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - setup slack slow (ns)
     - TNS (ns)
     - hold slack slow / fast (ns)
   * - a
     - 21
     - -22.407
     - -2022.9
     - -9.673 / -9.255
   * - b
     - 25
     - -4.659
     - -52.7
     - -0.384 / -0.935

Run b still has 25 overflowing global-routing cells, all within 200 um of
the east edge between y = 400 and 800 um (capacity 26, usage 27 or 28),
on the nets of ``coef0_data`` and ``coef0_addr``. Repair on the global
routes then ran, and the stage was stopped after 15 minutes inside
``repair_antennas`` (935 diodes had been set beside the partitions' pins
before routing), so no figures after repair were written. These start at
``u_coef_pipe0`` below the westmost partition and cross the whole strip on
the horizontal layers, where the 332 coefficient pins meet the clock
H-tree's east leaf. The flow stops a level on any overflow, so the top did
not reach detailed routing. Its figures before repair are in the table.

Next steps for the top:

- Spread the coefficient pins over the strip's full height, or lower the
  Metal3 and Metal5 adjustments at the top to 0.1, and judge at global
  route again.
- Place each port's coefficient pipeline under its own partition's east
  end, so that only one stream per partition crosses the strip.
- Rebuild the tap delays on views written from the read-back SPEF of the
  partition's final layout.
