Top rebuild with the core wrapper
=================================

The top was rebuilt from its RTL with the wrapper cells, on release 1.1's
partition (its database and views unchanged, ``make
check-partition-release``). Synthesis gave 3,344 scan flops in the top, 210
more than release 1.1: the 120 error input cells, 4 ready cells, 52 AHB-Lite
input and 34 output cells. The reference pin registers and the
coefficient pipelines' last stage were already scan flops, so 13,636 chain
stages in all, cut into 12 chains of 852 and 4 of 853, which is the
``FLUSH_CYCLES`` of the test-mode sequencer.

Placement
---------

The first placement put the new cells into regions of their own. Global
placement diverged (``GPL-0305``) with the coefficient output registers in
an 80 um region at the east edge and the eight western scan output gates in
a region of the north margin:

.. code-block:: text

   2110 |   0.2708 |  1.810930e+06 |   -0.00% |  2.68e+24 |  (coef_out)
   2110 |   0.4703 |  1.810930e+06 |   -0.00% |  2.65e+31 |  (scan_out_west)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Both sets now skip the placer's regions. After global placement each
coefficient output register, with the INTEST gate of each valid and any port
buffer, is set level with its pin at the east edge, row by row from the edge
inwards (340 cells), and the western scan output gates below their pins in
the north margin (``flow/place_lower.tcl``). The eastern gates joined the
TAP's region over the eastern channel. The error and AHB-Lite cells keep
regions at the north end of the strip, and the reference pin registers a
column at the west edge.

Chains
------

With the last stage at the east edge the strip's north band under
``u_port0`` to ``u_port2`` held only the pipelines' middle stage, 83 flops a
partition. Chains 4 to 12 reach the western two thirds of the top's flops
along that band, and the chain plan found no corridor within 135 um for
three chains:

.. code-block:: text

   top flops cut into runs along the strip, 83 corridor flops after 4 rounds; no corridor within 135 um for chains 9 10 11
   chain 9: 209 top flops (corridor 0), longest hop 2038.1 um, 1 over 150 um

Two changes followed. The error port cells are spread with the middle stage
over their partition's width, to the middle of each channel, so the band has
114 flops a partition and no gap at the channels. The chain that ends on the
hclk flops is chosen again in every round of the plan, because the
corridors move the runs (chain 11 had kept an hclk end 1,174 um from its
run). The third stitching gave every hop within 135 um:

.. list-table::
   :header-rows: 1

   * - stitching
     - chains without a corridor
     - hops over 150 um
     - longest hop
   * - first
     - 9, 10, 11
     - 5
     - 2,038 um
   * - error cells spread
     - 7
     - 3
     - 1,176 um
   * - spread to the channels, hclk end chosen each round
     - none
     - 0
     - 134.3 um

The partition's stitching stage ran again on the new ``scan_order.py`` and
wrote a database identical to release 1.1's.

Routing and the ECO stage
-------------------------

The first routed top failed sign-off's electrical check in every mode
(``signoff run --only timing,logic`` on a copy of the database):

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 13 pins over; worst u_wrap_ahb_in/_269_/B 3.519 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 8 pins over; worst u_tap/wire6135/X 492.6 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -1.1608 ns (at least 0), ahb_haddr[5] to u_ahb/ahb_hrdata[25]_reg/D

The top's second ECO stage (``flow/route_eco.tcl``) repairs slew on the
extracted wires. It put ``sg13g2_buf_1`` buffers on the AHB-Lite and TAP
nets where they cross the middle and eastern channels. The channels have no
rows, so legalization moved each to one end of its channel, and a buf_1 then
drove the whole channel wire (0.43 pF, 2.7 ns of slew). Every buffer new in
that stage that stands off the rows is now an 8x buffer (nine in this
build). Slew, capacitance and the AHB-Lite paths then passed; eleven power
estimate registers behind ``u_ref_in/beat_pair`` still missed by up to
0.143 ns, 50 ps worse than the stage's own estimate, so the stage now
repairs setup within 0.2 ns instead of 0.05 ns.

The stage's antenna loop left two channel nets at a Metal2 ratio of 212
(limit 200) after five rounds, with five diodes on each: the kit's rule
counts that ratio without the diffusion. Routed again with a jumper
(``repair_antennas -jumper_only``, in a scratch session on the stage's
database) both cleared, so the stage now routes every violating net again
with jumpers first and adds diodes only for what remains.

.. list-table::
   :header-rows: 1

   * - database
     - electrical
     - worst setup, slow
     - antenna violations
   * - first route
     - 13 slew and 8 capacitance misses a mode
     - -1.161 ns (AHB-Lite inputs)
     - 2
   * - 8x channel buffers
     - pass
     - -0.143 ns (power estimates)
     - 2
   * - setup margin 0.2 ns, jumper stage (run A)
     - pass
     - -0.0097 ns (one power estimate endpoint)
     - 0
   * - fanout buffers within 0.3 ns made 4x (44)
     - pass
     - -0.0095 ns (the same endpoint)
     - 0
   * - fanout buffers within 0.6 ns made 4x (149, run B)
     - pass
     - 0 (borrowing lockup latches only)
     - 0

The first jumper attempt inside the ECO stage rerouted all ten violating
nets together and left the same two; routed again one stage later, on their
own, both cleared, so that step is a stage of its own (``5_4_antenna``),
which fails if any violation is left.

The power estimate endpoint is fed by the reference pair count through a
tree of buf_1 fanout buffers. The ECO stage reads the extracted wires
without sign-off's capacitance scaling and saw the path with room, so a
threshold of 0.3 ns left the tree out; at 0.6 ns it was sized.

Sign-off
--------

Run A is the whole run on the database of commit dba3ee0 (started 02:12,
DRC 5,402 s), without ``--record``. Run B is ``signoff run --only
timing,logic,layout`` and a run of LVS alone on the database of the flow at
commit 511dd3c, built from run A's routed stages in a folder of its own.

.. list-table::
   :header-rows: 1

   * - check
     - run A
     - run B
   * - slack (105 items)
     - 101; setup -0.0097 ns at one endpoint in func, scan_capture, mbist
       and extest
     - 105; setup 0 at the lockup latches, hold +0.071 ns
   * - crossings
     - 23 of 24; the scan_out entry named the bus slave, while the hclk
       chain ends on a bus wrapper cell
     - pass, with the entry naming ``u_wrap_ahb_out``
   * - electrical, antenna, clocks, sdc, constrained, exceptions, corners,
       parasitics
     - pass
     - pass
   * - equiv, rtl, structure, size
     - pass
     - pass
   * - placement, macros, grid, routing, power, IR
     - pass; IR 0.81%, 255.9 mW
     - pass; IR 0.81%
   * - bench, coverage, mutants, gatesim
     - pass; mutants 27 of 30 and 17 of 20
     - not run
   * - DRC / LVS
     - pass / pass
     - not finished at this record / pass
   * - record
     - fails: ``runs/signoff.csv`` holds release 1.0's top
     - not run
   * - levels
     - open: the partition's mutant draw
     - not run

Own checks on run A's database pass but for flat timing (-0.142 ns on the
power estimate path, kit's Liberty), the stricter antenna deck (32
markers on 6 shapes, worst ratio 249.5) and the top's scan shift
simulation. An earlier version of this record listed that simulation as
passing; its log on run A's build reads "test mode not entered", since its
bench still shifted a two-bit SCAN_CTRL into the four-bit register. The
bench was corrected after the release build, where it failed the same way
(``runs/release_1_3.rst``). Flat timing passes on run B's
database in every mode and corner. On run B's database the strict deck
finds 20 markers on 4 shapes (worst ratio 251.6 at 562.1, 444.7 um, in the
power-estimate region), so it stays open. Run B's DRC run had not ended
when this record was written.

Not run in this round: the clean release run, the ports-driven ATPG
figures, the hand-off views of the rebuilt top and the ATPG on run B's
database.
