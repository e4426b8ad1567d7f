Top clock tree
==============

The clk trunk runs from the west pin along the strip's north side, with a
16x buffer every 465 um (six buffers over 2.8 mm), to the root of an H-tree
at the centre of the four partition clock pins. The H-tree has three
levels of 561 um, each with a 16x buffer, and a leaf buffer below each
partition pin, so every partition pin is 1,683 um of wire and the same
buffers from the root. Each quarter of the strip hangs its registers and
clock gates below a tap buffer on the leaf net, and the tree builder works
below the taps, behind the 16 clock gates, and on hclk and tck.

The partition's internal latency is read from its slow view (the mean of
its shortest and longest clock tree paths), and delay cells ahead of each
tap bring the quarter's mean register arrival to the partition pin plus
that latency. With the views of the partition after its tree (estimated
wires) and then after routing:

.. code-block:: text

   partition internal latency 1.734 ns      partition internal latency 1.059 ns
   quarter 0 before delay  -0.563 ns        quarter 0 before delay   0.110 ns
   quarter 0 after 1 cells   0.118 ns       quarter 0 after 0 cells   0.110 ns
   quarter 1 before delay  -0.936 ns        quarter 1 before delay  -0.338 ns
   quarter 1 after 2 cells   0.255 ns       quarter 1 after 1 cells  -0.033 ns
   quarter 2 before delay   0.000 ns        quarter 2 before delay  -0.587 ns
   quarter 2 after 0 cells   0.000 ns       quarter 2 after 1 cells   0.087 ns
   quarter 3 before delay  -1.193 ns        quarter 3 before delay  -0.485 ns
   quarter 3 after 2 cells   0.064 ns       quarter 3 after 1 cells   0.199 ns

In the first run quarter 2 found no timed register (the arrival lookup ran
before the timer had updated), so it was left unbalanced. The step of one
delay cell (about 0.6 ns at the slow corner) leaves up to 0.26 ns of
offset; smaller cells are tried only while the quarter is still early.

Top registers then spread from 2.73 to 3.46 ns at the slow corner with
estimated wires. Setup after repair was -1.687 ns, on paths from ``rst_n``
only: the flow mode times the reset pin into every register at the
functional period, while the functional mode bounds it with a 7.3 ns
maximum delay and shift runs at 40 ns.

The partition view's clock latency came from an extraction inside the view
session, and the same method gave wrong slack in the partition's final
session (see the partition's routing record). The taps above must be
recomputed on views written from the read-back SPEF.
