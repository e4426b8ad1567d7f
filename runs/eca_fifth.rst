Top: fifth build, reset synchronizers at the west pin, bridged strip
===================================================================

Build
-----

``make gds-eca`` at commit af18e90 in a scratch copy, with a build folder of
its own and 7 threads, on the partition of ``runs/eca_port_third.rst``. The
partition's views, GDS and chain list were held by ``make -o`` and linked in.
Synthesis and the floorplan were kept from the fourth build, since their
inputs had not changed.

What changed against ``runs/eca_fourth.rst``:

- The clk domain's reset synchronizers (``u_clk_reset``, ``u_test_reset``)
  and the pin-reset hold register join the power and step units' region at
  the west end, beside ``rst_n``. The test-mode sequencer stays in the
  middle of the strip.
- The top's strip order is bridged before it is cut into runs. In the
  fourth build chain 14 already had its 159 um hop at stitching. One 40 um
  band of the strip held pipeline flops at y = 621 um and bus slave flops at
  y = 463 um with nothing between them, and the run cut there could not
  avoid the jump.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - fourth build
     - fifth build
   * - setup at placement, ideal clock
     - -1.32 ns
     - -0.46 ns
   * - setup at global route, after repair
     - -0.136 ns
     - -0.065 ns
   * - final stage, slow setup / fast hold
     - 0.000 / +0.019 ns
     - 0.000 / +0.021 ns
   * - cells, cell area
     - 21,519, 410,969 um2
     - 21,582, 411,319 um2
   * - strip gaps bridged at stitching
     - none
     - 7, none left
   * - longest top hop, stitching / final layout
     - 159.0 / 159.0 um
     - 135.0 / 135.1 um
   * - flat clk skew, slow / fast
     - 0.567 / 0.362 ns
     - 0.524 / 0.303 ns
   * - flat clk insertion, slow
     - 4.021 ns
     - 3.993 ns
   * - sign-off setup, func and mbist, slow
     - -0.220 ns
     - -0.379 ns, then 0 with the bound of 69aec4b

The ``rst_n`` miss grew, although the pin now stands beside its loads:

.. code-block:: text

   Endpoint: u_test_ctrl/u_clk_reset/_6_/A (internal path endpoint)
        2.9000    6.6587 ^ input external delay
        0.0031    6.6618 ^ rst_n (in)
        0.5913    7.2531 ^ hold4996/X (sg13g2_dlygate4sd3_1)
        0.1821    7.4352 ^ input213/X (sg13g2_buf_4)
        0.1912    7.6264 ^ u_test_ctrl/wire3922/X (sg13g2_buf_8)
        0.0526    7.6791 ^ u_test_ctrl/u_clk_reset/_6_/A (sg13g2_nand2_1)
                  7.3000   max_delay
                 -0.3791   slack (VIOLATED)

With the synchronizers beside the pin, the shift mode's removal checks from
``rst_n`` through the test bypass need a delay cell on the pin's net, which
the long wire had given before. The endpoint is the bypass mux input, which
func and mbist hold constant by case analysis. It has no capture clock, so
the launch latency of 3.76 ns counts against the whole bound. The bound was
meant for the reset pins of the synchronizer and the pin-reset hold, which
keep their capture latency. From commit 69aec4b it ends there
(``-to [all_registers -async_pins]``). On this build's final database,
sign-off's slack, sdc, constrained and exceptions checks then pass
(``--only``, with only the stale open-list row failing), and the bound's
endpoints read +1.45 ns (synchronizer) and +2.43 ns (pin-reset hold).

Own checks
----------

``make -k -j2 check-own check-scan`` with the final files held. Flat setup
failed only on the same bypass input (-0.281 ns, under the old bound), and
the flat path from the synchronizer to ``u_step`` that read -0.064 ns before
now passes. Flat hold passes in every mode and corner (+0.005 ns fast).
The scan chains pass at both levels (16 chains of 839 to 840, longest hop
135.1 um). The shift simulation, IR, BIST and four-state checks were not run
on this build. The whole sign-off and every own check were run on the
closing build instead.
