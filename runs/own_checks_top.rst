Own checks on the final layouts of both levels
==============================================

``make -k -j4 OWN_LEVEL=eca check-own check-own2 check-scan check-floorplan``
on the top of ``runs/eca_top_second.rst`` and the partition of
``runs/eca_port_eco.rst`` (the scan checks read each level's stitched
placement, ``3_scan.odb``; the others the final netlists, SPEF and
databases). The flat checks link the four partitions' final netlists into
the top's and read each level's extracted SPEF. They ran before the final
stage was made again to connect the clock cells' supply pins (a change of
connections only); the IR check ran after it.

.. code-block:: text

   FAIL  setup          eca func slow WNS -2.208 ns, TNS -34.229 ns
   pass  hold           eca func slow WNS 0.070 ns
   pass  setup          eca func fast WNS 0.000 ns
   pass  hold           eca func fast WNS 0.041 ns
   FAIL  setup          eca scan_capture slow WNS -2.208 ns, TNS -32.621 ns
   FAIL  setup          eca mbist slow WNS -2.208 ns, TNS -34.229 ns
   pass  setup          eca scan_shift slow WNS 0.596 ns
   FAIL  hold           eca scan_shift slow WNS -0.031 ns
         (u_test_ctrl/u_hclk_hold_sync first to second stage)
   pass  (all other mode and corner sessions)
   pass  insertion      eca func slow 4.132 ns (limit 5.1)
   FAIL  skew           eca func slow 0.843 ns, earliest 3.289 ns at
         u_step/g_unit[1].product_carry[11]_reg/CLK (limit 0.7), every mode
   pass  skew           eca func fast 0.502 ns
   info  clock_slew     worst 325 ps slow, no clock-path limit in eca.sdc
   pass  utilization    51.8% of the core, target 52% within 4 points
   pass  hold_buffers   eca_port 0.73% of cell area (limit 8%); eca 0.41% (limit 10%)
   pass  channel        29.28 um between each pair of partitions (limit 30)
   FOURSTATE PASS no unknown control output in 6604 ns (kit and project SRAM models)
   BIST_NETLIST PASS build/eca_port/6_final.v, top netlist build/eca/6_final.v
         (clean: 16 macros pass; a stuck bit in one macro reported at its bit)
   SCAN CHAINS PASS (partition: 4 chains)
   FAIL chain 6: hop of 539.2 um to u_ahb/held_data[5]_reg
   FAIL chain 14: hop of 185.5 um and 186.4 um (u_coef_pipe1, u_coef_pipe2)
   SCAN SHIFT PASS partition (4 chains of 643 to 644) and top (16 chains of 839)
   FLOORPLAN PASS

The scan chains are 839 cells each at the top (equal), with no clk flop
after an hclk flop. The longest hop is where chain 6 leaves its clk
section for the bus interface's hclk flops at the chain's end.
