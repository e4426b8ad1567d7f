Design review
=============

The plan was reviewed before design work against the requirements. Each
fault was shown with a concrete case, and the plan was corrected. Rows R1 to
R12 come from that review and S1 to S6 from a second review of the corrected
plan. D1 to D5 record changes of architecture and faults found later, in the
specification, the bench and the runs, each with the case behind it. A check
named by its make target is one of the project's own scripts in ``checks/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - In a four-entry queue an error waits 25 to 33 cycles under load, while
       its subband gets a sample every 21.3 cycles. A window taken at first
       issue slips, so tap k gets x(n - k + 1) and a single echo tap never
       converges.
     - Each error is stamped with its window, in a two-entry queue (S1, S4).
     - bench runs test=workload, test=hazards
   * - R2
     - medium
     - A beat writes the slot an update reads in that cycle. Holding the write
       one cycle collides with the next beats, because port B of both
       reference banks is busy three cycles in four.
     - Per-bank hold buffer of five entries, drained in cycles without a beat
       (derived in the design plan, section Reference window protection).
     - bench run test=hazards, overflow assertion
   * - R3
     - high
     - An error accepted just after ``rst_n`` issues when 192 of the 256 beats
       that fill the history have arrived, so slots 12 to 15 are unknown. The
       coefficient clear also collided with write-back on port B.
     - Slots not written since the restart read as zero. The coefficients are
       cleared before ``err<p>_ready`` rises (see S5).
     - bench runs test=resets, test=reset_min, ``make check-fourstate``
   * - R4
     - high
     - After traffic, test mode is entered and a capture loads ``A_DOUT`` into
       the scanned register beside a macro. With scanned read addresses, 256
       patterns read out every coefficient and sample.
     - Each change of test mode zeroes the 16 macros before ``scan_en`` is
       honoured. ``MEN`` and ``BIST_MEN`` are low in test mode (see S2).
     - bench run test=test_mode, ``make check-scan-shift``
   * - R5
     - high
     - In shift the second stage of the ``rst_n`` synchronizer is a scan flop.
       The first 0 shifted into it clears the clk domain and all chains. The
       ``hresetn`` synchronizer does the same.
     - In test mode resets come from the pins, muxed after the synchronizers.
     - ``make check-scan-shift`` (0011 through all 16 chains of the stitched netlists)
   * - R6
     - high
     - With the top segment first, a chain ended on the exit lockup latch,
       which passes data after the falling edge. ``scan_out`` then needs about
       26 ns against 22.8 ns, and the order needs a 1,400 um hop.
     - Chains run from ``scan_in`` through the partition segment, exit latch
       and top segment below, to a rising-edge top flop at ``scan_out``.
     - signoff timing, mode scan_shift, own scan check (checks/)
   * - R7
     - high
     - The first cycle held the queue head mux, a 32:1 step lookup and the
       step multiply with shift, about 9.0 ns with OCV against 7.1 ns.
     - The step now comes with the stamp (see D1). The error is scaled over
       three cycles, overlapped with the previous update.
     - signoff timing at the slow corner, bench run test=latency
   * - R8
     - medium
     - The bus has no sweep marker. Releasing ``rst_n`` while subbands 10 and
       11 are sent stores every later sample 10 subbands low.
     - Integration rule that the source is reset with ``rst_n`` and starts
       with subbands 0 and 1 (made exact in S3).
     - bench run test=resets
   * - R9
     - high
     - A partition's SRAMs draw about 31 mA at 1.25 times the load. End-fed
       straps of 2.2 um every 75.6 um drop 16 mV (1.35%) over 1,407 um, hidden
       by full-length strap pins. A 9 um north bar adds 12 mV.
     - End-stub supply pins, straps of about 70 um per rail, a 60 um north
       margin for the buses, top IR run fed at the six taps.
     - signoff ir at both levels, ``make check-ir`` (fails: 2.18% and 2.64%, an estimate)
   * - R10
     - medium
     - The clock route to the reference macros of ``u_port3`` is about 6 mm,
       5.0 to 5.4 ns with OCV at stock buffering. Top registers tapped at the
       partition pins' depth would be 1.5 to 2 ns early.
     - Scripted trunk buffered about every 500 um, partition trees rooted at
       mid-height, top leaves delayed by the partition's insertion.
     - signoff clocks, ``make check-clock-tree`` (partition skew 0.95 ns fails)
   * - R11
     - medium
     - TDO launches on the falling edge of ``tck`` and has about 3.5 ns to its
       pin. From a TAP mid-strip, 2.9 mm of wire costs 2.2 ns.
     - The TAP sits in the north margin beside its pins.
     - signoff timing of ``tdo``, all modes
   * - R12
     - medium
     - After ``rst_n`` alone, AHB-Lite reads back values the clk side has
       reset. ``hresetn`` in a request can mix old and reset bits.
     - One configuration copy, in the clk domain, reached by request and
       acknowledge. ``hresetn`` clears only bus state.
     - bench runs test=resets, test=reset_min, test=ahb
   * - S1
     - high
     - At full load with the queue full, a sample waits for ready across a
       beat of its subband. Stamped at acceptance, it gets the next slot, and
       every tap receives its neighbour's gradient.
     - The stamp is taken in the first valid cycle and protects the window
       from then (pin rule t - 12 in the interface specification).
     - bench runs test=workload, test=hazards
   * - S2
     - high
     - Entry raised test mode first. The resets then came from the pins, the
       macro enables were already low so the zero pass wrote nothing, and
       ``scan_en``, gated by test mode alone, could shift before the clear.
     - Reset and zero pass with test mode at 0, then test mode, then done.
       ``scan_en`` needs done. The sequencer is unscanned, reset by ``trst_n``.
     - bench run test=test_mode
   * - S3
     - high
     - The ``rst_n`` synchronizer releases after two or three edges, so a beat
       at the third edge is counted or not and later samples land one pair
       off. After test mode the clk domain left reset while the source ran on.
     - The source is idle for the first four clk edges after ``rst_n`` rises.
       After test mode the clk domain waits in reset for an ``rst_n`` pulse.
     - bench runs test=resets, test=reset_min, test=test_mode
   * - S4
     - high
     - A beat writes sample n + 1 over n - 15 before an update stamped n reads
       it. Forwarding in the add stage gave the new sample where the old one
       is needed, and the macro could read and write one word together.
     - The write is held until the cycle after the old sample's last read,
       and forwarded only to windows that contain it (full 5-bit slot).
     - bench runs test=hazards, test=worst_order, overflow assertion
   * - S5
     - medium
     - Reset, the end of BIST and a software clear zeroed the banks only. The
       echo filter kept cancelling with the old coefficients.
     - The clear streams the zeros with their addresses (256 cycles).
     - bench runs test=clear, test=resets, test=bist
   * - S6
     - medium
     - With ``trst_n`` released through a synchronizer, the TAP stays in reset
       for the first two ``tck`` edges and misses the TMS the tester drives.
     - ``trst_n`` resets the controller directly. TMS is 1 around the release,
       so the controller is in Test-Logic-Reset either way.
     - bench run test=tap
   * - D1
     - change
     - A round-robin recompute refreshed each step once in 32 cycles, so the
       step of an update depended on timing and the model could not match it.
     - Two step units compute each sample's step on arrival and it travels
       with the sample. The stamp captures it from the partition's table.
     - bench runs test=workload, test=saturation
   * - D2
     - change
     - The plan asked the add stage to forward from writes in flight. A read
       comes three cycles before its write and updates of one subband are
       eight cycles apart, so no write in flight can match.
     - No forwarding path. An assertion checks that no coefficient bank sees a
       read and a write of one address in one cycle.
     - bench run test=worst_order, the assertion
   * - D3
     - change
     - A sample waiting for ready through a 256-cycle software clear kept its
       window protected, so up to 15 later samples of its subband had to be
       held and the hold buffer needed nine entries per bank.
     - During a software clear the port accepts and discards samples, as
       when adaptation is off, because they were measured against
       coefficients that are being removed. Five entries per bank suffice.
     - bench run test=clear, overflow assertion
   * - D4
     - medium
     - With ``hresetn`` released through a two-stage synchronizer, a transfer
       in the first cycle after release met a slave still in reset and
       completed with OKAY and no effect (MU read 0).
     - AHB-Lite releases ``hresetn`` synchronously to hclk, so the slave
       takes the pin directly.
     - bench runs test=resets, test=reset_min
   * - D5
     - medium
     - A ``trst_n`` pulse in test mode reset the test-mode control, which
       then forgot that test mode was on, and scanned state stayed in the
       clk and hclk flops.
     - A hold flop outside the TAP's reset is set in test mode and cleared
       only by ``rst_n``. Both domains stay in reset until ``rst_n`` is
       pulsed, after any exit.
     - bench run test=test_mode
