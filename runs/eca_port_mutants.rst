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

Lemmas and assume-guarantee
---------------------------

The fourth attempt proves invariants on the smallest unit that holds them by
k-induction and assumes them in the proofs that follow, instead of searching
the whole partition from reset. ``make -C formal lemmas`` runs the proofs
that close and ``make -C formal sites`` those that do not yet. Both fail on
a counterexample, a failed induction step, a time-out or an error.

Every assumption is one of two kinds. The pin rules are the interface
specification's, written at the partition's pins as in the earlier proofs:
one reset, no beat before the fifth cycle after its release, at most three
beats in four cycles, pair and slot counted from the reset (section Reference
input), and an error sample held with its valid until accepted (section
Error input and the reference window). Test mode is 0, and ``adapt_en``,
``clear_req``, ``bist_hold`` and ``bist_cmd`` are free in every cycle. The
other assumptions are lemmas proved in the same run, in this order.

.. list-table::
   :header-rows: 1

   * - proof
     - unit
     - claim
     - assumes
     - k, time
   * - ``history``
     - slot tracker with the partition's reset release and restart register
     - Input and write stages hold the beats just before the pins' count.
       With w writes since the last reset or restart (counted up to 256),
       the last of them beat L, pair p has depth
       min(16, (w + 15 - (L.pair - p mod 16)) / 16),
       and its newest slot is L.slot for p up to L.pair and L.slot - 1
       above.
     - pin rules
     - 4, 3 s
   * - ``slot_site``
     - same
     - Mutant 2's site is never reached (below).
     - pin rules, ``history``
     - 4, under 1 s
   * - ``slot_taint``
     - partition
     - Every copy of mutant 2's slot (lookup, stamp, both queue entries,
       update in progress) carries depth 0, so no window protects with it
       and no issue looks up a read with it.
     - pin rules, ``history``, ``slot_site``
     - 4, 1 s

The tracker's inputs in the partition are the beat pins, the registered
``bist_hold`` and the synchronized reset, and the unit's rules drive them
in the same way, so its lemmas hold in the partition. The engine is
``smtbmc yices`` throughout. ``make -C formal lemmas-bad`` runs ``history``
with the newest slot claimed for p below L.pair only, and ``slot_site`` with
mutant 2's ghost cleared by pair 12's writes. Neither passes (both end with
a failed induction step, as they should), and the target succeeds only
then.

Reachability questions
~~~~~~~~~~~~~~~~~~~~~~

A mutant can differ at an output only if the condition of its site holds
in some cycle. Bank 0 holds subbands s and slots n with s[0] = n[0], bank 1
the others.

.. list-table::
   :header-rows: 1

   * - mutant
     - site
     - condition
   * - 2
     - ``slot_site``
     - A restart cycle has passed since pair 13's last write, so the
       mutant's newest slot of pair 13 differs, and the pair's depth is not
       zero.
   * - 1
     - ``written_forward``, ``written_victim``
     - A looked-up read of bank 0 meets the write the bank has just taken,
       with equal subband and slot bits 3:0, and the written slot has bit 4
       set.
   * - 18
     - ``written_forward``
     - A looked-up read of bank 0 meets the write the bank has just taken,
       with equal slot and equal subband bits 4:1, and the written subband
       has bit 0 clear.
   * - 27
     - ``stage_forward``, ``written_forward``
     - A looked-up read of bank 0 meets a drained write in the stage, or the
       write the bank has just taken after a drain, with equal subband and
       slot.
   * - 29
     - ``stage_forward``, ``stage_direct``
     - A looked-up read of bank 1 meets a write in the stage with equal
       subband and slot.
   * - 20
     - ``fifth_entry``
     - Entry 4 of bank 1 is valid.
   * - 10, 103
     - ``write_hold_mutant``
     - With every write of bank 0 held (mutant 10, in the proof's netlist
       only), a held request finds no free entry.

``entry_forward`` (a read served from a held entry) is no mutant's site, but
a write read that way has not reached the stage yet, so it goes with the
forwarding sites.

Results
~~~~~~~

For mutant 2 the proofs close. The corrupted slot is never seen with a non-zero depth,
and every copy taken from it carries depth 0. Every tap of an update that
uses it therefore reads zero, none of its reads is looked up in a hold
buffer, and it protects no write. What the mutant still changes is the
macro address of those reads, whose data no output uses. The direct miter
(``slot_miter``: the partition beside a copy with mutant 2 written in by
``formal/mutant2.py``, on the same pins and macro data, every pin and lane
input compared) did not finish, so the equivalence rests on the three
proofs above. The draw is unchanged, and mutant 2 stays a survivor there.

``make -C formal sites`` ran the miter and the hold-buffer sites with the
history lemmas assumed, three at a time with 480 s each (24 min in all).
Every one timed out, and the target fails on that.

.. list-table::
   :header-rows: 1

   * - task
     - mutants
     - assumes
     - engine
     - result
   * - ``slot_miter``
     - 2
     - pin rules, ``history``
     - ``smtbmc yices``, k = 1
     - undecided, time-out at 480 s in the induction step
   * - ``entry_forward``
     - 
     - pin rules, ``history``
     - ``abc pdr``
     - undecided, time-out at 480 s (11 frames)
   * - ``stage_forward``
     - 27, 29
     - pin rules, ``history``
     - ``abc pdr``
     - undecided, time-out at 480 s (10 frames)
   * - ``stage_direct``
     - 29
     - pin rules, ``history``
     - ``abc pdr``
     - undecided, time-out at 480 s (26 frames)
   * - ``written_forward``
     - 1, 18, 27
     - pin rules, ``history``
     - ``abc pdr``
     - undecided, time-out at 480 s (12 frames)
   * - ``written_victim``
     - 1
     - pin rules, ``history``
     - ``abc pdr``
     - undecided, time-out at 480 s (10 frames)
   * - ``fifth_entry``
     - 20
     - pin rules, ``history``
     - ``abc pdr``
     - undecided, time-out at 480 s (27 frames)
   * - ``write_hold_mutant``
     - 10, 103
     - pin rules, ``history``
     - ``abc pdr``
     - undecided, time-out at 480 s (15 frames)

Scratch runs of ``entry_forward`` and ``written_victim`` with the same
lemmas and 1,200 s, and of the miter with ``abc pdr`` and 1,200 s, timed out
as well. No site was reached either, so no bench case follows and the draw
was not run again: it stays at 23 of 30, the closing run's figure.

Every hold-buffer site is still undecided. The invariants that would close
them are about time, not about present state alone: how many writes of its
own pair a window can see while it waits, and how long a released entry
waits for a cycle without a direct write, set against the seven cycles
between an update's first issue and its read of taps 0 and 1. Both need
cycle counters per window and per entry and bounds on the scheduler's
progress, which this attempt did not finish.

The survivors' argument below has a gap that this work found. A held write
is released not only at its updater's first issue but also when its window
is a sample that arrives and is discarded (``adapt_en`` low, or a software
clear). The next sample can then start at once, and read the released
sample as tap 0 seven cycles after the release. ``formal/hunt.sh`` drives
the partition with random traffic under the pin rules (18 runs of two
million cycles: beats at random, errors aimed at the pair just written,
``adapt_en`` changed freely or at least eight cycles apart). No site was
reached, at most three entries of a bank were valid and two drainable, and
a released entry waited up to 8 cycles for its drain (counting the drain
cycle). A wait of 7 cycles or more after such a release, with the next
sample started at once, would reach ``written_forward`` or
``stage_forward``. By hand, that needs the write to be held in the
discarded sample's only cycle, because a sample waits for ready only while
the queue is busy, and then the beat rule leaves free cycles that only a
third drainable entry in the bank could take. The runs never showed more
than two, but no proof bounds it.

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

These reasons are argued from the RTL and the probe. Only mutant 2's is
backed by proofs (section Lemmas and assume-guarantee), and the forwarding
argument has the gap described there. Whether legal traffic reaches the
forwarding paths and the fifth entry is still open.
