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
     - OWN_TIME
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

REBUILD_PARAGRAPH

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

OWN_CHECKS_TABLE

Hand-off
--------

HANDOFF_PARAGRAPH

Not run
-------

- ``signoff run --release``, which fails on any open item.
- A whole sign-off run of the partition: its files are release 1.1's,
  byte for byte, and its run of 1.1 stands.
- The bench test ``tap_status`` at clk and tck periods other than the
  nominal ones, and a second request made during a sequence (a listed
  weakness, ``runs/eco1.rst``).
