Own checks: four-state reset, BIST on the final netlist, flat IR drop
======================================================================

Three targets are not measured by the sign-off command: no control output
may be unknown after reset in a four-state simulation, memory BIST must pass
on all macros in simulation of the final netlist, and the static IR drop of
both levels together must stay within 2% per rail at 1.25 times the heavier
of full-load adaptation and all-memory BIST. The scripts are in ``checks/``
and the targets in ``checks/own2.mk`` (``check-fourstate``,
``check-bist-netlist``, ``check-ir``, ``check-own2-bad``).

The runs below were made at commit 4f8bd18 (RTL, ``tb/eca_mem_pkg.sv`` and
``tb/eca_sram_model.sv`` as committed, flow scripts as commit ecd2bff holds them). The partition's final stage was written at 07:53 from
``5_route.odb`` (sha256 32f6cee...): ``6_final.v`` sha256 9046dc68...,
``6_final.odb`` ded15ec9.... An earlier export of the same ``5_route.odb``
by the sign-off run gave the same results. The top was not routed, so its
final database and netlist did not exist.

Four-state reset simulation
---------------------------

Icarus 13 can't read all of the RTL (packed array parameters in
``eca_step``, enum-typed conditional expressions in ``eca_ahb`` and
``eca_tap_ctrl``). Yosys therefore elaborates ``eca`` with ``read_slang`` and
``proc`` only, and Icarus (``-g2012``) simulates the result. An unknown
select then gives an unknown result, where an RTL ``if`` would take its else
branch, so the run is stricter than the RTL's own semantics. The clock gate
``sg13g2_slgcp_1`` is modelled in ``checks/fourstate.sv`` from its Liberty
statetable (the enables pass while CLK is low, GCLK = CLK & state), because
the kit's model drives its delayed nets only from a specify block.

The bench drives every input to a known value and asserts ``rst_n``,
``hresetn`` and ``trst_n`` together for 20 clk cycles. From the first clk
falling edge after assertion to the end (about 900 clk cycles) it judges
``err<p>_ready``, ``coef<p>_valid`` and ``scan_out`` at every clk falling
edge, ``ahb_hreadyout`` and ``ahb_hresp`` at every hclk falling edge,
``tdo`` at every tck rising edge, ``coef<p>_data`` and ``coef<p>_addr``
while valid is 1, and ``ahb_hrdata`` at the end of each read. After release
errors are offered on every port with CTRL at its reset value for 300
cycles, so the clears stream and the samples are discarded. Then CTRL is
written to 0xF, ID is read, IDCODE is shifted out of the TAP and the ports
adapt for 300 cycles. The kit's SRAM model starts with unknown contents, so
an unwritten reference slot that reached a coefficient would show.

.. list-table::
   :header-rows: 1

   * - SRAM model
     - pin checks
     - coefficient pairs judged
     - errors accepted
     - unknown outputs
     - result
   * - kit (unknown contents)
     - 4,396
     - 3,228
     - 520
     - 0
     - pass
   * - project (``tb/eca_sram_model.sv``)
     - 4,396
     - 3,228
     - 520
     - 0
     - pass

Icarus reads the project's SRAM model, package included. Each run takes
about 3 s.

Bad input: a copy of the RTL with ``adapt_en <= '0;`` removed from the reset
branch of ``eca_ahb_regs``. The check fails once the clears end::

  FOURSTATE FAIL 2081 ns: err_ready, port 0 unknown

Memory BIST on the final netlist
--------------------------------

``checks/bist_netlist.py`` writes a model of each standard cell that the
netlists use from the slow Liberty: functions as continuous assignments,
``ff`` groups as flops with a 50 ps clock-to-Q, and the clock gate from its
statetable. The delay keeps every flop behind the zero-delay clock tree
sampling before any Q moves. The macros are the project's SRAM model, whose
stuck-bit switch (``tb/eca_mem_pkg.sv``) serves the fault runs.

At the partition the bench drives ``bist_cmd`` as the top's sequencer
broadcasts it, one command a cycle: the March C- elements any(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0), any(r0), 2,560 commands with the
expected bit on each read, then eight drain cycles. At the top the run goes
through the TAP: IR 1000, an update with bit 0 set, 450 tck cycles in
Run-Test/Idle, then a capture of done, pass and the fail map. The top's
final netlist did not exist, so the top is its RTL elaborated as above, with
all four partitions from the final netlist (16 macros).

.. list-table::
   :header-rows: 1

   * - run
     - fault
     - result
   * - partition, clean
     - none
     - bist_fail 0000
   * - partition
     - data bit 17 of coef0 stuck at 0
     - bist_fail 0001
   * - partition
     - bit 17 of coef1
     - bist_fail 0010
   * - partition
     - bit 17 of ref0
     - bist_fail 0100
   * - partition
     - bit 17 of ref1
     - bist_fail 1000
   * - TAP at the top, clean
     - none
     - done 1, pass 1, fail map 0000
   * - TAP at the top
     - bit 9 of ``u_port2`` ref1
     - done 1, pass 0, fail map 0800

Every fault matched exactly one macro. The whole check takes about 2.5
minutes (the two TAP runs about 70 s each, beside the partition's).

Bad input: a copy of the partition netlist with ``B_BIST_WEN`` of the coef1
macro tied low, so coef1 keeps its power-up contents::

  clean: BIST_NETLIST FAIL bist_fail 0010, expected 0000
  tap_clean: BIST_NETLIST FAIL pass 0 fail map 2222, expected 0000

Static IR drop
--------------

The supply is the slow corner's 1.08 V, the corner of the sign-off power
figures, and the drop is given in % of it. Layer resistances are the kit's
(tech LEF). Both levels are solved with ``analyze_power_grid``.

Loads. The partition's workload power is the sign-off power table of its
final database, 50.555 mW (19.710 mW in the four macros). For BIST each
macro does one access every cycle, taken as a write, the dearer access:
28.0075 pJ (slow Liberty, ``B_BIST_CLK`` with MEN and WEN) x 136.53 MHz =
3.824 mW a macro, 15.296 mW for four. With the logic at its workload power,
which overstates it since the partition is held during a run, BIST comes to
30.845 + 15.296 = 46.14 mW (estimate). Each instance draws the heavier of
its two loads, and every macro's workload power (3.95 to 5.90 mW) is above
its BIST power, so the load is the workload: 1.25 x 50.555 = 63.19 mW per
partition. At the top each partition draws 63.19 mW at its supply pins and
the top's cells draw an estimate from the slow Liberty at an activity of 0.2
per cycle, without parasitics: 30.79 mW, 38.49 mW scaled. The top's total
is 291.26 mW.

Feeds. The partition is fed at its TopMetal1 stubs at both ends of its
straps. The top is fed at the six taps per rail, found in the database as
the supply pins that reach from the die edge to the core on TopMetal1
(VDD at x = 784, 2187 and 3730 um, VSS at 714, 2257 and 3800 um, on the
south and north edges).

.. list-table::
   :header-rows: 1

   * - rail
     - partition
     - top, worst node
     - top, at a partition's pins
     - sum
     - limits
   * - VDD
     - 6.04 mV, 0.559%
     - 17.55 mV, 1.625%
     - 1.623%
     - 2.18%
     - 0.75%, 1.25%, 2%
   * - VSS
     - 8.27 mV, 0.766%
     - 20.72 mV, 1.919%
     - 1.878%
     - 2.64%
     - 0.75%, 1.25%, 2%

The top figures rest on an estimated power for the top's cells and come
from ``4_cts.odb``, not a final database, so they are estimates. The sum is
the top's drop at a partition's pins plus the partition's own worst drop.
The solver draws a block instance's current at one node joined to all of its
supply pins, so the partition's north and south stubs are tied together
there without the resistance of its straps.

Both rails miss the 2% budget, by 0.18 and 0.64 points, and the top misses
its 1.25% share on both. The partition's VSS misses its 0.75% share (0.61%
at 1.0 times the workload in sign-off, against 0.6%), at a repeater in
``hold[0].u_hold_buffer`` at (720, 930) um. The worst top nodes are in the
strip between the south taps, in ``u_bcast`` at (2547, 624) um for VDD and
in ``u_coef_pipe1`` at (1495, 635) um for VSS.

The check also fails on ``4_cts.odb`` because 1,471 of the top's cells
(buffers, inverters and delay cells added after the grid, such as
``input8408``) have supply pins on no net, so their current is left out. Each run of a rail takes about 30 s.

Bad input: the partition fed from its south stubs only::

  IR_FLAT FAIL VDD partition 1.375 % over its share of 0.75 %

Not run
-------

- BIST and IR on the top's final netlist and database, which did not exist.
  The BIST run through the TAP used the top's RTL.
- IR with the partition's grid merged into the top. The sum of the two
  levels stands in for it.
- A separate IR run under the BIST load, which is below the workload on
  every instance.
- The top's workload power. Its cells are an estimate.
