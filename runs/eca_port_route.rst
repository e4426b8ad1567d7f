Partition detailed route and final timing
=========================================

Detailed routing of the partition (run e of the global route) converged on
four threads in 21 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8171.
   [INFO DRT-0199]   Number of violations = 2449.
   [INFO DRT-0199]   Number of violations = 2232.
   [INFO DRT-0199]   Number of violations = 80.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 1 net violations.

One antenna violation got a diode, and the net's second routing ended with
no violation (136, 4, 3, 0). ``check_antennas`` found nothing after it.
Peak memory was 4.2 GB.

Extracted inside the final session, the partition first read as passing
setup with hold failing at the SRAM address and data inputs:

.. code-block:: text

   slow   setup slack    0.969 tns      0.000   hold slack   -0.531
   fast   setup slack    1.752 tns      0.000   hold slack   -0.238

   u_sched/coef_write_address[3]_reg/Q   1.279
   lane1.u_bank_coef1/macro.u_sram/B_ADDR[3]   1.417 data arrival
   library hold time                     0.809
   slack (VIOLATED)                     -0.524

The SRAM's hold time is 0.8 ns at the slow corner. Repair on the global
routes had left 0.13 ns of hold slack there, but the estimated wires read
slower than the extracted ones on this kit (setup improved by 1.55 ns from
global route to extraction), so short data paths lose that margin once
routed. The clock tree also reads faster extracted: the slow view's clock
tree paths are 0.88 to 1.23 ns against 1.51 to 1.95 ns estimated after the
tree, and the top's tap delays follow the view.

Those figures were wrong. Extraction inside a session with two corners
defined, and in a session that then routes again, misled the timer and
left non-orthogonal patches that stopped the router (DRT-1010). The flow
now extracts in a session of its own (``extract.tcl``) and reads the SPEF
back at both corners. The same wires then read:

.. code-block:: text

   slow   setup slack   -2.737 tns   -174.788   hold slack   -0.023
   fast   setup slack    1.398 tns      0.000   hold slack   -0.095

   u_slot_track/write_slot[0]_reg/Q ... _150_/Y (sg13g2_nand2_1) 0.278 pF 2.250 ns
   ... hold[1].u_hold_buffer/write_data[11]_reg/D   slack -2.737

The failing paths run from the control band to the reference read band,
1.2 mm through the east column, on nets that repair at global route had
left on small drivers. A repair on the read-back SPEF (``route_hold.tcl``:
repair_design, setup and hold repair, incremental global and detailed
routing of every net of a new or moved cell) gave -0.886 ns with the
repaired nets estimated, but -4.840 ns once those 1,746 nets were routed
and extracted, and its antenna round stopped on congested guides
(DRT-0352). The final stage therefore starts from the detailed route, and
the repair stays a separate target (``make hold-eca_port``) until the new
buffers are kept out of the macros' shadow as the column repeaters are.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow / fast (ns)
     - hold slow / fast (ns)
     - router violations
   * - global route, estimated
     - -0.582 / 1.275
     - 0.132 / -0.000
     - 
   * - final, extracted in session (wrong)
     - 0.969 / 1.752
     - -0.531 / -0.238
     - 0
   * - final, SPEF read back
     - -2.737 / 1.398
     - -0.023 / -0.095
     - 0
   * - repair on SPEF, routed and extracted
     - -4.840 / 1.491
     - 0.008 / -0.167
     - 0 (20 antenna violations)
