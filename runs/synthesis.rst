Synthesis
=========

We counted cells at the first synthesis of each level (Yosys 0.69,
``flow/synth.tcl``, slow corner Liberty), on the RTL of commit 5870045 for the
partition and 057b84b for the top, and synthesized the partition once with
``LANES = 1`` as well. Clean counts leave out the buffers and tie cells that
mapping adds; the flow removes the buffers before placement.

==========================  =======  ===========  ============  =====
netlist                     cells    clean cells  area (um2)    flops
==========================  =======  ===========  ============  =====
eca_port, LANES = 2         27,806   26,120       370,011       2,569
eca_port, LANES = 1         18,214   17,055       248,189       1,886
eca, own logic              13,337   12,729       244,962       3,050
==========================  =======  ===========  ============  =====

Areas are standard cells only; each partition adds four macros of
96,267 um2 (two with ``LANES = 1``, of the 512-word macro).

Largest partition units (each synthesized alone, so without cross-unit
optimization): the two lanes at 5,449 cells each, the slot tracker with the
step table at 2,102, the scheduler at 2,788, and the two hold buffers, which
shrank from 3,819 cells each at nine entries to about five entries' worth once
a software clear stopped holding samples.

Decision on LANES
-----------------

We keep ``LANES = 2``, the planned value. The mission's 16 macros and the
256-cycle port round both need two lanes, and one lane can't take the
reference rate: a single reference bank has one write port for 1.5 samples a
cycle, so the second sample of each beat waits in the hold buffer. Already at
one beat in two cycles that port is busy in every cycle, so a sample held for a
protected window can't drain, and once updates protect windows the buffer loses
samples: it overflows, or it still holds a sample when the next write of the
same address arrives. At one beat in three cycles it keeps up. With one lane a
port round also takes 512 cycles, over the 320 allowed.

These rates come from a simulation of ``eca_port`` with ``LANES = 1`` (Verilator
5.046, RTL of commit eb79b50, the bench's macro model widened to 512 words; the
bench was written for this measurement and is not kept in the repository).
After the restart clear, beats came at a fixed rate in sweep order, adapt_en
was 1, and from cycle 500 an error sample was offered in every cycle, of which
the error queue took one in 16; 100,000 cycles, 8 seeds per case. At one beat
in two cycles with random subbands the hold buffer's checks failed on
all 8 seeds, first between 1,800 and 6,300 cycles after reset: a held sample
met the next write of its address on all 8, and the buffer overflowed on 3.
With one subband throughout or subbands in turn no check failed in that run.
At one beat in three cycles no check failed in any of the three orders.

The plan estimated 18,000 cells for a partition and 12,000 for the top. The
design with two lanes is about 26,000 and 13,000 without mapping buffers, so
the specification's planned sizes were corrected to those figures (design
plan, section Budgets). Both stay under the locked limits of 36,000 and
24,000. Nothing was added or removed to approach the estimate.
