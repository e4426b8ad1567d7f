Release 1.2
===========

Release 1.2 is release 1.1 with ECO 1 on its routed top (review row T1,
``runs/eco1.rst``): the TAP's status captures read done, pass and the fail
map at 0 from the Update-DR that starts a memory BIST run or changes the
test-mode request until that run or sequence has ended. The partitions are
release 1.1's, byte for byte, and the top differs from 1.1's in 30 pin
connections and the wires of the nets they touch. The design is **not signed
off**: the top's sign-off passes every check but the level rule, which stays
open behind the partition's mutant draw (23 of 30 caught, 26 needed). The
release therefore goes out without the release bars, and ``signoff run
--release`` was not run.

Run
---

The release 1.1 build's folders of both levels (commit 907aec6, stages built
at 27723f6) were copied into a new build folder, and make at commit 5c46e5b
found every flow stage of both levels up to date by content, so none ran
again. The ECO's targets then ran there:

.. list-table::
   :header-rows: 1

   * - step
     - command
     - time
   * - patched sources and their synthesis
     - ``make eco1-src synth-eca_eco1``
     - under a minute
   * - ECO stage on 1.1's ``6_final.odb``
     - ``make eco-eca_eco1``
     - 3 min
   * - extraction, final stage, GDS, picture
     - ``make gds-eca_eco1``
     - 1 min
   * - whole sign-off with ``--record``
     - ``signoff run signoff/eca_eco1.toml -j 8 --record``
     - 20:01 to 21:17, DRC 4,565 s of it
   * - own checks, ATPG, pattern simulation, hand-off
     - ``make check-own-eca_eco1``
     - 20:12 to 21:55 at commit edd5a3b (103 min, at most 8 threads)
   * - release 1.1 under the ECO
     - ``make check-eco1-release``
     - seconds

Two earlier whole runs of the ECO's sign-off were stopped: the first failed
electrical (a fanout of nine on the flop's reset buffer) and crossings (the
flop outside the TAP's reset entry), both mended in the ECO (``runs/eco1.rst``);
the second was stopped when the bench test moved out of sign-off's list,
since sign-off's bench may not reach inside the design. A DRC process of the
first run outlived it and was stopped by hand at 20:35, before the recorded
run's own DRC ended.

``make`` still rebuilds release 1.1: a fresh clone of commit 5c46e5b built
both levels from an empty build folder with ``make -j3 signoff-flow`` (8
threads a stage) from 20:57 to 22:00, and ``make check-eco1-rebuild
ECO1_REBUILD=<that build>`` found the partition's database, LEF and three
Liberty views and the top's database byte for byte those of release 1.1.
Both GDS equal 1.1's but for the dates that the streamer writes into the
BGNLIB and BGNSTR records (1,458 bytes of the partition's 40 MB), which
``eco/gds_digest.py`` leaves out. The ECO's own build used release 1.1's
files themselves, which ``make check-eco1-release`` confirms hash by hash.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN eca_eco1 (not signed off): 30 passed; open: levels; not applicable: rebuilt, faults, record
   PASS  frozen       7 of 7 items passed, 135 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 191 s
   PASS  crossings    22 of 22 items passed, 96 s
   PASS  slack        84 of 84 items passed, 266 s
   PASS  electrical   37 of 37 items passed, 260 s
   PASS  bench        17 of 17 items passed, 300 s
   PASS  coverage     3 of 3 items passed, 302 s
   PASS  gatesim      24 of 24 items passed, 456 s
   PASS  rtl          6 of 6 items passed, 495 s
   PASS  ir           2 of 2 items passed, 539 s
   PASS  lvs          10 of 10 items passed, 548 s
   PASS  mutants      2 of 2 items passed, 752 s
   PASS  drc          3 of 3 items passed, 4565 s
           note: density was not checked
   OPEN  levels       0 of 1 items passed, 0 s
           fail eca_port: build/signoff/eca_port/report.json says OPEN

The frozen check against 1.1's ``6_final.odb`` (base layers, placement,
pins, pin order, outline, clock tree) reports 0 cells added, removed,
resized or moved and 26 nets routed again (the ECO stage counts 21 whose
wires it destroyed; the router also rerouted neighbours). The one exception
is the flop's clock pin on the tck tree.

.. list-table:: Top before and after the ECO (sign-off)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, worst over modes and corners
     - 0 at a borrowing lockup latch, +0.894 ns elsewhere
     - 0 at the same latches, +0.885 ns in scan_shift
   * - hold, worst
     - +0.058 ns
     - +0.058 ns (fast, scan_shift)
   * - IR drop VDD / VSS (limit 1%)
     - 0.23% / 0.19%, with the partitions counted at zero (review row E4)
     - 0.74% / 0.82%, with each partition at 53.46 mW
   * - power on the sign-off workload
     - not comparable (partitions at zero)
     - 253.93 mW
   * - placed cells, cell area
     - 22,009, 416,508 um2
     - 22,009, 416,508 um2
   * - DRC, LVS
     - clean, clean (run of their own)
     - clean, clean

Mutants of the top's draw: every required mutant caught, as in 1.1; the
partition's RTL is unchanged, so its draw is release 1.1's (23 of 30).

Own checks
----------

``make check-own-eca_eco1`` runs the own checks in a make of their own on
a view of the build, in which the top is the ECO's and the partition 1.1's,
with every file of both levels held by ``-o`` so that no flow stage can run.
The view keeps the hashes of its inputs, and the run fails if any changed
before it ended. The four-state check reads the patched RTL. All ran from
20:12 to 21:55; every check passes but the ATPG target that release 1.1
already misses.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2 (1.1 where it differs)
   * - flat timing, every mode, slow and fast, sign-off's scaling
     - setup 0 (lockup latches) in func, mbist and scan_capture, +0.864 ns
       slow in scan_shift (+0.873); hold +0.016 ns fast, +0.047 ns slow
   * - clock tree, flat
     - insertion 4.153 ns slow, 1.894 ns fast; skew 0.594 ns slow, 0.312 ns
       fast
   * - ``scan_en`` in scan_shift
     - all 13,442 enable pins, worst slacks as in 1.1
   * - scan chains and shift
     - 16 chains of 839 to 840, as in 1.1; shift passes at both levels
   * - area
     - partition utilization 52.1%; top spares 1.02%, hold buffers 0.21%;
       channels 29.28 um
   * - flat IR at 1.25 times the heavier load (estimate)
     - VDD 1.548%, VSS 1.545%
   * - four-state reset (patched RTL), BIST on the final netlists
     - pass; BIST also through the TAP, clean and with a stuck bit in port 2's
       ref1 (fail map 0x0800)
   * - strict antenna deck
     - 0 markers on both GDS; worst ratio 199.0 partition, 199.7 top
   * - ATPG (8 threads, 1,236 s)
     - block stuck-at test coverage 96.48% (fault 93.63%), each partition
       instance 97.90 to 97.91%, clk transitions 80.36% (80.35): pass; the
       top's own faults 87.77%: **miss**, as in 1.1
   * - pattern simulation
     - parallel, 8,561 patterns with no mismatch; serial; TAP patterns
       (IDCODE, BYPASS, BIST pass and fail); 200 of 200 injected faults
       fail their pattern
   * - release 1.1's patterns on the ECO's netlists
     - all 8,526 with no mismatch: the ECO changes no expected value of the
       1.1 set

The ECO's own ATPG run writes a new set on the changed netlist: 1 chain
test (identical to 1.1's), 3,037 clk and 24 hclk stuck-at and 5,495 clk
transition patterns (1.1: 3,047, 24 and 5,450). Only 39, 5 and 1 of them
have 1.1's inputs, with the same expected values. With the functional ports
driven (no target) the block reads 97.58%, the top's own faults 94.36% and
clk transitions 91.08%.

Weaknesses of the checks on the ECO, found in this run and not mended:

- the area check and the ATPG's fault classes still take the six spare
  cells that the ECO put into service for spares (98 um2, so the unused
  share is about 1.00%, from a one-off count);
- the netlist BIST check falls back to the frozen RTL when the top's
  netlist is missing (the view refuses a missing netlist first);
- the bad inputs of the single checks were not run on the ECO; those of
  the view, of the release patterns and of the hash checks were.

Hand-off
--------

``make handoff`` ran inside ``check-own-eca_eco1`` from the view and wrote
``build/eca_eco1/handoff`` (47 files). Its manifest names commit edd5a3b,
the partition run 82dd414f (1.1's database) and the top run db8b36d8 (the
ECO's ``6_final.odb``). The block's Liberty views agree with the final
timing with no failing arc (largest difference 1.75 ps); the tck latency
reads 0.539 ns slow (1.1: 0.534). Against 1.1's hand-off, the top's LEF and
the partition's views are unchanged, and the top's GDS, netlist, Liberty,
SPEF and the scan patterns are new. sha256, shortened to 16 digits:

.. code-block:: text

   eca/eca.gds                ca1ba1e6445332bb   (1.1: 21a2bfef430511e3)
   eca/eca.lef                2be8d423edbb17ed   (as 1.1)
   eca/eca.v                  af1c7d99d5df79e8
   eca/eca_slow.lib           69f272af7efb09d2   (1.1: e401fdc9642be4a2)
   test/chain.stil            4106669f5e976fe7   (as 1.1)
   test/sa_clk.stil           aa9212354ec42cb3
   test/sa_hclk.stil          28a95c066cbdcfeb
   test/tr_clk.stil           9c9d9f6a970f853b

CI
--

``.ci/run`` on a clean clone of commit c898621 with an empty HOME passed in
19 min 35 s, the ECO's bench case on both RTLs included (``make ci-eco1``).

Not run
-------

- ``signoff run --release``, which fails on any open item.
- A whole sign-off run of the partition: its files are release 1.1's,
  byte for byte, and its run of 1.1 stands.
- ``make signoff`` end to end in one make with the new ECO targets: each of
  its steps for the ECO ran on its own (the ECO's build and sign-off, the
  own checks, the release-pattern check and every bad input of the ECO).
- The bench test ``tap_status`` at clk and tck periods other than the
  nominal ones, and a second request made during a sequence (a listed
  weakness, ``runs/eco1.rst``).
