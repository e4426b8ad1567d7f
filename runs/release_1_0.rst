Release 1.0
===========

Release 1.0 is the closing run of commit 69aec4b (``runs/closing_run.rst``)
and the hand-off written from its databases. The design is **not signed
off**: at both levels sign-off's verdict is OPEN, with the partition's
mutant draw (23 of 30 caught, 26 needed) as the one open item and the top's
level rule following it. The release therefore goes out from these routed
databases without the release bars, and ``signoff run --release`` was not
run, since it fails on any open item.

Commit and tools
----------------

.. list-table::
   :header-rows: 1

   * - item
     - version
   * - commit
     - 69aec4b85ca32b735e78bd642ff79dffdf8bf828
   * - sign-off command
     - signoff 1.6d
   * - OpenROAD
     - 26Q2
   * - Yosys
     - 0.69+post
   * - Verilator, Icarus Verilog
     - 5.046, 13.0
   * - KLayout
     - 0.30.8
   * - Python
     - 3.11.7
   * - kit
     - IHP SG13G2 as installed in ``$PDK_ROOT``, standard cells and the
       RM_IHPSG13_2P_256x32_c2_bm_bist SRAM

Verdicts and run times
----------------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
     - sign-off time
   * - eca_port
     - OPEN
     - 28 pass; open: mutants (23 of 30)
     - 13 min (with -j 8)
   * - eca
     - OPEN
     - 29 pass; open: levels
     - 62 min (with -j 8)

The whole ``make -j3 signoff SIGNOFF_FLAGS=--record`` took 2 h 3 min from an
empty build folder, and ``make handoff`` 6 min 26 s on those databases.
Every own check passed. Among the bad inputs, the broken top of the scan
chain check needed commit 3c43a8b, which changes only that check's bad
input, and it then passed on these databases.

Hand-off
--------

``make handoff`` in the same clone wrote ``build/handoff/`` from the final
databases of both levels. The manifest marks the clone as changed, because
the run itself rewrote ``runs/eca_final.png`` and ``runs/signoff.csv``. The
block's Liberty agrees with the final timing at every corner (1,656 arcs a
corner, largest difference 1.49 ps slow, 1.60 ps typical and 1.58 ps fast,
against sign-off's rebuilt-Liberty bar of 1% or 0.5 ps). ``make handoff-bad``
showed both of its checks fail on their broken inputs. The manifest (sha256
shortened to 16 digits here):

.. code-block:: text

   eca/eca.gds                          gds           -             462a621218a7979c
   eca/eca.lef                          lef           -             3bedbcf0b083633a
   eca/eca_lef_pins.rpt                 lef_pins      -             ac3ea5896b2ba4ad
   eca/eca_views.sdc                    sdc           views         7195d114c05884bf
   eca/eca_slow.lib                     liberty       slow          9baee8aadc370919
   eca/eca_slow_agreement.rpt           liberty_check slow          ab247a4d33b90fd1
   eca/eca_slow_latency.txt             clock_latency slow          bd10f357bbc1b888
   eca/eca_typ.lib                      liberty       typ           1f1b1e405f8c77f3
   eca/eca_typ_agreement.rpt            liberty_check typ           9c7799cd8c91b1d8
   eca/eca_typ_latency.txt              clock_latency typ           fcc7b126f597fa85
   eca/eca_fast.lib                     liberty       fast          fb9a64f35746d050
   eca/eca_fast_agreement.rpt           liberty_check fast          a27ee2127d0ba459
   eca/eca_fast_latency.txt             clock_latency fast          27111a051a042282
   eca_port/eca_port.v                  netlist       -             7c874394b4b1cfac
   eca_port/eca_port_scan_chains.txt    scan_chains   -             b09a8174ab021779
   eca_port/eca_port_slow.spef          spef          slow          6ad44bf029aac58e
   eca_port/eca_port_typ.spef           spef          typ           e58c15722ee7eb11
   eca_port/eca_port_fast.spef          spef          fast          72f8fb1ff33c8f64
   eca_port/eca_port_func.sdc           sdc           func          d1cc3bc0cbbd9785
   eca_port/eca_port_scan_shift.sdc     sdc           scan_shift    3d263d7478ba3f96
   eca_port/eca_port_scan_capture.sdc   sdc           scan_capture  60bcce7789c795c5
   eca_port/eca_port_mbist.sdc          sdc           mbist         f849be37ec607129
   eca/eca.v                            netlist       -             ea1a1555f3ee95cf
   eca/eca_scan_chains.txt              scan_chains   -             6bec85af6873aa13
   eca/eca_slow.spef                    spef          slow          0a9e1824debabb16
   eca/eca_typ.spef                     spef          typ           4d36d35c107cca28
   eca/eca_fast.spef                    spef          fast          a6a72899098c8b4a
   eca/eca_func.sdc                     sdc           func          65fe725b07b89054
   eca/eca_scan_shift.sdc               sdc           scan_shift    8f1a1c892c85a8a4
   eca/eca_scan_capture.sdc             sdc           scan_capture  445fae4086c97556
   eca/eca_mbist.sdc                    sdc           mbist         65fe725b07b89054

Mean clock arrival at the block's registers, which the chip balances to:
clk 3.510 ns slow, 2.248 ns typical and 1.537 ns fast, and hclk 3.147,
2.025 and 1.389 ns.

Not run
-------

- ``signoff run --release`` at either level (an item is open).
- ATPG and capture simulation, and metal density fill.
- A repair of the 22 gate shapes that the kit's stricter antenna deck
  flags inside the partitions (largest ratio 257.5).
- The formal covers of the hold buffer were not run again.
