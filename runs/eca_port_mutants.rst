Partition mutant draw
=====================

``signoff run signoff/eca_port.toml --only bench,mutants,coverage -j 4``
draws 30 mutants over the partition's RTL (26 must be caught) and 20 more in
control logic (14 must be caught), and runs the twelve bench runs on each,
through the top as ``eca_tb.dut.u_port0`` to ``u_port3``. The top's draw
(``signoff run signoff/eca.toml`` with the same options) uses the same bench
files. Both runs use signoff 1.6d and its default seed.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - partition, all modules
     - 22 of 30
     - 23 of 30 (open, 26 needed)
   * - partition, control
     - 18 of 20
     - 19 of 20
   * - top, all modules
     - 26 of 30
     - 26 of 30
   * - top, control
     - 17 of 20
     - 17 of 20

Bench, coverage and the control draw pass at both levels. The twelve runs
take 4.5 s together (4.3 s before), summed from the run logs of the
partition's bench check.

Earlier work
------------

``test=hazards`` starts with a phase in which errors name the subband of the
oldest beat not yet in their stamp, so the hold buffers fill. It runs at all
four beat phases and three stop points, idles until every history address
has been written twice, then adapts every subband again. It caught the
mutant of the owner match in a held entry's need (``eca_hold_buffer.sv``
line 85) and took the draw from 21 to 22.

Idle coefficient stream
-----------------------

``eca_coef_out`` loads its stream register only with a valid word, so data
and address hold the last pair while ``coef_valid`` is low, and reset clears
them. The top's two pipeline stages copy the register every cycle. The bench
now takes this as the behaviour of ``coef<p>``. The interface specification
does not state it yet in its section Update and coefficient stream, and must,
before this check can stand as a test of the specification. The scoreboard
compares data and address with the last valid pair in every cycle that valid
is low, from the third edge of a reset on (zero until the first pair). It
stops where the scoreboard goes offline, in test mode. The stuck bit
``coef_data[26]`` (mutant 8) is now caught in eleven of the twelve runs::

    BENCH FAIL 17699.7 ns edge 2396: port 1: coef_data 49d5fd9bb8df0f55 coef_addr 12290 while coef_valid is low, expected the last pair 49d5fd9bbcdf0f55 12290

(from a scratch build with the mutant written in by hand, the same change as
mutant 8).

Test mode and the macro enables
-------------------------------

The SRAM model now checks that every macro enable (``A_MEN``, ``B_MEN``,
``A_BIST_MEN``, ``B_BIST_MEN``) is low while the bench knows test mode to
be 1, that is from the capture of done at 1 after an entry until the bench
starts an exit (SCAN_CTRL written to 0, Test-Logic-Reset, ``trst_n``). Test
mode hands the partition's reset to the ``rst_n`` pin, so the partition
leaves reset and runs its restart clear with test mode at 1, and the clear's
coefficient writes reach port B. Control mutant 90 (``eca_bank.sv`` line 29,
``~test_mode`` stuck at 1 on ``coef1``) now fails ``test=test_mode`` and
``test=resets``::

    BENCH FAIL 17882.8 ns: eca_tb.dut.u_port0.lane1.u_bank_coef1.macro.u_sram enables A_MEN 0 B_MEN 1 A_BIST_MEN 0 B_BIST_MEN 0 in test mode

The window starts only after done has been read, which the tester's wait
puts about 125 cycles after test mode rises. The first 125 cycles of each
stay in test mode are not checked.

Hold-buffer sites
-----------------

``make -C formal prove`` runs one SBY proof per site of the reference hold
buffers on the whole partition (``formal/eca_port.sby``). The partition's
pins follow the top: one reset, no beat in the first five cycles after it,
at most three beats in four cycles, beat pair and slot counted from the
reset as ``eca_ref_in`` counts them, and an error sample held with its valid
until accepted. ``adapt_en``, ``clear_req``, ``bist_hold`` and ``bist_cmd``
are free in every cycle, and test mode is 0. The macros are black boxes with
free read data. Each site is asserted never to be reached in either hold
buffer, with the RTL's own assertions left out. The engine is ``abc pdr``
with ``aigsmt z3`` for traces. The models have 438 to 504 latches, and no
64-bit sum is in their cone. Every proof has a time-out of 1,500 s.

.. list-table::
   :header-rows: 1

   * - task
     - site
     - mutants
     - result
   * - ``entry_forward``
     - a read served from a held entry
     - 1, 18, 27
     - undecided, time-out at 1,500 s
   * - ``stage_forward``
     - a read served from a drained write in the stage
     - 27, 29
     - undecided, time-out at 1,500 s
   * - ``stage_direct``
     - a read of the full slot of a direct write in the stage
     - 29
     - undecided, time-out at 1,500 s
   * - ``written_forward``
     - a read served from the write the bank has just taken
     - 1, 18, 27
     - undecided, time-out at 1,500 s
   * - ``written_victim``
     - a read of the sample that the write just taken replaced
     - 1
     - undecided, time-out at 1,500 s
   * - ``fifth_entry``
     - entry 4 valid
     - 20
     - undecided, time-out at 1,500 s
   * - ``full_request``
     - a write request while four entries are valid
     - 10, 103
     - undecided, time-out at 1,500 s
   * - ``write_hold_mutant``
     - overflow of bank 0's buffer with every write held (mutant 10 applied
       in the proof's netlist only)
     - 10, 103
     - undecided, time-out at 1,500 s
   * - ``any_hold``
     - any entry valid, which ``test=hazards`` reaches (must be reached)
     - 
     - undecided, time-out at 1,500 s
   * - ``any_write``
     - any reference write (must be reached)
     - 
     - reached in 11 steps, 4 s

The ten proofs ran in parallel, and ``make -C formal prove`` fails on this
result. PDR had gone 11 to 250 frames deep without an inductive invariant
when the time-outs struck. No site was proved unreachable and none was
reached, so no new bench case follows from them. ``any_hold`` is reached by ``test=hazards``, yet PDR found
no trace within the time-out either. Every update waits for the 256-cycle
clear after reset, so the shortest trace to a hold is over 260 steps, and
these undecided results say nothing in either direction. ``any_write``
shows that the pin rules let beats through and that a reached site fails
the run.

Survivors
---------

- Written-slot and written-subband registers, the staged slot bit and
  ``stage_drained`` (mutants 1, 18, 27, 29; lines 207, 154, 193): they change
  only the forwarding compares. A held write is released on its updater's
  first issue cycle, and drains within a few cycles, because the source
  leaves a cycle without a beat in every four. The first read of the new
  sample comes at least 15 cycles after the release, from pair 0 of a later
  update. A write that went straight to its bank is read at least eight
  cycles after it was taken. The bench never served a read from a held
  entry, the stage or the just-written register (probe over all twelve runs,
  a scratch build), and coverage agrees.
- Entry 4 of bank 1 (mutant 20, line 139): at most three error windows are
  pending (the presented one and two queued), each with at most one write
  per bank, plus one released write waiting for a free cycle, so at most
  four entries are valid.
- Every write held (mutant 10, line 86, and control mutant 103): each write
  reaches its bank one cycle later, and the entry or the stage forwards it
  to any read in between, so reads see the same samples. Only an overflow
  would show, and it needs a fifth entry beside the four above.
- ``eca_slot_track.sv`` line 67 (mutant 2): the corrupted newest-slot bit
  exists only after a restart while the pair's history depth is 0. With
  depth 0 every tap reads zero and no write is protected, and the pair's
  next beat rewrites slot and depth together.

These reasons are argued from the RTL and the probe, and no proof backs them:
every proof above is undecided. The forwarding paths and the fifth entry are
logic that legal traffic does not reach, which is a question for the RTL
after freeze.
