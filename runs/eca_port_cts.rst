Partition clock tree
====================

The partition's clock pin is at the foot of the east column. A 16x buffer
at the pin drives 1,100 um of trunk to a 16x root buffer at mid-height on
the column's west side, and the tree builder works below that root only
(``-clk_nets clk_root``). Leaf clusters hold at most 8 sinks, since the
Liberty fanout limit of 8 applies to clock nets too. The 16 macro clock
pins are taken off the tree before it is built and get a buffer each
afterwards, fed from a leaf buffer's input net.

The first tree placed a buffer every 100 um, which made it 10 to 11 deep:

.. code-block:: text

   [INFO CTS-0012]     Minimum number of buffers in the clock path: 10.
   [INFO CTS-0013]     Maximum number of buffers in the clock path: 11.
   1.58 target latency lane1.u_bank_coef1/macro.u_sram/A_CLK
   2.26 network latency u_coef_out/coef_data[60]_reg/CLK

With 200 um between buffers the tree is 6 to 7 deep and the latest register
is 0.35 ns earlier. The macro buffers were first fed from the nearest leaf,
which put the macros up to 0.5 ns before the registers beside them. They
are now fed from the leaf, within 250 um, whose arrival is nearest the
mean of all registers.

.. list-table:: Slow corner, estimated wires, after repair
   :header-rows: 1

   * - run
     - depth
     - latency (ns)
     - setup slack (ns)
     - hold slack slow / fast (ns)
   * - a
     - 10 to 11
     - 1.58 to 2.26
     - -0.004
     - 0.068 / 0.054
   * - b
     - 6 to 7
     - 1.30 to 1.91
     - 0.001
     - 0.078 / 0.048

The spread of 0.6 ns comes from the registers themselves, not from the
macros, and it leaves little of the 0.7 ns skew budget for the top. The
skew across the hierarchy has not been measured flat yet.
