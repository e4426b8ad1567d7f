Placement trials
================

Both levels were synthesized, scan-swapped, floorplanned and placed with the
flow in ``flow/``, and timed at the slow corner (1.08 V, 125 C) with the flow's
estimated parasitics, the SDC's 5% derates and setup uncertainty, ideal
clocks, in mode ``func``. The target was a placed WNS no worse than
-0.37 ns (5% of the 7.3244 ns period) at both levels before the clock tree.

Partition
---------

The first placement missed by 2.2 ns. The worst endpoints were the
reference forwarding registers of the scheduler (``read_forward``), reached
from the ``bist_hold`` port and from the slot lookup through a chain of
fanout buffers, and the recovery of the reset tree from the ``rst_n`` port::

  u_sched/read_forward[18]_reg/D   6.76   9.62   -2.86 (VIOLATED)
  u_slot_track/step_table[417]_reg/RESET_B   6.77   7.09   -0.32 (VIOLATED)

We moved the forwarding compare one cycle later against registered inputs,
registered ``bist_hold`` at the partition's edge, gave the partition its own
reset release stages, registered the scaled error in each lane, split the
multipliers at sample bit 6 with the rounding folded into the coefficient
add, registered the error subband in the slot tracker and pre-decoded the
shift amount. Cycle behaviour at the pins did not change, and every bench run
passed after each step.

===========  ============================================  ========  =========
run          change                                        WNS (ns)  TNS (ns)
===========  ============================================  ========  =========
base         RTL of commit 5870045                           -2.20   -564.18
r1           forwarding, bist_hold, reset stages, lanes      -0.61     -9.58
r2           multipliers split at bit 6                      -0.69    -29.32
r3           subband registered in the slot tracker          -0.46    -20.29
r4           read enable off the depth compare, shift        -0.17     -0.36
===========  ============================================  ========  =========

Run r4 is commit 95b5d6b. Its remaining worst paths are the lane's partial
products (-0.17 ns). In the flow's own mode, which leaves ``test_mode`` free
so that repair also sees the test paths, the same database reads -0.52 ns on
``test_mode`` to the macro enables; in every sign-off mode that pin is held
by case analysis.

Top
---

With the partition's view from r4 the top missed by 2.93 ns in the power
estimate and by 2.19 ns in the step product. Yosys and ABC mapped the 28-bit
adds as ripple chains, at 0.17 to 0.3 ns a bit once placed::

  u_power/difference[*]                 -2.93 (41 endpoints)
  u_step/g_unit[*].product[*]           -2.19 (17 endpoints)

We rewrote the power update as (P * 2^PAVG + 16 * X2 - P) >> PAVG in
carry-save form with a carry-select final add, kept MU normalised so that
the product needs no leading-one search, and read the reciprocal table after
a registered index. The rewrite was compared with the specification's rules
over 12 million step cases and 800,000 power updates in simulation; a Yosys
SAT proof of the step unit did not finish in 10 minutes and proves nothing.

===========  ============================================  ========  =========
run          change                                        WNS (ns)  TNS (ns)
===========  ============================================  ========  =========
r4           top RTL of commit 95b5d6b                       -2.93    -84.12
r1           power in carry-save form                        -1.63    -19.10
r2           carry-select final adds                         -0.73     -7.20
r3           D add moved a stage (worse, dropped)            -1.39    -31.10
r4'          table read after the index register             -0.41     -2.00
r5           table written as decoded terms                   0.00      0.00
===========  ============================================  ========  =========

Run r5 is commit 9820133; its worst setup slack
is +0.49 ns and its worst hold +0.23 ns, before the clock tree.

Not checked here: congestion (no global route in these trials), the clock
tree, and timing in the other three modes. Pictures of the placed layouts
are ``eca_port_place.png`` and ``eca_place.png`` in this folder.
