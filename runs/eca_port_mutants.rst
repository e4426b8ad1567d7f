Partition mutant draw
=====================

``signoff run signoff/eca_port.toml`` draws 30 mutants over the partition's
RTL and runs the bench on each. The bench caught 21 before this work and
22 after it (26 needed); the control draw passes (18 of 20). The top's
draw still passes with the same bench (26 of 30, 17 of 20 control).

What changed in the bench
-------------------------

``test=hazards`` starts with a new phase: errors name the subband of the
oldest beat not yet in its stamp, choosing the reference bank of that
beat's sample, so the hold buffer fills; the phase runs at all four beat
phases and three stop points, idles until every history address has been
written twice, then adapts every subband again, and the scoreboard checks
the results against the model. The queue-full check counts only its own
phase. It catches the mutant of the owner match in a held entry's need
(``eca_hold_buffer.sv`` line 85), seen failing on port 0, subband 4, tap
10. The run now takes 172 us of simulated time; the twelve runs take
about 4.6 s together.

Survivors and why no legal test reaches them
--------------------------------------------

A probe bound into every hold buffer (a scratch build, not part of the
bench) counted over all twelve runs: no read was ever served from a held
entry, the write stage or the just-written register, and at most three
entries were valid at once (the fourth was allocated 69 times, the fifth
never). Coverage agrees: the entry and stage forwarding lines of
``eca_hold_buffer.sv`` are never reached.

- Written-slot and written-subband registers, the staged slot bit and
  ``stage_drained`` (line 207, 154, 193): they change only the forwarding
  compares. A held write is released on its updater's first issue cycle,
  and a read of the new sample comes from a later update at least 15
  cycles after that, while the source sends at most three beats in four
  cycles, so the write has always drained.
- Entry 4 of bank 1 (line 139): at most three error windows are pending
  (the presented one and two queued), each with at most one write per
  bank, plus one released write waiting for a free cycle: four entries at
  most.
- Every write held (line 86, and control mutant 103): each write reaches
  the bank a cycle later, and no read wants the sample that early.
- ``eca_slot_track.sv`` line 67: the corrupted newest-slot bit exists only
  after a restart while the pair's history depth is 0, and the pair's next
  beat rewrites slot and depth together.
- ``coef_data[26]`` stuck at 0 while ``coef<p>_valid`` is low (line 37): the
  specification does not say what the data pins carry while valid is low.
- Control mutant 90, test mode's block on port B writes (``eca_bank.sv``
  line 29): no pin shows it; every exit from test mode zeroes the macros or
  needs an rst_n pulse, and a BIST run writes every word first.

Open choices, not taken: specifying that the coefficient data hold their
last pair while valid is low would let a one-line scoreboard check catch
the data mutant (23 of 30); the forwarding paths and the fifth entry are
logic that legal traffic does not reach, which is a question for the RTL
after freeze; a write counter in the SRAM model would let the bench check
the test-mode write block.
