Bench for the core wrapper
==========================

The core wrapper changed SCAN_CTRL to four bits, so the bench scanned it as
two and four sign-off runs failed (``tap``, ``resets``, ``reset_min`` and
``test_mode``). The bench now writes request, INTEST and EXTEST with every
Update-DR, its scoreboard follows the four-bit register, and the scan flush
counts 853 shifts. The sequencer's unit bench takes the new ports and the
new flush length.

Wrapper cases
-------------

The cases run inside ``test=test_mode`` and ``test=ahb`` and reach the
design through its pins only.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - what must hold
   * - bus writes of ones and zeros to every word address
     - ahb, test_mode
     - SCAN_CTRL reads request, INTEST and EXTEST 0, the ports keep
       adapting, and in test mode the plain master still reads the
       registers back
   * - INTEST hold
     - test_mode
     - ``err<p>_ready`` 0, ``coef<p>_valid`` 0, ``ahb_hreadyout`` 1 and
       ``ahb_hresp`` 0 in every cycle, while the core streams its clear, waits
       and answers ERROR
   * - bus through the cells
     - test_mode
     - reads without wait states show their word two hclk cycles later than
       in functional mode, every read address bit and hsel, htrans, hready
       and data bits 0 to 27 both ways
   * - errors through the cells
     - test_mode
     - a sample on the pins for one cycle streams its subband's eight pairs
       on ``coef<p>_addr`` one cycle later than the idle latency, valid 0
       streams nothing
   * - frozen hclk cells
     - test_mode
     - an ERROR is held in the hclk output cells by stopping hclk, and after
       a switch to EXTEST through the TAP the pins show HREADYOUT 0 and
       HRESP 1
   * - EXTEST
     - test_mode
     - ``err<p>_ready`` rises one cycle later than without a wrapper mode,
       wait states and ERROR reach the pins two cycles late, ``coef<p>_valid``
       follows its cell
   * - exit and re-entry
     - test_mode, resets
     - exits keeping a wrapper bit are followed by a scoreboard run after
       ``rst_n``, Test-Logic-Reset and ``trst_n`` clear both bits

At RTL the chains are not stitched, so no cell can be loaded or unloaded
through scan. These bits can't be seen at the pins and are left to the
pattern simulation of the final netlist:

- ``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hsize`` and
  ``ahb_hwdata[31:28]``, which the core never reads.
- ``err<p>_i``, ``err<p>_q``, ``ref_valid`` and ``ref_data``, which reach an
  output only through the product with reference samples. Those read 0 in
  test mode because the macro enables are held low.
- A one in ``coef<p>_data`` (every coefficient is 0 in test mode), in
  ``coef<p>_addr`` bit 0 (always an even tap) and in ``ahb_hrdata[31:28]``.

TAP status
----------

``tap_status`` moved from the ECO patch into the bench and reads SCAN_CTRL
as four bits. A new case writes a second request before done reads 1, entry
then exit and exit then entry, with the second Update-DR swept over every tck
cycle from the shortest path (9 tck) until the first request's done reads 1
(48 tck). No capture may read done 1 before the sequence for the last
request has ended. The case also checks the crossing figures: done reaches
SCAN_CTRL from the third tck edge after the sequencer's done and the BIST
register from the fourth (3 and 4 measured).

Bad inputs
----------

Each bad copy of ``rtl/`` was built with ``checks/bench_extra.sh`` and run
on ``test_mode``, ``ahb``, ``resets`` and ``tap``.

.. list-table::
   :header-rows: 1

   * - bad copy
     - first failure
     - in CI
   * - wrapper select tied to 0
     - test_mode, ID read through the cells one cycle early
     - ``check-wrapper-bad``
   * - ``ahb_hresp`` not held in INTEST
     - test_mode, INTEST hold
     -
   * - ``coef<p>_valid`` not held in INTEST
     - test_mode, INTEST hold
     -
   * - ``err<p>_ready`` not held in INTEST
     - test_mode, INTEST hold
     -
   * - INTEST not gated by test mode
     - test_mode, scoreboard after the exit that keeps INTEST
     -
   * - EXTEST not gated by test mode
     - test_mode, watchdog after the exit that keeps EXTEST
     - unit bench, ``check-test-ctrl-bad-wrapper``
   * - test-mode request ORed with an all-ones DELTA
     - ahb, scoreboard at the first all-ones DELTA write
     -
   * - EXTEST or INTEST bit ORed with an all-ones register
     - test_mode, plain master's read back in test mode
     -
   * - EXTEST output pins from the core
     - test_mode, frozen hclk cells
     -
   * - input cells that never capture
     - test_mode, ID read through the cells
     -
   * - release 1.2's RTL
     - tap (SCAN_CTRL length), test_mode and resets (entry)
     -
   * - release 1.2's SCAN_CTRL done logic
     - tap_status, double request at k 31, both directions
     - ``check-tap-status-bad``
   * - acknowledge one tck flop late
     - tap_status, crossing figure
     -

Results
-------

``signoff run signoff/eca.toml --only lock,design,bench,mutants,coverage -j
8`` at commit 8bc3d3c. The later commits change only ``tap_status``, which
sign-off does not run, and CI files. The bench check alone passed again on
commit b6b28e2 (17 of 17 items).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 runs, 17 of 17 items
   * - mutants, all
     - 27 of 30 (26 needed)
   * - mutants, control
     - 17 of 20 (14 needed)
   * - coverage, lines / branches
     - 99.12 / 98.08%

The survivors are mutants 11 (the test-mode select of the collar reset in
port 2), 24 (a clock gate's test enable), 27 (a hold-buffer compare), 90,
101 and 105 (slot tracking and the error queue's window valid). No test was
added for them. Mutant 11 would need an ``rst_n`` pulse during a BIST run
with a stuck macro bit in port 2, and the scoreboard's view of a reset
during a run is not specified.

``make ci-test-ctrl ci-bench-extra ci-tap-status CI_THREADS=4`` passed in
7.1 min beside a sign-off run. It holds four bench builds, as the targets it
replaced did. The whole ``make ci`` was not run.
