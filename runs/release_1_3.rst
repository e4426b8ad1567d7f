Release 1.3
===========

Release 1.3 is the build of commit b19abf5 from an empty ``build/`` folder
by one ``make -j3 signoff SIGNOFF_FLAGS=--record``, with the hand-off that
``make handoff`` wrote from its databases. It adds the core wrapper to the
top (``runs/eca_wrapper.rst``, ``runs/wrapper_bench.rst``) on release 1.1's
partition. The design is **not signed off**: the partition's sign-off is
OPEN on its mutant draw (23 of 30 caught, 26 needed), so the top's level
rule is open too, and ``signoff run --release`` was not run, since it fails
on any open item.

Three faults of the project's own files showed in the make, and each was
fixed after it without touching a database:

- The top's whole run failed its record check: ``signoff/pending`` still
  held a row for the top's record, which the run's own ``--record`` made
  stale. The row was removed (commit ea998c6) and the top's whole sign-off
  ran again on the same databases with ``--record`` (below).
- The top's scan shift simulation failed with "test mode not entered": its
  bench still shifted a two-bit SCAN_CTRL into the four-bit register of the
  wrapper release. The bench was corrected (commit f44877c) and passes on
  the release databases; the same failure had been in the working build's
  run A, where the record had first listed it as passing.
- The hand-off stopped at one arc of the top's fast timing view (below).

Run
---

A fresh clone of commit b19abf5 (``build/`` a link to an empty folder),
``make -j3 signoff SIGNOFF_FLAGS=--record`` from 05:34:42 (8 threads a flow
stage, 8 a sign-off run). The machine also ran the CI test of the next
commit and the port timing report beside it.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - time
   * - partition to its final stage, GDS and three timing views (one session
       a corner)
     - 06:05
     - 30 min
   * - top to its final stage and GDS, ECO and antenna stages included
     - 07:00
     - 55 min after the partition's views
   * - partition sign-off, whole run
     - 06:21
     - 988 s
   * - top sign-off, whole run
     - 08:24
     - 84 min, DRC 4,832 s
   * - own checks (flat timing, clock tree, area, IR, four-state, BIST,
       floorplan, scan, strict antenna)
     - 07:55
     -
   * - ATPG of the final netlists (8 threads)
     - 08:18
     - 3,265 s
   * - pattern simulation of the release files
     - 08:42
     -
   * - ATPG with the functional ports driven (TAP grading 1,812 s)
     - 09:28
     -
   * - bad inputs of every own check
     - 09:34
     -
   * - the make's end (exit 2: neither level reads SIGNOFF PASS, and the
       failures named here)
     - 09:34:43
     - 4 h 0 min
   * - top sign-off again, whole run, after the pending row was removed
       (commit ea998c6, a clone of its own on the same ``build/``)
     - 08:25 to 09:41
     - 76 min, DRC 4,582 s
   * - ``make handoff`` beside the make, from 08:25
     - 08:33, failed at the fast view's agreement
     - 459 s

Both levels came out byte for byte as before: the partition's database,
LEF and three Liberty views match release 1.1's sha256
(``checks/partition_1_1.sha256``), and the top's ``5_3_eco.odb`` and
``5_4_antenna.odb`` match those of the working build's run B
(``runs/eca_wrapper.rst``), whose flow files are the same.

Commit and tools
----------------

.. list-table::
   :header-rows: 1

   * - item
     - version
   * - commit
     - b19abf5 (databases, own checks, ATPG); ea998c6 (the top's second
       sign-off run: ``signoff/pending`` only); f44877c (the top's scan
       shift bench)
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
   OPEN  mutants      1 of 2 items passed, 979 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  slack        78 of 78 items passed, 316 s
   PASS  lvs          10 of 10 items passed, 405 s
   PASS  drc          3 of 3 items passed, 988 s

.. code-block:: text

   eca, in the make:
   SIGNOFF FAIL eca (not signed off): 29 passed; failed: record; open: levels; not applicable: frozen, rebuilt, faults
   PASS  slack        105 of 105 items passed, 332 s
   PASS  lvs          10 of 10 items passed, 654 s
   PASS  drc          3 of 3 items passed, 4832 s
   OPEN  levels       0 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row eca:record: remove the row

The top's whole run again, with ``--record``, on the same databases:

.. code-block:: text

   SIGNOFF OPEN eca (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   PASS  slack        105 of 105 items passed, 479 s
   PASS  lvs          10 of 10 items passed, 575 s
   PASS  drc          3 of 3 items passed, 4582 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail eca_port: build/signoff/eca_port/report.json says OPEN
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   (29 checks PASS in all: lock, design, size, structure, equiv, antenna,
   crossings, placement, grid, routing, bench, macros, coverage, parasitics,
   electrical, slack, corners, power, lvs, rtl, gatesim, clocks, constrained,
   exceptions, sdc, ir, mutants, drc, goals)

Both top runs wrote the same 16 figures; ``runs/signoff.csv`` holds them
with the partition's 15 from its run in the make.

Top: setup 0 at the borrowing lockup latches (105 of 105 items), hold
+0.071 ns, IR drop VDD 0.74% and VSS 0.81% with each partition at the
53.46 mW of its own run, 255.92 mW on the sign-off workload, crossings 24 of
24 with the wrapper's entries, electrical 46 of 46. Partition: setup
+0.222 ns, hold +0.032 ns, IR VDD 0.53% and VSS 0.45%, as in release 1.1.
Density is not judged by sign-off at either level; the hand-off's GDS has
no metal fill.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, every mode, slow and fast, on sign-off's capacitance
       scaling
     - pass: setup 0 (the lockup latches) in func, mbist and scan_capture,
       +0.959 ns slow in scan_shift; hold +0.023 ns fast, +0.047 ns slow
   * - clock tree, flat
     - pass: insertion 4.247 ns slow, 1.964 ns fast (limit 5.1); skew 0.637
       ns slow, 0.338 ns fast (limit 0.7)
   * - ``scan_en`` in scan_shift
     - pass: 13,652 enable pins flat, 3,364 at the top with views and 2,573
       in the partition; worst setup 15.198 ns, hold 0.225 ns
   * - scan chains
     - pass: 12 chains of 852 and 4 of 853, ``FLUSH_CYCLES`` 853 equals the
       longest; 33 lockup latches at the top; longest hop 134.7 um in the
       partition and 140.8 um across a partition's edge (limit 150)
   * - scan shift
     - partition pass; top **failed** in the make (stale bench, above), pass
       with the corrected bench on the same databases: 0 ``scan_out`` bits at
       1 before the flush ends, 27,400 cell checks
   * - area
     - pass: partition utilization 52.1%; spares 21 groups (0.51%) and 37
       groups (0.92%), all complete; hold buffers 0.65% and 0.80%; channels
       29.28 um
   * - flat IR at 1.25 times the heavier load (estimate)
     - pass: VDD 1.550%, VSS 1.533% (limit 2% a rail)
   * - four-state reset, BIST on the final netlists, floorplan
     - pass
   * - port timing (commit 6db44ff, run on this build beside the make)
     - pass in func and extest at both corners (``runs/port_timing.rst``)
   * - strict antenna deck
     - partition 0 markers (worst 199.0); top **20 markers on 4 shapes**,
       worst ratio 251.6 (limit 200): open, below
   * - partition identity with release 1.1
     - pass: database, LEF and three Liberty views by sha256, GDS but for
       its dates

Bad inputs: in the make, the bad inputs of ``check-own-bad``,
``check-own2-bad``, ``check-antenna-strict-bad``, ``check-floorplan-bad``,
``atpg-test-bad``, ``atpg-sim-bad`` and ``check-partition-release-bad``
each failed as they should. ``check-scan-bad`` did not run to its end: the
script that breaks the top's chains traced back from ``scan_out[12]`` at
most six cells for the scan output gate, and with the wrapper the output
inverter stands beside its pin with five repeaters back to the gate, so it
stopped with "no path from u_wrap_ahb_out/cells[27]_reg to scan_out[12]".
With the trace taken to twelve cells, the check ran again on the release
databases, and its rule for the shift simulation of the broken top looked
for a failure in chain 14, where the flop that follows the hclk chain's end
stood before the wrapper; it now stands in chain 13, which failed. The rule
now reads that chain from the broken copy's log. ``make check-scan-bad``
(commit of this record, 973 s) then passed on the release databases: every
broken partition, top, definition, boundary and flush copy failed its
check on its own fault.
``check-port-timing-bad`` (commit 6db44ff, beside the make) failed as it
should on the AHB-Lite input budget raised to 8.0 ns.

The strict deck's four shapes are the inputs of two scan-enable fanout
buffers, ``u_power/fanout1170`` (sg13g2_buf_1, at 562.1, 444.7 um) and
``fanout1149`` (sg13g2_buf_2, at 1753.4, 644.5 um). Each stands on a net
that also enters a partition's ``scan_en`` pin, so in the flat GDS the
partition's own wire on that net counts towards the small gate, and the
diode that the flow puts beside the partition's pin stands some 200 um
away. Sign-off's antenna check and the kit's own deck pass. The flow gives
diodes only to the partition's pins and to gates that a partition drives;
a gate that shares a net with a partition input gets none. Not repaired in
this release.

Production test
---------------

``make atpg`` on the release netlists (8 threads, 3,265 s) gave the same
figures as the working build (``runs/atpg.rst``): stuck-at test coverage
97.87% for the block (fault coverage 94.39%), 98.84 to 98.85% for each
partition instance, 89.70% transition test coverage in the clk domain, and
**92.28%** over the top's own faults in INTEST against 95% (the miss:
7,262 faults of the EXTEST class count as undetected, capping the top at
94.8%). The patterns are 1 chain test, 3,038 clk and 45 hclk stuck-at
patterns and 8,072 transition patterns, 11,156 in all; at 853 shifts and
25 MHz that is about 0.38 s a die (an estimate from the shift count, test
setup and captures left out). The TAP patterns detect 3,383 of the top's
faults and 2,732 of the partitions' by sequential fault simulation.

Pattern simulation of the same files on the final netlists, in the make:
every pattern in parallel (11,160 loads, 0 mismatches), the chain test and
the first and last two patterns of each procedure serially, the seven TAP
patterns, the EXTEST pattern at the pins, 200 of 200 injected faults and 50
of 50 from the TAP class each failing the pattern named for it.

With the functional ports driven and strobed (``make atpg-ports-driven``,
in the make) the block reads 98.58%, the top's own faults 97.05% and the
clk-domain transitions 91.87%; those figures are for the chip's own ATPG
and are not the targets' figures.

Hand-off
--------

``make handoff`` ran beside the make from 08:25, once the ATPG's files were
written, and stopped after 459 s: the agreement check of the top's fast
Liberty view found one arc over its rule (1% or 0.5 ps), ``trst_n``'s
recovery against ``tck`` (setup_rising), 0.5954 ns in the view against
0.5895 ns in the final timing, 5.91 ps or 1.003%. The view is the more
pessimistic by that much; the slow and typical views pass (largest 4.16
and 5.26 ps, under 1% each), and 1,695 of the fast view's 1,696 arcs pass.
In release 1.1 the same arc differed by 0.82 ps. The cause was not traced.
``make -k handoff-files`` then wrote every other file of the hand-off
(GDS, LEF, both netlists, SPEF and SDC per mode, scan chain definitions,
STIL patterns, fault lists with ``faults_extest.txt``, coverage, the TAP
patterns); the manifest and notes were not written, since they follow
every file. The hand-off of release 1.3 is therefore incomplete.

Not run
-------

- ``signoff run --release`` at either level (an item is open).
- Metal density fill.
- A tester's own reading of the STIL files; only the project's pattern
  simulation has applied them.
