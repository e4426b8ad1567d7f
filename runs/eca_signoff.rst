First sign-off of both routed levels
====================================

Partition
---------

``make BUILD=build/p3 gds-eca_port abstract-eca_port`` from the scripts of
commit 08a7488 (rows cut under the macros, extracted wire values in repair,
scan port buffers), then ``signoff run signoff/eca_port.toml`` (signoff 1.6d,
all checks and modes). Flow's own final report: setup -0.432 ns slow, hold
+0.050 ns slow, +0.042 ns fast.

.. code-block:: text

   SIGNOFF FAIL eca_port (not signed off): 22 passed; failed: drc, lvs;
     open: mutants, slack, clocks, electrical, record
   fail setup/func/slow_1p08V_125C: -0.52815 ns, u_sched/scale_shift[0]_reg/Q to
     update[0].u_lane/scaled_q[15]_reg/D; 7 of 5554 endpoints miss, by 1.376 ns in all
   fail slew/func/typ_1p20V_25C: 257.52 ps (at most 150), u_slot_track/write_data[38]_reg/CLK
   fail slew/func/slow_1p08V_125C: lane1.u_bank_ref1/macro.u_sram/B_BIST_ADDR[3] 0.6945 ns (at most 0.5952)
   drc, lvs: only "nothing fails under the pending row": both clean
   figures: synth_cells=27823 power_mw=51.884 setup_slack_ns=-0.52815 hold_slack_ns=0.046527

The pending rows for DRC and LVS were then removed and the others rewritten
with these figures. A second whole run with ``--record`` wrote the figures
to ``runs/signoff.csv``: 24 checks pass, open are mutants, slack, clocks and
electrical, and the record row was removed from the open items.

Top
---

``make gds-eca`` in ``build/top1`` from the scripts of commit 615e45f, on the
partition views, GDS and chain definition of the ecd2bff build: global route
without overflow, detailed route 0 violations, 0 antenna violations, flow's
own final report setup -2.153 ns slow (flow mode, shift and reset bypass
paths at speed), hold -0.236 ns. Utilization 70.5% of the core, partitions
included; 19,676 cells.

Sign-off's netlist of this database did not read: the tap-delay cells of the
top's clock and their nets had one name (``clk_top_delay_0_0``), which a
Verilog netlist cannot hold. ``flow/cts_top.tcl`` names the nets apart since
commit 68d1dc4; for this run the six nets were renamed in a copy of the
final database the same way, and nothing else changed. The run used a
scratch copy of ``signoff/eca.toml`` whose files point at that build. DRC and
LVS ran apart from the other checks.

Open items found, each now in ``signoff/pending``:

- setup -1.83 ns at the slow corner in func (192 endpoints), in the power
  datapath (``u_power/shifted_carry`` to ``out_power``) now spread over two
  columns;
- recovery -1.52 ns from ``rst_n`` to the reset synchronizer: the 7.3 ns
  bound counts from the mean clock arrival (about 3.7 ns at the top);
- hold -0.15 ns from ``scan_in[8]`` to ``u_port2``; in scan shift, hold
  -1.89 ns from ``u_ahb/request_reg`` to its synchronizer, since clk and hclk
  are timed together there and the flow's mode does not time them so, and
  ``scan_out[6]`` output hold -0.36 ns;
- port skew 0.53 ns on two coefficient pipeline registers (limit 0.5);
- fanout 16 on the tck tree's root buffer (limit 8);
- one VDD to VSS short on Metal5 at (87.1, 11.3) um in the router's trace,
  and one in LVS at ``fanout11625`` (1969.68, 652.05) um;
- static IR drop 1.55% on VSS and 1.47% on VDD (limit 1% at the top);
- the final netlist fails the bench's test=resets (seeds 2 and 3) and
  test=test_mode on the hold buffer's order assertion inside the
  partitions, where the synthesized netlist passes;
- the hresetn synchronizer's first stage in ``u_ahb`` also feeds
  ``ahb_hreadyout`` and 35 read-data registers in the final netlist.

Two findings were fixed in the configuration and the SDC and checked with
``--only crossings,sdc,constrained,exceptions,slack,clocks``: the chain that
ends on bus-interface flops drives ``scan_out[6]`` from hclk, which capture
mode listed as a crossing (now an entry of scheme other for capture), and
the scan outputs in shift counted from the clock pin where the
specification's budgets count from the mean arrival. The reset bound of the
run in ``runs/eca_columns.rst`` (grt d) exceeded the longest
``set_max_delay`` of the specification and was set back to 7.3 ns.

Not run on the routed top: the project's own flat timing, clock, IR, scan
chain and scan shift checks.
