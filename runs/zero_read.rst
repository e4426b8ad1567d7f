Zero read on test-mode entry
============================

Release 1.0 zeroes the 16 macros on test-mode entry with writes only. Test
mode then holds every macro enable low, so each macro's ``A_DOUT`` keeps the
last word read in functional operation, a coefficient or a reference sample.
The read data register beside the macro is a scan flop, so the first capture
loads that word and the first unload shifts it out (design review, row P2).
The scan shift check could not see this, because its macro stubs drive their
outputs low.

We changed one line of ``eca_bist``. In a zero pass the first drain cycle now
issues a BIST read of word 0, which the pass wrote 256 cycles earlier. By the
RTL the read reaches the macros four cycles after the sequencer issues it,
and test mode rises four cycles after the read, so every read output is 0
before the enables are held low. The read's
compare in the collars sets no fail bit on a good macro, and a March run
clears the fail bits with its first command anyway. March runs are unchanged.
The read lies within the eight drain cycles, so the sequence still takes
about 275 clk cycles and the tester's 400-cycle wait holds. The exit's zero
pass ends with the same read. A ``trst_n`` pulse ends test mode without a
zero pass, and the read outputs still hold the zero read on entry, because
no macro is enabled in test mode and the clk domain stays in reset until
``rst_n``.

Bench
-----

The SRAM model checks ``A_DOUT`` at every clk edge while the bench knows test
mode is 1, and from every exit until ``rst_n`` falls. ``B_DOUT`` is left open
and ``B_REN`` is tied low, so no register sees it and it is not checked.
``test=test_mode`` also checks the first capture after its first entry, where
all 16 models must report. ``test=scan_leak`` enters test mode after 1,500
cycles of traffic, checks that capture, then ends test mode with ``trst_n``
and keeps the check on until ``rst_n``. The sign-off list already holds its
limit of twelve runs, so ``test=scan_leak`` is run by hand. ``test=test_mode``
and ``test=resets`` cover the same cases in sign-off.

There are no chains in the RTL (``scan_out`` is tied to 0 there), so the
bench checks the capture at the macro outputs and not an unload. The read
data registers are in clk, so no hclk capture is needed.

On the release 1.0 RTL, with the bench of commit 590623e:

::

   bench: 16 of 16 macros hold a word that is not 0 before the request
   BENCH FAIL 17882.8 ns: eca_tb.dut.u_port0.u_bank_coef0.macro.u_sram A_DOUT 0xf7b1f2f3 at a capture edge
   BENCH FAIL 17882.8 ns: eca_tb.dut.u_port0.u_bank_ref0.macro.u_sram A_DOUT 0x00d34bdf at a capture edge
   ...
   BENCH FAIL 17886.5 ns cycle 2442: scan leak: 16 macros show a functional word at the capture

``test=test_mode`` fails the same way on all 16 macros. The bench of commit
7f7701a, which keeps the check on from each exit to ``rst_n``, fails on the
release 1.0 RTL in ``test=scan_leak``, ``test=test_mode`` and ``test=resets``,
each with all 16 macros named. With the change all three end with
``BENCH PASS``, after 10,976, 37,968 and 11,760 macro cycles checked.

Sign-off of the sources
-----------------------

``signoff run signoff/eca_port.toml -j 4 --only lock,design,bench,mutants,coverage``
and the same for ``signoff/eca.toml``, each with its own output folder, on
commit 7f7701a. The column for release 1.0 is from its closing run
(``runs/closing_run.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - with the zero read
   * - bench, both levels
     - pass
     - pass
   * - ``update_cycles`` / ``worst_order_cycles`` / ``latency_cycles``
     - 256 / 256 / 17
     - 256 / 256 / 17
   * - lines / branches covered, partition
     - 98.93 / 97.71%
     - 98.93 / 97.71%
   * - lines / branches covered, top
     - 99.07 / 97.99%
     - 99.07 / 97.99%
   * - mutants caught, partition, all / control
     - 23 of 30 / 19 of 20
     - 23 of 30 / 19 of 20
   * - mutants caught, top, all / control
     - 26 of 30 / 17 of 20
     - 26 of 30 / 17 of 20

Both draws are the same mutants as before. The top's draw has two in
``eca_bist``, and neither is on the changed line. The partition's draw stays
open with the same seven survivors.

Synthesis
---------

``make synth-eca_port synth-eca THREADS=4``, compared with the same targets
on the release 1.0 sources, which give exactly the cell counts of its closing
run. The partition has the same cells as before.

.. list-table::
   :header-rows: 1

   * - top module
     - release 1.0
     - with the zero read
   * - ``eca_bist``
     - 291 cells, 4,766 um2
     - 314 cells, 4,933 um2
   * - ``eca_power``
     - 8,622 cells
     - 8,632 cells
   * - ``eca_step``
     - 3,622 cells
     - 3,596 cells
   * - top, summed over its modules, after synthesis
     - 14,641 cells, 258,128 um2
     - 14,648 cells, 257,959 um2
   * - the same after scan insertion
     - 14,656 cells, 303,727 um2
     - 14,663 cells, 303,559 um2

``eca_bist`` keeps its 56 flops. The RTL of ``eca_power`` and ``eca_step`` is
unchanged, but ABC maps them differently once any module before them
changes.

Own checks
----------

The own checks that model the macros make no assumption that the change
breaks. The netlist BIST check runs March C- only, and March runs are
unchanged. The four-state check never enters test mode. The scan shift check
enters test mode through the TAP after the same 400 cycles and drives its
macro stubs low, which the real macros now match. Two of them ran on this RTL:

- ``checks/fourstate.sh`` (what ``make check-fourstate`` runs), with the kit's
  and the project's SRAM model: ``FOURSTATE PASS`` for both.
- ``checks/bist_netlist.sh`` on the partition's synthesized netlist after
  scan insertion and the top's RTL, since no final netlist exists for this
  RTL: ``BIST_NETLIST PASS``, with every stuck bit found in its own macro.

Open
----

The zero read clears only what comes from the macros. Registers without a
reset that hold functional data keep it through the entry, because the
domain reset stops their loads but does not clear them, and these are scan
flops. A scratch copy of ``test=scan_leak`` that reads them inside the design
(not committed, since the bench may not reach into the design) showed, in
``u_port0`` after the first capture:

.. list-table::
   :header-rows: 1

   * - register
     - after the capture
   * - ``u_err_queue.entry_error_i``
     - 0xe00, 0xebb (error samples)
   * - ``hold[0].u_hold_buffer.entry_data``
     - 0x...d3f7dc8bcc4021c275 (reference samples)
   * - ``u_sched.current_error_i``
     - 0x132
   * - ``update[0].u_lane.scaled_i``
     - 0xf6ee
   * - ``u_bank_coef0.read_data``, ``u_bank_ref0.read_data``
     - 0, 0
   * - ``u_ahb.u_regs.read_data`` (top)
     - 0x000000f (the last CTRL read)

Every one of these registers is in a chain of the closing run's scan chain
definition, so the first unload still shifts out error and reference samples
and a configuration word. No fix has been made.

Not run
-------

Gate-level simulation, equivalence and the physical flow have not run on this
RTL, and neither have the own checks on layouts (scan shift, flat timing, IR)
or the netlist BIST check on final netlists. The unload of a stitched netlist
after functional traffic has never been simulated.
