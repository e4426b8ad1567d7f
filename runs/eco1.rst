ECO 1: TAP status from the first capture of a new run
=====================================================

Release 1.2 is release 1.1 with one functional change, review row T1, made as
a metal-only ECO on 1.1's routed top. The partitions are not touched.

Change
------

In 1.1 a Capture-DR reached by the shortest path after the Update-DR that
starts a BIST run (Update-DR, Select-DR-Scan, Capture-DR) still showed the
previous run's done at 1, with pass already 0 and the old fail map, because
the synchronized done lags the start by three clk and two tck cycles.
SCAN_CTRL's done had the same window after a new request. In 1.2:

- the BIST register reads done, pass and the fail map as 0 while a run is in
  progress (``bist_running``, from the start's Update-DR until done is seen
  rising);
- a new tck register, ``tm_taken``, follows the request while the
  synchronized done is 0, so it holds the request that the sequencer last
  took up, and SCAN_CTRL reads done as 0 while the request held in the TAP
  differs from it.

The RTL and bench change is ``eco/eco1.patch``. make copies the frozen
``rtl/``, ``tb/``, ``tests/`` and ``designs/`` into ``build/eca_eco1/src``,
applies the patch there and synthesizes the copy with the top's own script
and settings (``make synth-eca_eco1``). Sign-off's equivalence and RTL checks
compare the ECO's layout with that netlist and that RTL.

Bench
-----

``tap_status`` takes each kind of start (23 BIST starts, 7 test-mode entries
and 7 exits), goes the shortest way from its Update-DR to Capture-DR and then
captures and reads the register as fast as the TAP allows until done reads
1. Each case is repeated with the first capture delayed by k tck cycles in
Run-Test/Idle (k = 0 to 22 for BIST, 0 to 6 for SCAN_CTRL, the capture
loop's period), so the captures cover every tck cycle from the second after
Update-DR to the end of the run or sequence. The end is taken from the
sequencers' own registers through a probe that only the extra bench build
binds, since sign-off's bench must not reach inside the design; the test
fails when the probe is missing. ``make ci-eco1`` runs it:

.. code-block:: text

   release 1.1 RTL (fails, as it must):
   BENCH FAIL 26878.7 ns cycle 3670: BIST start, k 0: capture 2 tck after Update-DR
     read 0x00001 (done 1 pass 0 fail map 0x0000) before the run ended
   BENCH FAIL 530378.7 ns cycle 72416: test-mode entry, k 0: capture 2 tck after
     Update-DR read done 1 (SCAN_CTRL 0x3) before the sequence ended
   BENCH FAIL 533278.7 ns cycle 72812: test-mode exit, k 0: capture 2 tck after
     Update-DR read done 1 (SCAN_CTRL 0x2) before the sequence ended

   patched copy:
   BENCH_EXTRA PASS tap_status
   BENCH_EXTRA PASS scan_leak
   BENCH_EXTRA PASS scan_flush

Only k = 0 shows the window on 1.1. Bad copies of the test and of the RTL
were seen to fail: pass not masked by done, ``tm_taken`` stuck at 0, the
request bit read from ``tm_taken``, two values of k dropped from the sweep.
Sign-off's twelve bench runs, coverage and the mutant draw of the top pass on
the patched copy in the ECO's whole sign-off run (``runs/release_1_2.rst``);
the partition's RTL is unchanged, so its draw is that of release 1.1.

Weaknesses found by the bench and not closed:

- A request changed again before done reads 1 can be taken for the one in
  progress, and done can then read 1 between the two sequences. A trial with
  an exit requested 10 to 33 tck cycles after an entry read done 1 in 4 of 96
  attempts at the nominal clk period, and more often at other periods, where
  ``tm_done`` pulses for one clk cycle between the two sequences. The
  interface specification now asks the tester to change the request only
  with done at 1. ``tap_status`` makes single requests from a settled state
  and does not cover this.
- BIST done now reaches Capture-DR from the fourth rising tck edge after the
  sequencer's done (third in 1.1). The documented wait of the BIST sequence
  still holds.
- The sweep runs at the nominal clk and tck periods only, so it covers every
  tck cycle of the window, not every phase between the two clocks.

Edits on the routed top
-----------------------

``eco/eco1.tcl`` (``make eco-eca_eco1``) reads release 1.1's
``build/eca/6_final.odb`` and rewires 30 pins. It checks each pin's net in
1.1 before it moves it, and stops on any difference, new or removed
instance, moved cell, router violation or antenna violation. The TAP's spare
group beside the TAP gives six cells. Two more come from the TAP controller,
where synthesis left two pairs of inverters on one net each (``shift_ir``
and ``capture_ir``): the loads of ``u_tap/u_ctrl/_53_`` and ``_52_`` move to
their twins ``u_tap/_226_`` and ``_325_``, and the two inverters serve the
ECO.

.. list-table::
   :header-rows: 1

   * - cell
     - was
     - now
   * - ``spare_tap_inv``
     - spare, inputs tied low
     - ``bist_done_sync`` inverted
   * - ``spare_tap_nor2``
     - spare
     - ``bist_status_valid`` = done and not running, to the pass and
       done/fail-map capture gates ``u_tap/_403_`` and ``_231_``
   * - ``spare_tap_mux2``
     - spare
     - next ``tm_taken``: ``tm_request`` while the synchronized done is 0
   * - ``spare_tap_flop``
     - spare, clock and reset tied
     - ``tm_taken``, on the nearest tck leaf (29 um), reset by ``trst_n``
       through the TAP's reset buffer with the fewest loads
   * - ``u_tap/u_ctrl/_53_``
     - second inverter of ``shift_ir``
     - ``tm_taken`` inverted
   * - ``spare_tap_a22oi``
     - spare
     - request and ``tm_taken`` equal
   * - ``spare_tap_nand2``
     - spare
     - not (synchronized done and equal)
   * - ``u_tap/u_ctrl/_52_``
     - second inverter of ``capture_ir``
     - SCAN_CTRL done, to its capture gate ``u_tap/_404_``

The group's two tie cells now drive nothing. A first run took the flop's
reset from ``u_tap/net4870``, whose buffer then drove nine pins, one over
the Liberty's fanout limit, and sign-off's electrical check failed on it in
every mode and corner. The flop now takes it from ``u_tap/net4874`` (five
loads). The same run failed crossings: the flop's name did not match the
``u_tap.*`` entry for the TAP's reset straight from ``trst_n``, so the
generic reset rule took it for a synchronizer stage. The ECO's configuration
names it in that entry.

The stage then destroys the wires of the 21 nets whose pins changed,
routes them again incrementally (global route, then detailed route) and
checks antennas. Antenna repair, had it been needed, would have been allowed
jumpers only, since a diode is a new cell.

.. code-block:: text

   tck leaf clknet_4_14__leaf_tck_root, buffer 29.2 um from the flop
   nets routed again 21
   cells moved or changed 0
   router violations 0
   antenna violations 0

The stage took about three minutes on 8 threads, extraction, the final
stage, the GDS and the picture about one more. Sign-off's frozen check
counts 26 nets routed again, since the router also moved a few neighbours'
wires, and no cell added, removed, resized or moved. The final database has the
same 22,009 cells and 416,508 um2 of cell area as release 1.1.
``eco/release_1_1.sha256`` holds the hashes of release 1.1's partition
database, GDS, LEF and Liberty views and of the top's start database, and
``make check-eco1-release`` finds the ECO's build on exactly those files.

Sign-off
--------

The whole run of ``signoff/eca_eco1.toml`` with ``--record`` (20:01 to
21:17) reads SIGNOFF OPEN, 30 checks passed, open only the level rule. Timing
and IR before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, worst
     - 0 at a lockup latch, +0.894 ns elsewhere
     - 0 at the same latches, +0.885 ns in scan_shift
   * - hold, worst
     - +0.058 ns
     - +0.058 ns
   * - IR drop VDD / VSS
     - 0.23% / 0.19% (partitions counted at zero, review row E4)
     - 0.74% / 0.82%

In sign-off's func timing the new register's data input has 47.4 ns of
setup slack slow and 0.17 ns of hold slack fast (0.50 ns slow) at a tck
period of 50 ns. The capture inputs of the BIST and SCAN_CTRL bits keep the
slack that their other sources set (worst setup 4.56 ns slow, from the
BIST fail map across the qualified crossing; worst hold 0.14 ns fast). Not run on the ECO: a sign-off of the partition (its files
are 1.1's, byte for byte), and the bench test at other clock periods.
