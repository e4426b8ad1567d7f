Partition: flow slew target, repair after the diodes, and the ECO stage
=======================================================================

Build
-----

``make gds-eca_port abstract-eca_port`` from commit 707b0da (a scratch
checkout of it), then the ECO and final stages from commit c9c15a3 on that
routed database (``make ... -o build/eca_port/5_route.odb``, so the stages
up to the detailed route stay those of 707b0da). Changes over the build of
08a7488:

- the flow's mode buffers every net above 0.75 ns of slew (an
  ``sg13g2_xor2_1`` in the scheduler drove 135 fF with 1.74 ns of slew on the
  worst setup path of the previous run);
- slew and capacitance are repaired again after the antenna diodes (four
  diodes on one SRAM BIST address net had taken its slew to 0.69 ns against
  the SRAM's 0.595);
- the ECO stage (``flow/route_hold.tcl``, stage 5_2_hold): a register more
  than 150 um from its clock driver gets a buffer beside it, then hold is
  repaired on the extracted, scaled parasitics with 0.02 ns of margin, and
  only the nets of new or moved cells are routed again.

Results
-------

Before the ECO (whole sign-off run on the 707b0da database): setup met in
every mode, the SRAM pin slews within their limits; open were hold
-0.004 ns at the fast corner on one scan path
(``u_slot_track/step_table[475]`` to ``newest_slot[76]``) and two clock
pins at 204 ps at the typical corner (limit 150), such as
``hold[1].u_hold_buffer/entry_data[56]_reg`` on a tree repeater's net
550 um away.

ECO: 8 clock-sink buffers (268 to 679 um from their drivers), 84 nets
routed again, 0 router and 0 antenna violations. The flow's report on the
scaled parasitics: setup met at both corners, hold +0.070 ns slow,
+0.042 ns fast.

Whole sign-off run after the ECO (``signoff run signoff/eca_port.toml``,
signoff 1.6d):

.. code-block:: text

   SIGNOFF FAIL eca_port (not signed off): 25 passed; failed: slack, clocks,
     record; open: mutants
   slack, clocks: only "nothing fails under the pending row"
   record: cell_area_um2, setup_slack_ns and wire_length_um moved from the
     recorded figures
   mutants: 21 of 30 caught (26 needed)
   drc 736 s clean, lvs clean, gatesim 24 of 24
   figures: synth_cells=27823 cell_area_um2=4.6189e+05 wire_length_um=1.8588e+06
     power_mw=52.726 setup_slack_ns=0 hold_slack_ns=0.037908

The slack and clocks rows were then removed from the open items.
