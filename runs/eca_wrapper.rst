Top rebuild with the core wrapper
=================================

The top was rebuilt from its RTL with the wrapper cells, on release 1.1's
partition (its database and views unchanged, ``make
check-partition-release``). Synthesis gave 3,344 scan flops in the top, 210
more than release 1.1: the 120 error input cells, 4 ready cells, 52 AHB-Lite
input and 34 output cells. The reference pin registers and the
coefficient pipelines' last stage were already scan flops, so 13,636 chain
stages in all, cut into 12 chains of 852 and 4 of 853, which is the
``FLUSH_CYCLES`` of the test-mode sequencer.

Placement
---------

The first placement put the new cells into regions of their own. Global
placement diverged (``GPL-0305``) with the coefficient output registers in
an 80 um region at the east edge and the eight western scan output gates in
a region of the north margin:

.. code-block:: text

   2110 |   0.2708 |  1.810930e+06 |   -0.00% |  2.68e+24 |  (coef_out)
   2110 |   0.4703 |  1.810930e+06 |   -0.00% |  2.65e+31 |  (scan_out_west)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Both sets now skip the placer's regions. After global placement each
coefficient output register, with the INTEST gate of each valid and any port
buffer, is set level with its pin at the east edge, row by row from the edge
inwards (340 cells), and the western scan output gates below their pins in
the north margin (``flow/place_lower.tcl``). The eastern gates joined the
TAP's region over the eastern channel. The error and AHB-Lite cells keep
regions at the north end of the strip, and the reference pin registers a
column at the west edge.

Chains
------

With the last stage at the east edge the strip's north band under
``u_port0`` to ``u_port2`` held only the pipelines' middle stage, 83 flops a
partition. Chains 4 to 12 reach the western two thirds of the top's flops
along that band, and the chain plan found no corridor within 135 um for
three chains:

.. code-block:: text

   top flops cut into runs along the strip, 83 corridor flops after 4 rounds; no corridor within 135 um for chains 9 10 11
   chain 9: 209 top flops (corridor 0), longest hop 2038.1 um, 1 over 150 um

Two changes followed. The error port cells are spread with the middle stage
over their partition's width, to the middle of each channel, so the band has
114 flops a partition and no gap at the channels. The chain that ends on the
hclk flops is chosen again in every round of the plan, because the
corridors move the runs (chain 11 had kept an hclk end 1,174 um from its
run). The third stitching gave every hop within 135 um:

.. list-table::
   :header-rows: 1

   * - stitching
     - chains without a corridor
     - hops over 150 um
     - longest hop
   * - first
     - 9, 10, 11
     - 5
     - 2,038 um
   * - error cells spread
     - 7
     - 3
     - 1,176 um
   * - spread to the channels, hclk end chosen each round
     - none
     - 0
     - 134.3 um

The partition's stitching stage ran again on the new ``scan_order.py`` and
wrote a database identical to release 1.1's.
