Scan patterns and coverage, release 1.1
=======================================

The patterns come from our own ATPG (``atpg/``) on the final netlists of the
release 1.1 build, both levels flat with the four partitions inside the top.
The functional inputs are held at X and no functional output is observed,
as the design plan sets (section Production test). A second run with the
ports driven and strobed gives the figures beside. Counts are uncollapsed
unless a column says otherwise, and the targets are judged on them.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - threads
     - time
   * - primary (ports at X), in ``make signoff``
     - ``make atpg``
     - 8
     - 1,719 s
   * - ports driven and strobed, in ``make signoff``
     - ``make atpg-ports-driven``
     - 8
     - 1,017 s
   * - pattern simulation of the primary set
     - ``make atpg-sim``
     - 3
     - two bench builds of about 8 min each, then the runs

The runs shared the machine with the release's sign-off runs. The work is
cut into items of fixed size and z3 is bounded by call counts, so the thread
count sets only the speed. A second primary run on the same netlists in
another folder (8 threads, 2,390 s on a busier machine) wrote the same
``coverage.txt`` and STIL files byte for byte. No time budget cut a run.
The ports-driven run in ``make signoff`` (8 threads, 1,017 s) gave the
same figures as a first one on the same netlists (4 threads, 2,090 s).

Targets
-------

.. list-table::
   :header-rows: 1

   * - scope
     - target
     - test coverage
     - fault coverage
     - collapsed test coverage
     - verdict
   * - stuck-at, whole block
     - 95%
     - 96.48%
     - 93.63%
     - 97.49%
     - pass
   * - stuck-at, top's own faults
     - 95%
     - **87.77%**
     - 85.04%
     - 92.89%
     - **miss**
   * - stuck-at, ``u_port0``
     - 95%
     - 97.90%
     - 95.04%
     - 98.26%
     - pass
   * - stuck-at, ``u_port1`` to ``u_port3``
     - 95%
     - 97.91%
     - 95.04%
     - 98.27%
     - pass
   * - transition, clk domain
     - 80%
     - 80.35%
     - 69.73%
     - 81.80%
     - pass

With the ports driven and strobed the block reads 97.58% (fault coverage
94.70%), the top's own faults 94.36% (91.43%), each partition instance
98.10 to 98.11%, and clk-domain transitions 91.08% (78.51%).

Faults by class
---------------

The block has 968,272 stuck-at faults (600,479 collapsed). DT is detected in
capture, DS by the chain test, UT proved untestable, UD undetected, UX
blocked by X and AU aborted.

.. list-table::
   :header-rows: 1

   * - class
     - stuck-at faults
     - statuses
     - transition statuses
   * - logic
     - 829,293
     - DT 754,333, DS 43,274, UT 28,495, UD 1,768, UX 1,419, AU 4
     - DT 671,280, UT 61,328, AU 34,487, UX 8,008, UD 2,877 (777,980)
   * - scan path
     - 65,745
     - DS 46,975, DT 17,981, UD 591, UX 132, UT 66
     - all UT (scan enable is 0 in both frames)
   * - clock tree
     - 44,210
     - DS 44,022, UD 188
     - all UD
   * - functional ports
     - 10,126
     - all UD
     - all UD (58,360)
   * - macro inputs
     - 6,056
     - all UD
     - all UD
   * - spare cells
     - 5,566
     - all UD
     - all UD
   * - BIST ports
     - 3,544
     - all UD
     - all UD
   * - tck domain
     - 2,666
     - all UD
     - all UD
   * - not scanned
     - 1,066
     - UD 1,014, UX 26, UT 24, DS 1, DT 1
     - UD 1,054, UT 6, UX 6
   * - hclk storage only
     - (transition only)
     -
     - 2,890 UD

Patterns and test time
----------------------

.. list-table::
   :header-rows: 1

   * - procedure
     - patterns
   * - chain test
     - 1
   * - ``capture_clk`` (stuck-at)
     - 3,047
   * - ``capture_hclk`` (stuck-at)
     - 24
   * - ``launch_capture_clk`` (transition)
     - 5,450

Each pattern loads and unloads 840 stages at 25 MHz (33.6 us) with two dead
cycles and its capture, so the 8,522 patterns take about 0.29 s a die. The
test setup of each file (TAP reads, 400 clk cycles and the flush of 840
shifts) adds about 0.06 ms.

Per unit
--------

Stuck-at test coverage of the larger units; a partition unit counts its four
instances together.

.. list-table::
   :header-rows: 1

   * - unit
     - faults
     - test coverage
   * - ``u_port*/update[0].u_lane``, ``update[1].u_lane``
     - 157,072, 159,936
     - 99.99%, 99.98%
   * - ``u_port*/u_slot_track``
     - 131,016
     - 99.85%
   * - ``u_port*/hold[0]``, ``hold[1].u_hold_buffer``
     - 95,528, 95,000
     - 99.89%, 99.97%
   * - ``u_port*/u_sched``
     - 95,168
     - 99.99%
   * - ``u_power``
     - 66,614
     - 99.94%
   * - ``u_step``
     - 26,204
     - 99.93%
   * - ``u_port*/u_err_queue``
     - 20,848
     - 97.62%
   * - top cells outside a unit (port buffers, repeaters, trees, spares)
     - 18,872
     - 46.54%
   * - ``u_ahb``
     - 5,904
     - 80.23%
   * - ``u_tap``
     - 2,558
     - 0% (tck domain)
   * - ``u_bist``
     - 2,466
     - 45.00%
   * - ``u_test_ctrl``
     - 1,500
     - 22.60%
   * - ``u_port*`` banks (four units)
     - 2,672 to 3,008 each
     - 46.5 to 54.3%

Undetected stuck-at faults
--------------------------

The largest groups, with the cause that ``coverage.txt`` gives:

.. list-table::
   :header-rows: 1

   * - faults
     - where
     - cause
   * - 7,440
     - top cells
     - only a functional input or output reaches them (port buffers and
       repeaters on the output wires)
   * - 5,566
     - spare cells, both levels
     - inputs tied, a class of its own
   * - 2,558 (+108)
     - ``u_tap``
     - tck domain, tck held at 0 in capture, tested by the TAP's patterns
   * - 6,056 and 3,544
     - banks and partition cells
     - feed only the SRAM's functional or BIST ports, a black box in test
       mode, reached by memory BIST
   * - 1,293
     - ``u_bist``
     - reached only through X from the test-mode sequencer, which is not
       scanned
   * - 1,095, 147
     - ``u_ahb``, ``u_ref_in``
     - functional ports
   * - 966
     - ``u_test_ctrl``
     - storage that is not scanned
   * - 1,610
     - partition cells
     - not targeted or no test found

Cause of the top's miss
-----------------------

Of the top's 136,832 faults, 16,211 are undetected: 8,682 that only the
functional ports reach, 2,666 in the TAP, 1,702 of spare cells, 1,292 in
``u_bist`` behind the sequencer's X and 966 in the test-mode sequencer. The
plan keeps every one of these classes in the count as undetected, so even
with the ports driven the top reads 94.36%. The block's top level is mostly
wide ports and test logic around a small datapath (``u_power`` and
``u_step`` read 99.9%). Reaching 95% with the ports at X would need wrapper
cells on the functional ports, or scan on the test-mode sequencer and the
BIST sequencer's control; both are RTL changes after freeze that this
release does not make. The miss is listed as open.

Pattern simulation
------------------

On the same netlists (``make atpg-sim``):

- every pattern of the primary set (8,526 loads in parallel, with every macro
  read checked at 0 after the test setup) passes fault-free,
- the chain test and the first and last two patterns of each procedure pass
  serially through the pins, with the test setup's two SCAN_CTRL reads and
  its flush, which expects ``scan_out`` at 0,
- the TAP patterns (IDCODE, BYPASS, a BIST run with its pass and its fail
  read back) pass,
- 200 faults drawn from those the ATPG calls detected (50 each of stuck-at 0,
  stuck-at 1, slow to rise and slow to fall, both levels) each make their
  named pattern fail and pass without the fault,
- each bad input of ``make atpg-sim-bad`` fails as it should.

Not run or left open
--------------------

- Aborted transition faults are not tried again with the ports driven, so
  some of the 34,487 may belong to the functional-port class.
- Transition faults are launched on capture only, and a detection is a gross
  delay fault (no timing in the simulation).
- The partition alone (``make atpg-port``) reads 97.05% stuck-at and 71.99%
  transition test coverage with its own ports at X; the targets are judged
  on the instances inside the block.

Release 1.2
-----------

The ATPG ran again on the netlists of release 1.2 (the ECO's top and 1.1's
partition), inside ``make check-own-eca_eco1`` at commit edd5a3b, on 8
threads in 1,236 s. The ECO changes only the TAP, whose faults the plan
counts as undetected, so the figures stay where they were:

.. list-table::
   :header-rows: 1

   * - scope
     - release 1.2
     - release 1.1
   * - block, stuck-at test coverage (fault coverage)
     - 96.48% (93.63%)
     - 96.48% (93.63%)
   * - each partition instance
     - 97.90 to 97.91%
     - 97.90 to 97.91%
   * - the top's own faults
     - **87.77%** (target 95%)
     - **87.77%**
   * - clk-domain transitions
     - 80.36%
     - 80.35%
   * - patterns: chain, sa_clk, sa_hclk, tr_clk
     - 1, 3,037, 24, 5,495
     - 1, 3,047, 24, 5,450

The run takes another course on the changed netlist, so most patterns are
new: the chain test is identical, and 39 clk and 5 hclk stuck-at patterns
and 1 transition pattern keep 1.1's inputs and expected values. Every
pattern of the new set passes in the pattern simulation of the final
netlists, and 200 of 200 injected faults fail theirs. Release 1.1's set,
simulated on the ECO's netlists (``make check-eca_eco1-release-patterns``),
passes all 8,526 loads with no mismatch, so the expected values of 1.1's
patterns hold on 1.2. That check loads the scan cells in parallel; the test
setup through the TAP ran serially with 1.2's own files only. The six spare cells that the ECO put into
service still count in the class of spares, undetected.
