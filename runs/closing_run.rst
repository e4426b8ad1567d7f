Closing run at 69aec4b
======================

Run
---

``make -j3 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
69aec4b, with ``build/`` linked to an empty folder, on 8 threads (the
default of that commit). The run built both levels to GDS, the partition's
views and both ECO stages, then ran ``signoff run --record`` at both levels,
every own check and their bad inputs. It started at 04:19 and ended at
06:22 (2 h 3 min).

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - time
   * - partition to its final stage and views
     - 04:48
     - 29 min
   * - partition sign-off, beside the top's build
     - 05:01
     - 13 min
   * - top to its final stage and GDS
     - 05:13
     - 25 min after the partition's views
   * - top sign-off (DRC 3,871 s of it)
     - 06:17
     - 62 min
   * - own checks, beside the top's sign-off, and their bad inputs
     - 06:22
     -

The partition came out identical to ``runs/eca_port_third.rst``. Its global
placement, chain order, final DEF and slow Liberty compare equal byte for
byte with that build's, so the partition's scripts at 69aec4b reproduce it.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN eca_port (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 680 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)

   SIGNOFF OPEN eca (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   PASS  slack        84 of 84 items passed, 237 s
   PASS  clocks       44 of 44 items passed, 386 s
   PASS  drc          3 of 3 items passed, 3871 s
   PASS  lvs          10 of 10 items passed, 493 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail eca_port: build/signoff/eca_port/report.json says OPEN

Both levels pass every check but one. The partition's mutant draw is still
23 of 30 (26 needed), after the three attempts of
``runs/eca_port_mutants.rst``, and the top's level rule fails only because
the partition's run is open. These are exactly the two rows of
``signoff/pending``. ``runs/signoff.csv`` holds this run's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - eca_port
     - eca
   * - setup slack, worst mode and corner
     - +0.193 ns
     - 0 (a lockup latch borrowing); +0.901 ns without latches
   * - hold slack, worst mode and corner
     - +0.032 ns
     - +0.042 ns
   * - IR drop, VDD / VSS
     - 0.46 / 0.43%
     - 0.75 / 0.81%
   * - power
     - 53.99 mW
     - 255.42 mW
   * - cell area
     - 469,166 um2
     - 411,319 um2
   * - DRC markers, LVS
     - 0, clean
     - 0, clean (partitions as black boxes)

Worst paths
-----------

Setup at the slow corner in func, and hold at the fast corner, from
sign-off's timing reports of this run:

.. code-block:: text

   eca_port  setup  +0.1930  u_slot_track/lookup_subband[3]_reg -> hold[1].u_hold_buffer/stage_slot[1]_reg
   eca_port  setup  +0.2190  lane1.u_bank_coef1/read_data[0]_reg -> update[1].u_lane/result[8]_reg
   eca_port  setup  +0.2272  lane1.u_bank_coef1/read_data[0]_reg -> update[1].u_lane/result[1]_reg
   eca_port  hold   +0.0320  u_engine_reset/second_stage_reg -> u_slot_track/input_data[14]_reg
   eca_port  hold   +0.0580  update[1].u_lane/result[22]_reg -> lane1.u_bank_coef1/macro.u_sram
   eca_port  hold   +0.0581  hold[0].u_hold_buffer/write_data[19]_reg -> u_bank_ref0/macro.u_sram

   eca       setup   0.0000  scan_in[10] -> scan_lockup_entry_10 (1.357 ns borrowed of 3.490)
   eca       setup  +0.9049  ahb_haddr[3] -> u_ahb/ahb_hrdata[0]_reg
   eca       setup  +0.9186  trst_n -> u_test_ctrl/u_test_reset/first_stage_reg
   eca       hold   +0.0422  u_power/g_pair[6].entry[17]_reg -> u_power/g_pair[0].entry[17]_reg
   eca       hold   +0.0465  u_power/g_pair[1].entry[12]_reg -> u_power/g_pair[0].entry[12]_reg
   eca       hold   +0.0532  u_power/g_pair[1].entry[41]_reg -> u_power/g_pair[0].entry[41]_reg

Each entry lockup latch takes ``scan_in`` while clk is low, so in func its
input path borrows into the latch's open phase and reads zero slack, as
OpenSTA reports every borrowing latch.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat setup and hold, every mode, slow and fast
     - pass; hold +0.005 ns fast, +0.069 ns slow in func; shift setup
       +0.928 ns
   * - clk insertion and skew, flat, flops and macro pins
     - pass; 3.993 ns insertion slow, skew 0.524 ns slow and 0.303 ns fast
       (limits 5.1 and 0.7 ns); 45 lockup latches reported apart
   * - area targets
     - pass; utilization 52.3%, channels 29.28 um, hold buffers 0.58% and
       0.27%
   * - scan chains on the final databases
     - pass; 16 chains of 839 to 840, longest hop 135.1 um (top) and
       134.4 um (partition)
   * - scan shift through the hand-off chain definitions
     - pass at both levels
   * - IR flat at 1.25 times the heavier load (estimate)
     - pass; VDD 1.463%, VSS 1.527% (limit 2%)
   * - four-state reset, BIST on the final netlists, floorplan
     - pass

Every bad input failed its check as it should, except the broken top of the
scan chain check. Its hclk-to-clk break was made after the broken database
had been written, so the rule for a clk flop behind an hclk flop had never
been shown to fail. Commit 3c43a8b writes the break into the database and
moves the scan output gate behind the follower, so that the trace reaches
it. ``make -k check-scan-bad`` at 3c43a8b on this run's databases then
passed (10 min). The check scripts themselves did not change.

Stricter antenna deck
---------------------

The kit's antenna deck with diodes counted only where a lower metal joins
them, on this run's top GDS (16 min): 22 gate shapes over the ratio of 200.
Twenty are the coefficient SRAM inputs inside ``u_port0`` that the fourth
build showed, the largest 257.5. Two are new, at 212.8, inside ``u_port2``
near its south edge (partition x 1029 um), on a net that enters from the
top. Sign-off's antenna check and the kit's own deck pass. No repair was
made in this run.

Not run
-------

No ATPG patterns and no capture simulation. The formal covers of the
hold-buffer sites were not rerun (undecided at 1,500 s before). The density
of metal fill is not checked by sign-off, and the block has no fill beyond
the filler cells.
