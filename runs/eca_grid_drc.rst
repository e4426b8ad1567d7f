Top grid: DRC of the tap slabs and bus vias
===========================================

The first whole DRC run on the top of ``runs/eca_top_second.rst`` (sign-off
1.6d, 62 minutes) found grid shapes only: Slt.c.TM1 12 (the 93.7 um
TopMetal1 tap slabs, where a 30 um square fits without slits), TV1.a 12,384
and TV1.b 11,808 (a rail's via stack under a bus stripe of its own net put
its row of TopVia1 cuts inside the bus via's array, 0.02 to 0.24 um off its
rows, so cuts merged or stood 0.18 to 0.40 um apart) and M5.b 126 (rail
stack pads 0.07 um outside a stripe edge, which the holes did not see).

``flow/pdn_top.tcl`` after this: each slab is a comb of TopMetal1 fingers
at most 28 um wide with 2 um gaps, joined by a 20 um bar at the tap end; a
rail stack loses its TopVia1 where its cuts come within 0.42 um of a bus via
of the same net (its Metal5 pad still reaches the strap through the stripe);
a pad within 0.6 um of the other net's stripe gets a hole, and one just
outside its own net's stripe is joined to it by a Metal5 box. The overlap
check and the six taps per rail are unchanged.

Checked on the grid alone: the stage on the floorplan of that build, its
DEF streamed with the partitions as empty boxes, and the kit's deck
(``run_drc.py --no_feol --no_density --run_mode=flat``, the BEOL tables and
the maximal deck):

.. code-block:: text

   rule        old grid   new grid
   Slt.c.TM1         12          0
   TV1.a         12,384          0
   TV1.b         11,808          0
   M5.b             126          0
   other BEOL and maximal-deck rules: 0 and 0

Static IR estimate of the grid (own harness, 0.229 W, same method for
both): VDD 0.58% to 0.62%, VSS 0.66% to 0.68%.

Not yet run: the whole flow and sign-off DRC on a top routed over the new
grid. Signal routing against the fill boxes, holes and finger gaps is
therefore unchecked; the top's figures in this session come from the
grid before this change.
