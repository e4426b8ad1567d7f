Top placement by partition column
=================================

Each scan chain runs through its partition's segment, leaves at the
partition's south edge and continues through a top segment directly below
that partition, with no hop over 150 um and all 16 chains equal within 5%.
The first top placement (run r5 in ``runs/placement.rst``) gathered the top's
logic at the west end, where the reference enters: of 3,134 scanned top flops
2,047 stood below ``u_port0`` and 103 below ``u_port2``. The chains then
ranged from 667 to 967 cells with 13 hops over 150 um, and the bus slave's
flops stood in the north margin, 1,500 um from the strip.

Runs, each from make on the partition built from ecd2bff (its views and
chain definition), at the slow corner in the flow's mode, which times shift
and reset bypass paths at speed as well:

- **c, fences.** The scan flops were cut by x into four equal runs and fenced
  (``odb`` regions) into the strip below their partitions, then placed
  again. The placer spread each run evenly over its fence and packed the
  unfenced logic against the partitions: repair added 28,588 buffers and the
  placed WNS was -109.6 ns. The timing-driven pass had also stopped once on
  ``RSZ-2008`` ("wire step options empty") on a net that reached all four
  columns. Abandoned.
- **d, spreading.** After global placement every strip cell moves in x
  through the scan flops' distribution (``flow/place_columns.tcl``), so each
  column holds a quarter of them and the west-to-east order stays; the
  legalizer takes it from there. Columns held 783, 784, 785 and 770 scan
  flops. Eight flops that global placement had left over a partition were
  legalized into the north margin and gave hops of 1,548 um.
- **grt c.** Cells left over a partition or in the north margin (all but the
  TAP's) are lowered into the strip and keep their x, so the bus slave stands
  below its pins over the middle channel. Three faults found on the way were
  fixed: the coefficient pins had gathered within 70 um of the east edge
  below the partitions (global-route overflow there in run b) and are now
  spread evenly over the strip's part of the edge; the grid had given every
  strap end at the die edge a supply pin, and only the six taps stay; the
  tap delay of the top's clock matched registers to quarters by name, which
  missed every register with brackets in its name, so quarter 0 had no delay
  (``sta_to_db_inst`` now). Global route had no overflow.
- **grt d.** The timing-driven global placement keeps the buffers of its
  repair; moved with their cells they became chains of 1x buffers across
  the columns (-3.2 ns in func at global route), so they are removed after
  the move (2,036) and placement repair buffers the spread nets afresh. This
  run also bounded the reset pins from the pin (7.3 ns plus the mean clock
  arrival and the input budget, since their input delay counts from the mean
  arrival and ``-ignore_clock_latency`` does not remove it); sign-off then
  failed that bound against the specification's longest ``set_max_delay``
  of 7.3 ns, so the SDC went back to 7.3 ns and the miss is open
  (``runs/eca_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - scan flops per column
     - hops over 150 um
     - overflow
     - setup slow, flow mode (ns)
     - hold slow / fast (ns)
   * - r5
     - 2,047 / 652 / 103 / 332
     - 13
     - 25 (run b)
     - -4.659 (run b, before repair)
     - -0.384 / -0.935
   * - grt c
     - 754 / 852 / 775 / 753
     - 2
     - 0
     - -3.718
     - +0.085 / -0.104
   * - grt d
     - 754 / 852 / 775 / 753
     - 2 (chain 6: 383 um, chain 14: 182 um)
     - 0
     - -3.813
     - +0.071 / -0.107

In run grt d the functional mode alone, timed on the global routes at the
slow corner, reads -2.72 ns (TNS -234 ns). The worst paths are in the power
and step datapaths (``u_power/out_power``, ``u_step`` divisors), whose
adders now span more of the strip; the flow-mode figure adds the shift and
reset bypass paths at speed. The top's scan chain check, scan shift
simulation and sign-off were not run on these databases. The partition views
used here are those of the ecd2bff build, not of the partition rebuilt with
the fixes of ``runs/eca_port_drc.rst`` and ``runs/eca_port_timing.rst``.
