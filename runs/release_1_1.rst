Release 1.1
===========

Release 1.1 is the build of commit 907aec6 from an empty ``build/`` folder
and the hand-off that ``make handoff`` wrote from its databases. The design
is **not signed off**: the partition's sign-off is OPEN on its mutant draw
(23 of 30 caught, 26 needed). Every check of the top passes on the release
databases, over two runs (below): 26 checks in the whole run, among them
slack (setup 0 at a borrowing lockup latch and +0.894 ns elsewhere, hold
+0.058 ns), clocks, electrical, equivalence, RTL, gate-level simulation,
crossings, mutants and IR (VDD 0.23%, VSS 0.19%), then DRC and LVS in a run of
their own. Only the level rule is open, since it follows the partition's open
run. The release therefore goes out without the release bars, and
``signoff run --release`` was not run, since it fails on any open item.

Against release 1.0 it adds the scan patterns with their coverage and
pattern simulation (``runs/atpg.rst``), the zero read and the scan output
gate of review rows P2 and V2 in the RTL, ``scan_en`` timed in shift, spare
groups at both levels (``runs/spare_cells.rst``), the partition's antenna
repair at the SRAM inputs and the antenna areas in the abstracts
(``runs/antenna_strict.rst``), and the top's second ECO stage
(``runs/eca_eco.rst``).

Run
---

A fresh clone of commit 27723f6 built both levels to GDS with ``make -j3
signoff-flow`` (8 threads a stage) from 14:43 to 15:51 (68 min). The clone was
then moved to 907aec6, whose commits in between change only the ATPG, the
Makefile's own-check list, documents and records, so every flow stage stayed
up to date by content and none ran again. ``make -j3 signoff
SIGNOFF_FLAGS=--record`` started at 15:55.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - time
   * - partition to its final stage and views
     - 15:06
     - 23 min
   * - top to its final stage and GDS, both ECO stages included
     - 15:51
     - 45 min after the partition's views
   * - partition sign-off
     - 16:26
     - 31 min
   * - top sign-off, whole run from 16:06
     - stopped at 19:00 in its DRC deck
     - 26 checks passed, LVS errored (below)
   * - top DRC and LVS, run of their own from 19:17
     - 20:56
     - DRC 4,934 s, LVS 444 s
   * - own checks, the strict antenna deck included
     - 17:10
     -
   * - ATPG (8 threads)
     - 17:17
     - 1,719 s
   * - pattern simulation, ports-driven ATPG and bad inputs
     - 18:22 (the make's end, 2 h 15 min from 15:55)
     -

The top's whole run reported LVS as ERROR at 16:24 ("nothing shows that
this macro is clean: give its SPICE as netlist, or give its gds and sign that
off first"), because the partition's run, whose report the top's LVS and
level rule read, ended only at 16:26. ``make signoff`` now starts the top's
run after the partition's. The whole run was stopped at 19:00 while its DRC
deck was still running. ``signoff run signoff/eca.toml --only drc,lvs`` then
ran on the same databases with an output folder of its own and passed both.

The top's sign-off did not start inside that make: its output folder held
two files (``report.json`` and ``drc.traceback``) that a sign-off run of an
earlier, stopped build had written there at 15:03, after its own folder had
been moved aside and this one created at the same path. sign-off refused the
folder, as it should. The two files were removed and the top's sign-off was
run beside the make with ``make signoff-eca SIGNOFF_FLAGS=--record`` from
16:06, on the same databases. ``make handoff``, run beside the make from 17:17, deleted four of the ATPG's
files (``chain.stil``, ``sa_hclk.stil``, ``tr_clk.stil`` and
``coverage.txt``) once it had copied them, since make took them for
intermediate files of its copy rules. The serial pattern simulation then
stopped on the missing ``tr_clk.stil``. The four files were put back from the
hand-off's copies, which are byte for byte those of a second ATPG run on the
same netlists, the hand-off rule now marks them secondary, and ``make
atpg-sim-serial`` ran again in the same build at 17:44 and passed (38 s).
The fault injection, which started after they were back, passed within the
make. The machine was shared with a second ATPG run
and trials of the pattern simulation, so the times above are longer than an
idle machine gives.

Commit and tools
----------------

.. list-table::
   :header-rows: 1

   * - item
     - version
   * - commit
     - 907aec6 (flow stages from 27723f6, the same flow files)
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
   * - g++, z3 (ATPG)
     - 12.4.0, 4.13.3
   * - Python
     - 3.11.7
   * - kit
     - IHP SG13G2 as installed in ``$PDK_ROOT``, standard cells (Liberty
       revision 0.1.4) and the RM_IHPSG13_2P_256x32_c2_bm_bist SRAM

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN eca_port (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 1538 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  slack        78 of 78 items passed
   PASS  drc          3 of 3 items passed, 1857 s
   PASS  lvs          10 of 10 items passed, 537 s

.. code-block:: text

   eca, whole run from 16:06 (stopped in its DRC deck at 19:00, no verdict line):
   PASS  slack        84 of 84 items passed
   PASS  clocks       44 of 44 items passed
   PASS  mutants      2 of 2 items passed
   ERROR lvs          10 of 11 items passed, 1099 s
           error inside/eca_port: nothing shows that this macro is clean: give its SPICE
           as netlist, or give its gds and sign that off first
   (26 checks PASS in all: lock, design, size, structure, antenna, placement,
   equiv, grid, crossings, routing, macros, parasitics, bench, electrical, slack,
   corners, coverage, gatesim, exceptions, clocks, constrained, sdc, rtl, power,
   ir, mutants; frozen and rebuilt not applicable)

   eca, --only drc,lvs from 19:17:
   PASS  lvs          10 of 10 items passed, 444 s
           note: black boxes, not checked inside: eca_port (passed in build/signoff/eca_port/report.json)
   PASS  drc          3 of 3 items passed, 4934 s
           note: density was not checked
   SIGNOFF PARTIAL eca (not signed off): 2 passed

Top: setup 0 at a borrowing lockup latch and +0.894 ns elsewhere, hold
+0.058 ns at worst (from the sign-off run's timing reports), IR drop VDD
0.23% and VSS 0.19% (from its IR logs). That drop is too low: the run started
before the partition's report existed and counted the partitions' power as
zero (review row E4). The whole sign-off of release 1.2's top, whose cells
and supplies are those of this one, counts each partition at the 53.46 mW of
its own run and reads VDD 0.74% and VSS 0.82% (``runs/release_1_2.rst``). The
level rule stays open behind the partition's run. Neither run wrote ``runs/signoff.csv``, since the whole run
has no verdict, so the top's rows there are still release 1.0's. Density is
not judged by sign-off at either level; the hand-off's GDS has no metal fill.

Partition: setup +0.222 ns and hold +0.032 ns at worst over every mode and
corner, IR drop VDD 0.535% and VSS 0.448% (limit 0.6%), 32,972 placed cells,
utilization 52.1%, 53.46 mW on the sign-off workload.

Own checks
----------

Every own check passed on the release databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, every mode, slow and fast, on sign-off's capacitance scaling
     - setup 0 (the lockup latches) in func, mbist and scan_capture, +0.873 ns
       slow in scan_shift; hold +0.016 ns fast, +0.047 ns slow
   * - clock tree, flat
     - insertion 4.153 ns slow, 1.894 ns fast (limit 5.1); skew 0.594 ns
       slow, 0.312 ns fast (limit 0.7)
   * - ``scan_en`` in scan_shift
     - all 13,442 enable pins flat, 3,154 at the top with views and 2,573 in
       the partition timed; worst setup 14.705 ns, hold 0.225 ns
   * - scan chains and shift
     - 16 chains of 839 to 840, 43 lockup latches; longest hop 134.7 um in
       the partition, 140.8 um across a partition's edge (limit 150)
   * - area
     - partition utilization 52.1%; spares 0.51% and 1.02% of cell area;
       hold buffers 0.65% and 0.21%; channels 29.28 um
   * - flat IR at 1.25 times the heavier load (estimate)
     - VDD 1.548%, VSS 1.545% (limit 2% a rail)
   * - four-state reset, BIST on the final netlists, floorplan
     - pass
   * - strict antenna deck
     - 0 markers on both GDS; worst ratio 199.0 in the partition and 199.7 at
       the top (limit 200)
   * - ATPG targets
     - block 96.48%, each partition instance 97.90 to 97.91%, clk-domain
       transitions 80.35%: pass; the top's own faults 87.77%: **miss**
       (``runs/atpg.rst``)
   * - pattern simulation
     - parallel, 8,526 loads with no mismatch; serial, the chain test and the
       first and last two patterns of each procedure; the TAP patterns; 200
       of 200 injected faults made their pattern fail

Bad inputs: each own check's bad input failed as it should in the make
(``check-own-bad``, ``check-own2-bad``, ``check-antenna-strict-bad``,
``check-floorplan-bad``, ``atpg-test-bad``, ``atpg-sim-bad``), except one
part of ``check-scan-bad``. Its boundary case did fail, with three hops of
chains 1 and 2 over 150 um, but the rule looked for the exact figure of
release 1.0 (chain 2 at 161.5 um). The rule now accepts any hop across the
partition's edge, and ``make check-scan-boundary-bad`` then passed on the
release build. The make exited 2 because neither level's sign-off reads
PASS.

Hand-off
--------

``make handoff`` in the release clone wrote ``build/handoff/`` from the final
databases of both levels and the ATPG folder in 641 s, and ``make
handoff-bad`` showed every check fail on its broken input. The manifest marks
the clone as changed, because the run rewrote ``runs/eca_final.png``,
``runs/eca_port_final.png`` and ``runs/signoff.csv``. The block's Liberty
agrees with the final timing at every corner (1,656 arcs a corner, largest
difference 1.75 ps slow, 1.34 ps typical and 1.36 ps fast). The top's LEF has
635 pins, with antenna areas on 246 inputs and 387 outputs. The manifest
(sha256 shortened to 16 digits here):

.. code-block:: text

   eca/eca.gds                          gds           -             21a2bfef430511e3
   eca/eca.lef                          lef           -             2be8d423edbb17ed
   eca/eca_lef_pins.rpt                 lef_pins      -             8098b6b63c7e9eaa
   eca/eca_views.sdc                    sdc           views         3f73605a6a20f528
   eca/eca_slow.lib                     liberty       slow          e401fdc9642be4a2
   eca/eca_slow_agreement.rpt           liberty_check slow          d699778c9e6154c5
   eca/eca_slow_latency.txt             clock_latency slow          abfe4b883c4b4b0a
   eca/eca_typ.lib                      liberty       typ           40e2d4573ed4926d
   eca/eca_typ_agreement.rpt            liberty_check typ           2ec06040ddf8ef84
   eca/eca_typ_latency.txt              clock_latency typ           c494d378fd0c8172
   eca/eca_fast.lib                     liberty       fast          e7840b9b3918c798
   eca/eca_fast_agreement.rpt           liberty_check fast          0f6011d38dd08a0d
   eca/eca_fast_latency.txt             clock_latency fast          2c0024894b181a10
   eca_port/eca_port.v                  netlist       -             6b42c939961328d6
   eca_port/eca_port_scan_chains.txt    scan_chains   -             6c144d86fba44186
   eca_port/eca_port_slow.spef          spef          slow          097d76ad00e248fe
   eca_port/eca_port_typ.spef           spef          typ           01917fa8932f4154
   eca_port/eca_port_fast.spef          spef          fast          f4adf2dd1db413ad
   eca_port/eca_port_func.sdc           sdc           func          b0beaacaa9219866
   eca_port/eca_port_scan_shift.sdc     sdc           scan_shift    3b944e0c33a6be69
   eca_port/eca_port_scan_capture.sdc   sdc           scan_capture  517d2025b9488d62
   eca_port/eca_port_mbist.sdc          sdc           mbist         18caa4bcfb0a86e9
   eca/eca.v                            netlist       -             e9e6c60bf1c619fa
   eca/eca_scan_chains.txt              scan_chains   -             81a8617955739741
   eca/eca_slow.spef                    spef          slow          3c98cffe4c189df3
   eca/eca_typ.spef                     spef          typ           c482172e455f4246
   eca/eca_fast.spef                    spef          fast          9450f8e0d401144c
   eca/eca_func.sdc                     sdc           func          5a5faf50704add52
   eca/eca_scan_shift.sdc               sdc           scan_shift    aca3f30fba130a05
   eca/eca_scan_capture.sdc             sdc           scan_capture  be02d634c9b27953
   eca/eca_mbist.sdc                    sdc           mbist         5a5faf50704add52
   test/chain.stil                      stil          chain         4106669f5e976fe7
   test/sa_clk.stil                     stil          sa_clk        91f1afe0a20ad8a4
   test/sa_hclk.stil                    stil          sa_hclk       7458d6357c4f0700
   test/tr_clk.stil                     stil          tr_clk        b04d0ee0e2c56383
   test/faults_stuck.txt                fault_list    faults_stuck  3d13b364c0e2dd3f
   test/faults_transition.txt           fault_list    faults_transition 34da2b0fc6037545
   test/coverage.txt                    coverage      coverage      9ad8fb5602df8ab9
   test/tap/bist_fail.stil              stil          bist_fail     fb3c4f022d60c29b
   test/tap/bist_pass.stil              stil          bist_pass     16a47ec51c9d2a3e
   test/tap/bypass.stil                 stil          bypass        b76d45d8e22a706d
   test/tap/idcode.stil                 stil          idcode        9378bc77d40710b3

Mean clock arrival at the block's registers, which the chip balances to:
clk 3.547 ns slow, 2.276 ns typical and 1.561 ns fast, and hclk 3.013, 1.920
and 1.306 ns.

Not run
-------

- ``signoff run --release`` at either level (an item is open).
- Metal density fill.
- The formal covers of the hold-buffer sites were not run again.
- A tester's own reading of the STIL files; only the project's pattern
  simulation has applied them.
