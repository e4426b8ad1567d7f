Own checks: flat timing, clock tree and area targets
====================================================

Three targets of the specification are not measured by the sign-off command:
timing across the hierarchy, clk insertion and skew measured flat, and the
area targets (partition utilization, channels between partitions, hold
buffer share). We check them with our own scripts in ``checks/``, driven by
``checks/checks.mk``:

- ``flat_timing.tcl`` and ``clock_tree.tcl`` run in sta, one session for
  each mode and corner, on the final netlists linked through the hierarchy
  (the partition's netlist serves all four instances) with each level's
  extracted parasitics, a partition's under ``-path u_port<p>``. Both share
  the loader ``flat_design.tcl``.
- ``area_targets.tcl`` runs in openroad on each level's final database.

At the top the partitions are read from their own final netlist and SPEF,
so paths that cross the partition boundary are timed through real cells and
wires, which the partition's timing view hides.

Partition alone
---------------

The top was not routed when these runs were made, so every check ran on the
partition alone (``make -f Makefile -f checks/checks.mk OWN_LEVEL=eca_port
-j2 -k check-flat-timing check-clock-tree check-area``). Database: the
partition's final stage written from ``5_route`` (``6_final.odb`` md5
3755707..., ``6_final.v`` 07a1ebf..., ``6_final.spef`` 23f9e73...), at
commit 4f8bd18 with the flow scripts that commit ecd2bff holds.

Flat timing, worst slack in ns:

============  ===========  ==========  ===========  ==========
mode          setup slow   hold slow   setup fast   hold fast
============  ===========  ==========  ===========  ==========
func          -2.737       -0.023      1.408        -0.095
scan_shift    28.959       0.051       31.278       0.000
scan_capture  -2.737       0.051       1.408        0.000
mbist         -2.737       -0.023      1.408        -0.095
============  ===========  ==========  ===========  ==========

The slow figures equal those of the flow's own final report (-2.737 and
-0.023). Fast setup reads 1.408 against the flow's 1.398, because the flow
loads both corners in one session. The worst setup path ends at
``hold[1].u_hold_buffer/write_data[11]_reg/D``.

Clock tree (the same in all four modes, 2,591 sinks of which 16 are macro
clock pins):

=================  ========  ========  =====
figure             slow      fast      limit
=================  ========  ========  =====
insertion (ns)     2.353     1.132     5.1
skew (ns)          0.952     0.483     0.7
clock pin slew     498 ps    298 ps    none
=================  ========  ========  =====

The latest sink is ``hold[0].u_hold_buffer/entry_data[15]_reg/CLK``, the
earliest ``update[0].u_lane/result[27]_reg/CLK`` (1.400 ns). Skew inside the
partition alone is already over the limit at the slow corner, so the flat
figure can only be worse. The worst slew is at the input of
``clkbuf_leaf_68_clk_root``. Neither ``constraints/eca_port.sdc`` nor
``constraints/eca.sdc`` sets ``set_max_transition -clock_path``, so the slew
is reported and not judged.

Area targets:

=====================  ====================================  ======
target                 measured                              result
=====================  ====================================  ======
utilization 52%        50.9% (447,072 um2 of cells and       pass
                       385,067 um2 of macros over
                       1,633,405 um2 of core)
hold buffers under 8%  174 cells, 2,841 um2, 0.64%           pass
=====================  ====================================  ======

Top
---

``build/eca/6_final.*`` did not exist, so at ``OWN_LEVEL=eca`` (the default)
all 16 sessions and the top's area run fail with ``TOP_NETLIST
build/eca/6_final.v does not exist`` and ``build/eca/6_final.odb does not
exist``. Flat timing, flat insertion and skew, the channels and the top's
hold buffer share are therefore not yet measured.

As a trial of the scripts only, the top's clock tree database (``4_cts``)
was written as a netlist and linked with the routed partition. The top's own
wires had no parasitics there (19,397 of 146,543 drivers), so the figures
below are early and optimistic:

- insertion 3.363 ns, skew 2.074 ns at slow in func. The earliest sink is
  ``u_ahb/u_regs/acknowledge_reg/CLK`` (1.290 ns), the latest in
  ``u_port1``.
- hold -0.369 ns at slow in func, from ``u_bcast/beat_pair[2]_reg`` into
  ``u_port1/u_slot_track/input_pair[2]_reg``: the top's broadcast register is
  clocked at 1.73 ns and the partition register at 2.94 ns.
- hold -0.732 ns at slow in scan_shift, from ``u_ahb/held_write_reg`` (hclk
  at 0.51 ns) to ``u_ahb/u_regs/clear_req[2]_reg`` (clk at 1.95 ns). The
  constraints time clk and hclk together only in scan shift, while the
  flow's own mode keeps them apart, so hold repair never sees these paths.
- channels 29.28 um three times and 51 hold buffers (0.23% of the top's
  cell area), on the clock tree database.

Bad inputs
----------

``make -f Makefile -f checks/checks.mk check-own-bad`` passed: each check
failed on a broken copy of the partition, on its own rule.

==============  =========================================  ==========================================================
check           bad input                                  printed
==============  =========================================  ==========================================================
flat timing     netlist with every hold buffer swapped     ``FAIL  hold  eca_port scan_shift fast WNS -0.123 ns,
                for ``sg13g2_buf_1``                       TNS -0.611 ns``
clock tree      netlist with every clock tree buffer       ``FAIL  insertion  eca_port func slow 5.843 ns at
                swapped for ``sg13g2_buf_1``               u_sched/scale_product_i[9]_reg/CLK (limit 5.1)``
area            database with 3,000 more delay cells       ``FAIL  hold_buffers  eca_port 3174 cells, 51830 um2,
                named as hold repair names them            10.45% of cell area (limit 8%)``
==============  =========================================  ==========================================================

The real partition already fails setup, func hold and skew, so each bad run
is held to a line that the real one does not print: hold in scan shift at
the fast corner falls from 0.000 to -0.123 ns, and insertion rises from
2.353 to 5.843 ns.

Not run
-------

- Every check of the top on its final layout (not routed yet).
- The typical corner. Only slow and fast are read, one per session.
- The flow's single extraction is read at both corners. The sign-off
  command extracts each corner with its own rules, so its slack can differ.
