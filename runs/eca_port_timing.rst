Partition timing after routing
==============================

The whole sign-off run on the partition made from ecd2bff read setup
-3.07 ns at the slow corner in func (356 endpoints), while global route had
read -0.58 ns. Causes found, from the extracted SPEF and the routed
database of that build:

1. The wire estimates read about half of Metal5's capacitance. The
   platform's RC settings give Metal5 0.086 fF/um; a fit of the extracted
   SPEF against routed lengths gives 0.195 fF/um (Metal2 0.138, Metal3
   0.163, Metal4 0.156). The nets between bands run on Metal4 and Metal5
   through the east column: net ``_091_`` follows its guide (1,421 um routed,
   1,426 um guided) but was estimated at 162 fF and extracted at 277 fF.
   Sign-off also scales extracted capacitance by 1.12 at the slow corner
   (0.88 at the fast one), which the flow did not model.
2. Repair at the clock tree stage saw nets drawn straight over the macros;
   their column repeaters came only at global route, which opened at
   -4.86 ns where the tree stage had read -0.47 ns.
3. Clock nets that cross a macro got 4x repeaters after the tree was
   balanced (``route_repeater_619166``: 296 fF, 0.56 ns, 0.48 ns slew),
   0.4 to 0.6 ns on some branches: the skew, the clock-pin slew and hold
   misses that repair never saw.
4. ``scan_in[0]`` went straight to its entry latch, clocked 0.45 ns after the
   mean arrival; ``scan_out`` came from a 1x latch over about 1 mm.

Changes: extracted layer values per corner, scaled as sign-off scales them,
in the tree, global-route and hold stages; tree nets across a macro get a
16x column repeater right after the tree is built, and signal nets get
theirs before setup repair; ``repair_design`` keeps 20% margin on slew and
capacitance at global route (the SRAM pins' typical-corner slew limit is
20% below the slow corner's); a port buffer on each ``scan_in`` with a delay
cell beside the entry cell, and an 8x buffer after each exit latch; the
extraction also writes corner-scaled SPEF copies for the hold stage.

The ABC script with the delay target ({D}) was tried on synthesis alone:
area fell 2.6% but ABC's worst module delay rose from 12.3 to 15.5 ns, so
``flow/synth.tcl`` is unchanged.

Figures: ``make final-eca_port`` from commit 7f39d7f with these scripts (24
minutes, 6 threads, 0 router and 0 antenna violations), then ``signoff run``
with ``--only timing`` on that build (signoff 1.6d).

.. list-table::
   :header-rows: 1

   * - figure
     - ecd2bff, whole run
     - with the changes
   * - setup, func, slow
     - -3.07 ns, 356 endpoints
     - -0.737 ns, 101 endpoints, 24.6 ns in all
   * - scan_out[0], scan_shift setup
     - -0.23 ns
     - +0.41 ns
   * - hold slow / typical / fast
     - -0.39 / -0.24 / -0.15 ns
     - +0.070 / +0.129 / +0.035 ns
   * - pins over slew / capacitance limits, slow
     - 32 / 3
     - 0 / 0
   * - clock-pin slew, typical
     - 314 ps on 2 pins
     - 262 ps on 1 pin
   * - clock skew (sign-off's figure)
     - 1.02 ns
     - 0.68 ns; port skew 0.24 ns
   * - flow's own final report, slow setup / hold
     - -2.362 / -0.425 ns
     - -0.460 / +0.019 ns

Still open: the worst path is ``flush_reg`` through ``u_err_queue`` and two
1x buffers sized before routing, each driving 130 to 160 fF, to a hold
buffer's write address; repair at global route also stops (RSZ-0062) on the
scheduler's carry chains that feed the lane band through the column. The
final stage still reads the unscaled SPEF, so its own figure is about
0.3 ns better than sign-off's. The flat skew check and the scan shift
simulation were not run on this build.
