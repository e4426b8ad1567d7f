ECA design plan
===============

ECA adapts the echo canceller coefficients of a four-port full-duplex cable
node in IHP SG13G2. Four identical partitions (``eca_port``, instances
``u_port0`` in the west to ``u_port3`` in the east) each serve one RF port with
32 subbands of 16 complex taps, adapted by normalized LMS. The top (``eca``)
takes in the downstream reference, computes the power and the step of each
sample and broadcasts both to the partitions. It also holds the AHB-Lite
registers, the TAP and the memory BIST sequencer. Ports, registers, formats
and ordering rules are given in the interface specification and are not
restated here.

Design
------

Top
~~~

- ``eca_ref_in`` registers each beat and gives it its subband pair and a 5-bit
  slot from a beat counter that starts when the clk domain leaves reset. The
  low four slot bits address the history. The fifth tells a sample from the
  one 16 sweeps older at the same address.
- ``eca_power`` updates the power of both subbands of a beat, and two
  ``eca_step`` units, one per sample, compute m and E from the new values. So
  each sample carries the step computed with it, whatever the timing.
- ``eca_bcast`` carries beats, slots, samples and steps, with the BIST hold
  and command, to the four partitions at equal depth. A beat on the reference
  pins in cycle c is on the beat ports of all partitions in cycle c + 10.
- ``eca_coef_pipe`` adds two register stages from each partition to the
  east-edge pins. ``eca_ahb``, ``eca_tap``, ``eca_bist`` and
  ``eca_test_ctrl`` are the control units.

Partition
~~~~~~~~~

- ``eca_err_queue`` is a two-entry valid/ready queue that stamps each sample.
- ``eca_sched`` takes one entry at a time, scales its error by the stamped
  step and issues the 16 taps as eight pairs on consecutive cycles. It holds
  the step table (one entry per subband, written in the same cycle as the
  beat's samples, whether they go to a bank or a hold buffer), the reference
  hold buffers, the coefficient clear and the hand-over to BIST.
- Two ``eca_lane`` units multiply the scaled error by the conjugate
  reference, round, and add to the coefficient with saturation. Lane 0 takes
  the even taps and lane 1 the odd taps.
- Four ``eca_bank`` wrappers (``coef0``, ``coef1``, ``ref0``, ``ref1``) each
  hold one ``RM_IHPSG13_2P_256x32_c2_bm_bist``. Port A reads, port B writes.
- ``eca_coef_out`` registers both words and their addresses onto the stream,
  and a BIST collar drives the macros' BIST ports.

``LANES`` is 2, which the 16 macros and the throughput require.

Stamp
~~~~~

In the first valid cycle t of an error sample the queue takes the newest slot
n of its subband s, and that sample's step, from the beats that were on the
beat ports in cycle t - 2 or earlier. Beats need those two cycles to reach the
history and the step table. With the broadcast depth of 10 cycles this gives
the pin rule of t - 12 in the interface specification. The stamp is taken
before the wait for ready, so a sample that waits across a beat of its
subband keeps its window.

Bank mapping
~~~~~~~~~~~~

- Tap k of subband s is in ``coef0`` (k even) or ``coef1`` (k odd) at address
  {s, k[3:1]}.
- Sample n of subband s is in reference bank s[0] xor n[0] at address
  {s, n[3:1]}. The two samples of a beat share a slot and differ in s[0], and
  the two taps of a pair read adjacent slots, so both the writes of a beat and
  the reads of a pair go to different banks (the reads through a 2x2 swap).

Each bank serves one read and one write per cycle, and no order of subbands
causes a bank conflict.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

With an idle engine the sample is accepted at edge A and is the queue head in
cycle A. Pair 7 is read from the reference banks at edge A + 1 and pair 0 at
edge A + 8. The error is scaled in cycles A to A + 2 (multiply by m, then
shift, round and saturate) and is ready for the first multiply. For a pair read
at edge r:

======  =========================================================
edge    result registered
======  =========================================================
r + 1   reference data, beside the macro
r + 2   reference transport to the lanes and 2x2 swap
r + 3   first multiply stage (the coefficient is read at this edge)
r + 4   second multiply stage (coefficient data beside the macro)
r + 5   round, add and saturate
r + 6   partition output register and coefficient write
r + 7   first top stage
r + 8   second top stage, driving the east-edge pins
======  =========================================================

Pair 0 (r = A + 8) is sampled at the east edge by edge r + 9 = A + 17, the idle
latency. SRAM read data goes straight into a register because only about 1.5 ns
of the period is left after the macro's 5.3 ns clock to output at the slow
corner.

Throughput
~~~~~~~~~~

A round of 32 updates issues one pair per cycle and takes 256 cycles. No order
of subbands stalls issue, because the bank mapping has no conflicts, the
coefficient read-modify-write is shorter than the update spacing, and the
hold buffers keep reference writes off the read path. The worst order for
this logic, one subband 32 times, also takes 256 cycles. Each subband then
adapts on one sample in twelve.

Coefficient read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A coefficient is read at edge r + 3 and written back at r + 6, three cycles
later. Updates of one subband are eight cycles apart, so the next read of a
word comes five cycles after its write. No write in flight can match a read,
and the add stage has neither an address compare nor a forwarding path. An RTL
assertion checks that no coefficient bank sees a read and a write of one
address in the same cycle.

Reference window protection
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A window stamped n reads slots n - 15 to n. Samples n + 1 and n + 2 of the
same subband go to the addresses of n - 15 and n - 14, which pair 7 reads.
Pair 7 is issued first.

- A sample still needed by a pending window (the stamp of the sample
  presented, either queue entry, or the update issuing) is protected from the
  stamp until the cycle after its last read.
- A beat that would overwrite a protected sample goes into the bank's hold
  buffer. It is written to the bank after that read, in a cycle without a
  beat.
- A held sample is forwarded only to reads whose stamped window contains it.
  Old and new samples share an address, so the compare uses the subband and
  the full 5-bit slot (modulo 32).

Depth. From its first valid cycle to the read of pair 7 a window waits at
most for the update issuing, two queue entries and the ready latency, about
27 cycles. Samples of one subband are at least 21 cycles apart (16 beats at
three in four cycles), and sample n + 2 can't arrive until about 40 cycles
after the stamp, so a window holds at most one write. Four pending windows
can put four writes into one bank, and one more can wait there for a cycle
without a beat, which comes at least once in four cycles. The depth is
therefore five entries per bank, and an RTL assertion checks that no buffer
overflows. Longer waits can't protect anything: during a software clear the
port accepts and discards samples, and during a restart after reset or BIST
fewer than 16 samples of a subband exist, so no write reaches a sample that
a window still needs.

Restart
~~~~~~~

After a clk-domain reset, a BIST run or test mode, the history is empty. The
partition counts sweeps since the restart and reads a slot not written since
then as zero. The coefficient clear writes zeros through port B and streams
them with their addresses, so the echo filter is cleared with the banks. A
BIST run takes the macros at once, and the partition drops its work and
restarts when the run ends.

Clocks, resets and modes
------------------------

=====  =====  =========  ========  ==========================================
clock  pin    period     in shift  contents
=====  =====  =========  ========  ==========================================
clk    west   7.3244 ns  40 ns     partitions, top datapath, configuration,
                                   BIST and test-mode sequencers
hclk   north  10 ns      40 ns     AHB-Lite slave
tck    north  50 ns      50 ns     TAP controller and its registers
=====  =====  =========  ========  ==========================================

The three clocks are asynchronous to each other. Each crossing is a level, a
toggle or a request and acknowledge pair passed through ``eca_sync``, and
multi-bit status is read in the other domain only while it is stable.

============  =======  ===============================  ============
reset of      pin      release                          in test mode
============  =======  ===============================  ============
clk domain    rst_n    synchronizer, sequencer hold     rst_n pin
hclk domain   hresetn  direct, sequencer hold           hresetn pin
test logic    trst_n   synchronizer in clk              rst_n pin 
TAP           trst_n   direct                           trst_n pin
============  =======  ===============================  ============

Synchronizers have two stages. In test mode each scanned flop takes its reset
from the pin through a mux after the synchronizer, so no scanned flop can
reset a chain during shift. The TAP needs no synchronizer, because TMS is 1
around the release and the controller stays in Test-Logic-Reset whichever
edge first sees it.

============  ==============================================================
mode          test controls
============  ==============================================================
func          test_mode 0, BIST idle
scan_shift    test_mode 1, done 1, scan_en free, shift periods
scan_capture  test_mode 1, scan_en 0, clocks at speed
mbist         test_mode 0, BIST running, clocks at speed
============  ==============================================================

Floorplan
---------

Size
~~~~

Utilization is standard cells plus macros over the partition core on the
final layout, and is set to 52%.

- Macros: 4 x 702.83 um x 136.97 um = 385,067 um2.
- Standard cells: 386,003 um2 after synthesis and the scan swap (the first
  synthesis with LANES = 2, buffers from mapping removed), grown by 1.20 for
  the clock tree, timing repair and hold buffers: 463,200 um2.
- Core: (463,200 + 385,067) / 0.52 = 1,631,300 um2, which at 1.4:1 is about
  1,078 um wide and 1,516 um tall. The flow rounds it to rows and sites:
  1,077.60 um by 1,515.78 um, in a die of 1,092.96 um by 1,530.90 um.
- Block width: 4,500 um, with the partitions 1,122.24 um apart, which leaves
  29.28 um channels and about 20 um west and east margins.
- Block height: 4,500 / 2 = 2,249.1 um on the row grid.
- North margin: 60.48 um, for the supply buses that feed the north ends of
  the partition straps and for the TAP beside its pins.
- South strip: 657.72 um.

Before synthesis the plan assumed 350,000 um2 of cells and a 1,005 um by
1,407 um partition. Synthesis gave about 10% more, mostly the hold buffers
and the slot tracker, so every outline above grew with it.

The outline, not the logic, sets the strip's height. The top's own 13,300
synthesized cells take about 245,000 um2, under 9% of the strip's 2.96 mm2, which leaves room for the clock trunk, the
broadcast repeaters and the coefficient pipelines.

Partition bands
~~~~~~~~~~~~~~~

The macros have all signal pins on one long edge in Metal2, facing south in
orientation R0. They lie flat against the partition's west edge, which leaves
an east column of about 300 um for the traffic between bands and the clock
root.

====================  ============  ===========================================
band, south to north  height        contents
====================  ============  ===========================================
control               about 200 um  queue, scheduler, step table, BIST collar,
                                    output registers
``coef1``             137 um        MX, pins facing north
lane band             shared        lanes, coefficient data registers
``coef0``             137 um        R0, pins facing south
``ref1``              137 um        MX, pins facing north
reference read band   shared        data registers, swap, hold buffers
``ref0``              137 um        R0, pins facing south
====================  ============  ===========================================

The lane band and the reference read band share the remaining 659 um, split
by their cell areas after the first synthesis. All partition pins are on the
south edge. The scan pins sit side by side in the middle of it, because ref0
keeps every flop at least 170 um from the north edge, and the top's lockup
latches must stand within a hop of the first and last flop of each segment.
The clock pin sits at the foot of the east column.

Top strip and block pins
~~~~~~~~~~~~~~~~~~~~~~~~

The placement follows the data flow from west to east, and the scan chains
follow the placement. ``eca_ref_in`` stands at the west pins. ``eca_power``
and the step units are one placed group beside it at the west end of the
strip (1,510 and 490 scanned flops, two thirds of the top's 3,134). The
broadcast taps each partition's south edge. Each coefficient pipeline spreads
over its partition's width in a 30 um band just below the partitions, and
``eca_ahb`` stands below its pins over the middle channel, with the test-mode
sequencer below it, since test mode reaches every partition. The clk domain's
reset synchronizers join the west group beside ``rst_n``, whose bound ends on
their reset pins. The TAP stays in the north margin beside its pins. ``flow/place_strip.tcl`` gives these units
inclusive regions, found by instance name, before global placement.

The coefficient pipelines are spread on purpose. Left to gather by their pins
they left two stretches of the strip, of about 250 um each, without a scan
flop, which no chain can cross within its hop limit.

=====  =========================  ====  ======================================
edge   signals                    pins  placement
=====  =========================  ====  ======================================
west   clk, rst_n, reference bus  51    strip's west end
south  error ports                124   below their partition
east   coefficient streams        332   strip's part of the east edge
north  AHB-Lite, TAP, scan        126   AHB-Lite over the middle channel,
                                        scan pins over the outer channels,
                                        TAP pins next to the TAP
=====  =========================  ====  ======================================

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for metal-only ECOs. A group is one row of
eight abutted cells, 29.76 um long and 112.5 um2 in area. Outputs are open.

=====  ===================  ===============================================
role   cell                 inputs
=====  ===================  ===============================================
tie0   ``sg13g2_tielo``     none; drives the eight inputs of the next four
nand2  ``sg13g2_nand2_1``   A, B on tie0
nor2   ``sg13g2_nor2_1``    A, B on tie0
inv    ``sg13g2_inv_1``     A on tie0
mux2   ``sg13g2_mux2_1``    A0, A1, S on tie0
tie1   ``sg13g2_tielo``     none; drives the seven inputs of the next two
a22oi  ``sg13g2_a22oi_1``   A1, A2, B1, B2 on tie1
flop   ``sg13g2_dfrbpq_1``  D, CLK, RESET_B on tie1
=====  ===================  ===============================================

Each tie stays within the Liberty's fanout limit of 8. The flop is held in
reset with its clock tied, so it is no clock sink and stays off the scan
chains, which take only ``sg13g2_sdfrbpq_1``. Sign-off's timing takes its
tied clock pin as a constant.

The groups make up about 0.5% of the partition's cell area and 1% of the
top's, as measured on the final layouts of release 1.0:

=========  ===========  ======  =========  ===========
level      cells (1.0)  groups  area       share (1.0)
=========  ===========  ======  =========  ===========
partition  469,166 um2  21      2,362 um2  0.50%
top        411,319 um2  37      4,162 um2  1.01%
=========  ===========  ======  =========  ===========

``flow/place_spares.tcl`` adds them before global placement, fixed and
dont_touch, so that placement, legalization, repair and buffer removal
leave them alone and no repair can take one. Their tie nets are dont_touch
as well, and the tie step of detailed placement passes them by. A group
takes rows of placed logic only, clear of every keep-out. The rows of a
level are cut into slices about as tall as the groups' spacing along a row,
and the middle row of each slice is taken. The groups stand at equal steps
along those rows laid end to end, so each row continues where the last one
stopped.

- In the partition this gives six rows about 250 um apart, with groups
  232 um apart: one row in the control band, two in the lane band, one in
  the reference read band and a group in the east column beside ref1 and
  beside ref0.
- In the top strip it gives two rows at y = 166 um and 491 um, with groups
  254 um apart and the second row offset by half a step.
- The TAP's tck logic lies 1.5 mm from the strip across channels without
  rows, so the top has two more groups. ``spare_tap`` stands in the middle
  of the TAP's region in the north margin (x = 3,357 um, y = 2,215 um), and
  ``spare_seq`` in the middle of the test-mode sequencer's region
  (2,235 um, 355 um).

The ECO flow finds the groups by name (integration notes, section Spare
cells).

Clock
~~~~~

The clk trunk is built by script from the west pin along the strip, with large
buffers about every 500 um on Metal4 and Metal5. It ends at the root of a
balanced H-tree to the four partition clock pins. These pins are 1,035 um
apart at the foot of each east column, so the root lies at their centre
(x of about 2,427 um), about 350 um east of the strip's centre, where both
levels of the H-tree are symmetric.

Inside a partition the tree is rooted at mid-height in the east column,
because the farthest sinks are the reference macros about 1.2 mm north of the
clock pin. The top's own sinks tap the H-tree at the depth of the partition
pins, through a delay equal to the partition's internal insertion taken from
its timing view. Insertion and skew are measured flat against the budgets.

The 0.7 ns of skew is shared out between the levels. A partition's own spread
adds to the spread between the partitions and the top's registers, so:

- Inside a partition, registers and macro clock pins together, the share is
  0.35 ns. The tree is built to 0.30 ns on placement estimates, since routing
  moved the first build's arrivals by up to 0.05 ns. After the builder and the
  column repeaters, each clock driver whose registers all run more than
  0.30 ns ahead of the latest register gets a buffer at its input, round by
  round (``flow/cts_port.tcl``). The first build, balanced by the builder
  alone, spread them over 0.61 ns: the lane band at 1.41 ns, the west ends of
  the I/O and read bands at 1.99 ns.
- The partitions' clock pins are balanced by the H-tree, so the four
  partitions' registers share one window of 0.35 ns.
- The top's registers take the remaining 0.35 ns. They are delayed to the
  partitions' mean register arrival, so that they fall inside the partitions'
  window, and may lie up to 0.175 ns either side of its middle.

Power
~~~~~

- A partition's grid is vertical TopMetal1 straps, about 70 um of width per
  rail across the partition, sized for a feed from both ends. Its supply pins
  are TopMetal1 stubs at the north and south ends of the straps, where the top
  joins them, so the partition's IR run sees the drop along the straps.
- Metal5 straps cross each SRAM and meet its Metal4 supply pins.
- The top grid uses Metal5 and TopMetal1 up to the block edge. TopMetal2 is
  left to the chip.
- Supply enters at six taps per rail, three on the north edge and three on the
  south edge. The top's IR run is fed at these points.
- The top continues every partition strap on TopMetal1 to both edges. Each
  tap strap widens into a comb of TopMetal1 fingers (at most 28 um each, the
  slit-free width) over the strip and the north margin, and horizontal
  Metal5 bus stripes 10 um wide at a 40 um pitch tie the straps together:
  the partition without a tap strap of its own on a rail is fed sideways
  through them. A bus stripe leaves a hole where the rails' via stacks of
  the other net pass through it.

The static IR budget is 2% at 1.25 times the heavier of full-load adaptation
and all-memory BIST. The top carries the current of all partitions from the
taps, so it gets the larger share, 1.25% against 0.75% for a partition. Static
drop is proportional to current and sign-off runs the workload at 1.0 times its
power, so the per-level limits are 1.25 / 1.25 = 1.0% and 0.75 / 1.25 = 0.6%. A
flat IR run of our own checks the sum from the six taps at 1.25 times the
heavier load.

Test
----

Scan
~~~~

Scan is mux-D with ``sg13g2_sdfrbpq_1`` in 16 chains, inserted after
synthesis by our script. Chain c runs as follows:

1. ``scan_in[c]`` enters at the north edge and runs down a channel to a lockup
   latch beside the scan inputs of the partition of port c div 4.
2. It runs through that partition's segment c mod 4, which begins and ends
   within a hop of the partition's scan pins on its south edge.
3. It leaves through a second lockup latch beside the partition's scan output.
4. It runs through the top flops that the chain plan gives it.
5. It ends on a rising-edge top flop that drives ``scan_out[c]``.

Ending on a latch would launch ``scan_out`` half a period late and miss its
budget. Lockup latches are ``sg13g2_dllrq_1`` (transparent while the clock is
low), at the top on each side of every partition segment, and at the one clk
to hclk boundary, where the 68 hclk flops form the tail of one chain. Because
the latches at the level crossings belong to the top, the partition's scan
ports meet rising-edge flops only, and its timing view is exact there. The
latch after a segment is clocked at the depth of the partition's clock pin,
so it closes before the partition's last flop launches. The latch before it
takes ``scan_in``, a port, and is clocked by the top's tree at the mean
arrival, to which port budgets count.

Chains are ordered by placement at each level with no hop over 150 um
(``flow/scan_order.py``). In the partition one path runs over all flops from
the scan pins and back to them, up the east column and down again, and is cut
into four runs of equal count. A segment whose run starts or ends away from
the pins reaches it through a corridor of flops taken from the other runs
(at most 135 um apart), and where the path itself jumps across a macro row,
flops that a run can spare are moved into the jump.

At the top the chain plan follows the placement. Two thirds of the top flops
stand at the west end, so the top segments can't lie below their partitions.
The top flops are ordered along the strip in bands of x and cut into 16 runs
of equal count, the chains taken in the order of their partitions from west
to east. A chain whose run lies away from its partition's scan output
reaches it through a corridor of flops taken from the runs on its way (the
fewest that keep each step within 135 um), and the runs are cut again around
the corridors until both settle. The hclk flops end the chain whose run lies
nearest them. Chain lengths are then equal within one flop. The TAP and the
test-mode sequencer are not scanned. Clock gates are ``sg13g2_slgcp_1``,
transparent in shift.

The tester drives ``scan_en`` as it drives ``scan_in``, valid 16 ns after the
clock's mean arrival, and changes it only in a dead cycle at the shift period,
between the last shift edge and the first capture edge and again between the
last capture edge and the next shift edge. Mode scan_shift therefore leaves
``scan_en`` free and times both changes at 40 ns to every scan flop, clock
gate and partition, and scan_capture holds it at 0.

Memory BIST
~~~~~~~~~~~

``eca_bist`` runs March C- on all 16 macros at once, writing through port B and
reading through port A, never both in one cycle. At 10 operations per address a
run is 10 x 256 = 2,560 cycles. One command per cycle reaches the collars
through the broadcast. Each collar compares read data when it returns and keeps
a sticky fail bit per macro. The same sequencer runs the zero pass (256 cycles)
of the test-mode sequence.

TAP and test mode
~~~~~~~~~~~~~~~~~

Scan exposes internal state (VLSI Test and Hardware Security, section
2.2.8.1), so only the TAP can change test mode. ``eca_test_ctrl`` runs the
sequence given in the interface specification (section Test mode), reset by
``trst_n``. Its order is what makes it safe:

- On entry the domains are reset and the macros zeroed while test mode is
  still 0. The resets then reach their flops, and the macro enables are not
  yet held low. The zero pass ends with a read of word 0, because test mode
  freezes each macro's read output, which a capture loads into a scan flop
  (design review, row P2).
- ``scan_en`` is honoured only when test mode and done are both 1, so no shift
  can start before the zero pass ends.
- On exit test mode falls before the reset and zero pass. The clk domain stays
  in reset until ``rst_n`` pulses, so the reference counter and the reference
  source restart together.

Core wrapper
~~~~~~~~~~~~

The block is tested as a core of its own, with its own TAP and scan ports,
so every functional port has a wrapper cell (interface specification,
section Core wrapper): 221 input and 370 output cells. Release 1.2 had none,
and 8,682 of the top's faults could be reached only from the functional
ports, which a tester of the chip does not drive. The cells are mux-D scan
flops of the port's own clock and join the 16 chains in the top's segments.

A port register serves as the cell only where it stands at its pin with
nothing but buffers between. That holds for the reference pin registers,
which stand in a column at the west edge beside their pins, and for the last
stage of each coefficient pipeline, which moves from under its partition to
the east edge, level with its pins. The middle stage stays spread under the
partition, so the strip keeps scan flops within a hop everywhere, and the
long run east is now between the two stages. Each ``coef<p>_valid`` passes
one gate that holds it low in INTEST. The error, ready and AHB-Lite ports
get cells of their own, with a mux in each input and output path.

Placement follows the hop rule. Under ports 1 to 3 the strip's scan flops
lie in its northern part, 430 to 610 um from the south pins, so each error
port's cells stand at the north end of the strip beside the partition's
error inputs, above the port's pins. The AHB-Lite pins stand over the middle
channel, which has no rows, so their cells stand where the channel meets the
strip. A wire from a pin to a cell that stands away from it is in the EXTEST
class of faults below.

The chains grow from 13,426 to 13,636 stages: 12 chains of 852 and 4 of 853.
The test-mode sequencer opens ``scan_out`` after ``FLUSH_CYCLES`` shifts,
which must equal the longest chain exactly: a shorter count lets the state of
each chain's first cells out after the entry, a longer one blanks the first
real unload. The chain check compares the constant with the traced chains.

INTEST and EXTEST are set by SCAN_CTRL bits 2 and 3 through the TAP only,
and act only while test mode is 1. INTEST is the mode of the block's own
patterns (``scan_capture`` sets it by case analysis). EXTEST is for the
chip's interconnect test, and sign-off times it as mode ``extest``: the
launch from the output cells to the pins and the capture from the pins into
the input cells, at the functional clocks and with the functional port
budgets. The port budgets hold in every mode with the wrapper mux in each
input path.

Production test
~~~~~~~~~~~~~~~

The tester applies scan patterns from the pins, with test mode entered
through the TAP as the interface specification describes (section Test mode).
Once done reads 1, ``tck`` stays low, ``tms`` low and ``trst_n`` high, so the
TAP holds test mode for the whole pattern set.

==================  ========================================================
procedure           tester action
==================  ========================================================
test setup          SCAN_CTRL 0101 (request and INTEST) through the TAP, a
                    read about ten tck cycles later that shows done 0, at
                    least 400 clk cycles, done read back as 1, one flush of
                    the chains
load and unload     ``scan_en`` 1, ``clk`` and ``hclk`` pulsed together from
                    one 40 ns shift clock (25 MHz), one pulse per stage
dead cycle          one shift period with no clock pulse, before and after
                    each capture, in which ``scan_en`` changes
clk capture         one ``clk`` pulse, ``hclk`` held low
hclk capture        one ``hclk`` pulse, ``clk`` held low
clk transition      two ``clk`` pulses 7.3244 ns apart (launch on capture)
==================  ========================================================

Capture pulses one clock domain at a time, so no capture crosses between clk
and hclk. Stuck-at patterns capture with one pulse. Transition patterns are
launched on capture: the first pulse launches the functional response of the
loaded state and the second captures it at the functional period, which is
the ``scan_capture`` mode that sign-off times. The hclk domain gets transition
patterns (two pulses 10 ns apart) only where time allows. ``rst_n`` and
``hresetn`` are held high in shift and capture, so faults that only a reset
pulse would show are listed as undetected.

The read of done at 0 early in the entry tells an entry that started from
one that never did (with clk stopped, done stays 1 and the request reads
back as written). ``scan_out`` stays 0 after entry until the chains have
been shifted through once, so the first load of a pattern set is a flush
with no expected unload.

Inside the chip the block's functional inputs are driven by other logic and
its functional outputs feed other logic. The patterns run in INTEST, so the
core takes its inputs from the input cells and the output cells capture its
outputs. Every functional input is X and no functional output is observed.
Only the scan, clock, reset and TAP pins reach the tester.

``scan_en`` changes only in the dead cycles, valid 16 ns after the shift
clock's edge as the section Scan gives, and scan_shift times it to every
scan flop, clock gate and partition at 40 ns.

Fault models and counting. Faults sit on every pin of every logic cell in
the final netlists, both levels flat, since the top's logic into a partition
is observed only through the partition's flops. We use single stuck-at faults
and, for the clk domain, transition faults (slow to rise and slow to fall) on
the same pins. Faults are collapsed by equivalence, and counts are given both
collapsed and uncollapsed, per level, per unit and for the whole block.

====================  ======================================================
class                 meaning
====================  ======================================================
detected, capture     a capture pattern shows the fault at an output or in
                      the unload
detected, chain test  the flush pattern's own fault simulation shows it
                      (faults of the scan path: scan data pins, lockup
                      latches, ``scan_out`` gates, scan-only buffers)
untestable            proved so: tied, blocked by a test-mode constant, or
                      redundant
macro inputs          wiring and logic that feeds only the macros'
                      functional ports, which neither scan nor BIST reaches
spare                 cells of a spare group that no ECO has taken into
                      service: no path leads from them to any output in any
                      mode, so they are untestable by structure. A spare
                      that an ECO connected is logic
TAP patterns          detected by the TAP patterns that a tester applies to
                      a good die (IDCODE, BYPASS, test-mode entry and exit,
                      wrapper mode changes, a memory BIST run that passes),
                      graded by sequential fault simulation of the final
                      netlist at ``tdo`` and ``scan_out``
EXTEST                between a functional pin and its wrapper cell, which
                      only the chip's interconnect test reaches
aborted, X-masked,    not detected
undetected
====================  ======================================================

Fault coverage is the detected share of all faults. Test coverage leaves out
of the count only the faults proved untestable and the spare cells still in
reserve. The macro-input and EXTEST classes are assigned before the
untestable class, so that a fault in them stays in the count as undetected
even where a test-mode constant blocks it. A memory BIST run with a failing
macro exists only in simulation, with a faulty memory model, so it is a
bench check and faults that only it would detect stay undetected. Aborted and X-masked faults count as
undetected. The targets are judged on uncollapsed counts, for the whole
block, for the top's own faults and for each of the four partitions alone.

The pattern set begins with a chain test of every chain, a flush of 0011
shifted through and out. It finds a broken chain and names it, and it is the
only pattern that detects the faults of the scan path itself. Counting only
capture detections would leave those undetected, and the top could not reach
its target.

X sources. The flops that are not scanned (the first stages of the
synchronizers, the TAP and the test-mode sequencer) are X sources unless the
protocol fixes their value, and every expected bit that an X reaches is
masked. Several synchronizers have a scanned second stage, which holds X
after a capture in its domain. test_mode, done and INTEST are held at 1 by the
protocol. The macros' read outputs are 0 throughout test
mode, since the zero pass ends with a read of a zeroed word while test mode
is still 0. Without that read each macro would keep the last word read in
functional operation, and the first capture and unload would shift
coefficients and reference samples out through scan.

Out of scope. The macros are tested by memory BIST through their BIST
ports. The wires between the functional pins and their wrapper cells are
tested by the chip's interconnect test in EXTEST, and the hand-off lists
their faults.

Targets:

- stuck-at test coverage at least 95% over the whole block, and at least 95%
  of each level's own faults (each partition instance's, and the top's in
  INTEST with the functional ports at X),
- transition test coverage of the clk domain at least 80%,
- fault coverage reported beside both.

The figures come from our own ATPG and fault simulator (``atpg/``). Every
pattern must pass fault-free in gate-level simulation of the final netlists
with the scan cells loaded and read in parallel. The chain test and the first
and last two patterns of each procedure also pass serially through the pins,
with test-mode entry through the TAP. A serial pattern is 854 shift cycles,
about 34 us at 25 MHz but some 15 s of simulation, so the whole set serially
would take hours. A sample of faults that the tool calls detected is forced
into the netlist, and each must make the pattern that the tool names fail.

Spare cells and ECOs. Both levels carry spare groups for metal-only changes
after release, and a change is made on the released routed database as
the integration notes describe (section ECO flow).

Budgets
-------

=================  ==========================================================
item               budget
=================  ==========================================================
uncertainty        setup 3% of each period (0.22 ns for clk), hold 0.05 ns
OCV                5%
port budgets       as given per port in the interface specification
clk insertion      5.1 ns to any flop or macro pin, measured flat
clk skew           0.7 ns across the hierarchy, measured flat
hold-fix buffers   under 8% of cell area in a partition, 10% at the top
static IR drop     1.0% top, 0.6% partition, at 1.0 times the workload
cells              partition 26,000 (limit 36,000), top 13,000 (limit 24,000)
=================  ==========================================================

The cell counts are those of the first synthesis with LANES = 2, without the
buffers and ties that mapping adds (runs, section Synthesis). The plan had
estimated 18,000 and 12,000 before synthesis.
