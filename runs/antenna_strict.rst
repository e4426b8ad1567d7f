Stricter antenna deck on both levels
====================================

The kit's antenna deck marks a net as protected when any diffusion joins
it, at whatever metal. We run it with each layer's ratio set to zero only
where diffusion is joined through that layer or below (``make
check-antenna-strict``, ``checks/antenna_strict.sh``). The limit is the
kit's 200 for the cumulative metal ratio.

Cause
-----

The deck works on the hierarchy. A net that stays inside ``eca_port`` is
reported once, in cell ``eca_port``, for all four instances, with its
coordinates in the partition's frame. On the 1.0 top the 20 SRAM gate shapes
carry partition coordinates (x 333 to 385 um), which read as the top's lie
inside ``u_port0``. The partition's own GDS gives the same 20 shapes with the
same ratios, so all four partitions have them.

The ten nets are SRAM address inputs, nine on the reference banks and
``B_ADDR[5]`` of ``lane1.u_bank_coef1``. The deck counts the macro's own
metal behind each pin, which the SRAM's LEF gives as
ANTENNAPARTIALMETALAREA (at the address pins a ratio of 44 to 82 on Metal2
and up to 20 on Metal3). check_antennas leaves it out. For
``lane1.u_bank_ref1`` A_ADDR[5] it reads 0.95 on Metal2 and a cumulative
190.2 on Metal4, where the deck reads 67.3 and 257.5. The partition's repair, at a margin of 30% on global routes and
10% on the final wires, passed every one of them.

The two shapes in cell ``eca`` are behind ``u_port2/beat_step[11]`` (pin at
partition x 1027.2 um). check_antennas, given the partition's gate area,
reads 152.8 of top Metal2 in front of the pin, with the top's diode joined
only on Metal3. The partition's Metal2 behind the pin adds 55.3 (its own
report), and the deck reads 212.8. Without antenna values in the abstract,
check_antennas at the top judged none of the 576 partition inputs, and
sign-off noted that.

Changes
-------

- ``flow/route_global.tcl``: before global routing the partition puts a
  diode beside every SRAM input that logic drives (408, tie nets left out)
  and beside each of its inputs (144).
- ``flow/lef_antennas.tcl``, called from ``flow/abstract.tcl`` and
  ``flow/handoff_views.tcl``: every signal pin of the partition's abstract
  and of the top's hand-off LEF carries the gate area and the diffusion on
  its net, from the cells' LEFs. ``flow/handoff_lef.tcl`` fails on a pin
  without them.
- ``checks/antenna_strict.sh`` and ``.py``: the deck is written into the
  run's folder from the kit's, each edit is checked, and the check fails on
  any marker, a missing tool, deck or report, a line it cannot read, or an
  error in klayout's log.

With the new abstract, check_antennas on the 1.0 top DEF judges 576
partition pins it skipped before (20,685 nets against 20,435). The highest
ratio at a partition pin with no diffusion yet joined is 152.8, at
``u_port2/beat_step[11]`` on Metal2. Sign-off's antenna check on the rebuilt
top (``signoff_runs/eca_antenna``) passes and no longer notes the partition's
inputs as unchecked.

Runs
----

All in this worktree's build folder, on four threads for the flow, klayout
on one or two.

.. list-table::
   :header-rows: 1

   * - layout
     - run
     - markers
     - gate shapes
     - worst ratio
   * - 1.0 partition GDS
     - ``strict_closing/eca_port``, 6 min
     - 90
     - 20
     - 257.5
   * - 1.0 top GDS
     - ``strict_closing/eca``, 15 min
     - 102
     - 22 (20 in cell ``eca_port``)
     - 257.5
   * - rebuilt partition
     - ``own_checks/antenna_strict/eca_port``, 7 min
     - 20
     - 4
     - 248.9
   * - rebuilt partition, limit lowered to 100
     - ``own_checks/antenna_strict/bad/lowered``
     - 2,086
     - 462
     - 248.9
   * - rebuilt top
     - ``own_checks/antenna_strict/eca``, 16 min
     - 20
     - 4 (all in cell ``eca_port``)
     - 248.9

The 1.0 runs used the deck exactly as the sign-off help gives it, so they
list no gates under 200. On the rebuilt partition 146 gates lie between 150
and 200. ``make check-antenna-strict-bad`` failed as it must on the lowered
limit, on a klayout that does not exist, on a kit without the deck and on a
report cut short. A first run of the check wrote no report at all: klayout
took the relative report path from the GDS's folder, logged the failed
write and exited 0. The summary failed on the missing report, and the
script now passes absolute paths and fails on any error in klayout's log.

What is still open
------------------

On the rebuilt top no marker is left in cell ``eca``, so the two gates
behind ``u_port2/beat_step[11]`` are cleared. ``make check-antenna-strict``
fails on both levels for the one partition net below, and 379 gates of the
top lie between 150 and 200.

The rebuilt partition keeps one failing net, ``net12280`` into
A_BIST_ADDR[4] and B_BIST_ADDR[4] of ``lane1.u_bank_coef1`` (248.9 and
243.5, Metal3 167.4). Its two diodes were legalized 54 um from the pins,
behind the 20 um keep-out and the rows in front of it, and the router joined
them on Metal4. The rows in front of the pins were full, so diodes went
where there was room, and 27 of the 408 ended on a net that later repair
had split from the SRAM. Placing the diodes as fixed cells in the first row
past the keep-out, and adding them again after repair, was not run.

Repair on the rebuilt partition ended worse than in 1.0. Sign-off's slack
check (``signoff_runs/eca_port``, antenna, routing, electrical and slack
only) fails by 0.094 ns at the slow corner on one endpoint,
``u_sched/sample_q[20]_reg`` to ``update[1].u_lane/high_iq[5]_reg``, whose
path holds 26 ``rebuffer`` cells in series from setup repair on global
routes. The antenna, routing and electrical checks pass. Sign-off's DRC and
LVS were not run on the rebuilt layouts.

Second repair: SRAM antenna views
---------------------------------

We let the router's own repair count the macro's wiring instead of placing
diodes ahead of it. ``flow/route_global.tcl`` writes a copy of the SRAM's
LEF into the build folder and routes the four SRAMs on it. In the copy each
input's gate area G becomes G (1 - m / 200), where m is the macro's own
ratio at the pin, the larger of its summed ANTENNAPARTIALMETALAREA over G
and its ANTENNAMAXAREACAR. A cumulative ratio of 200 in check_antennas is
then one of 200 in the deck, and since the cut is an area it adds up on a
net with several SRAM gates. m runs from 4.4 (B_BM) to 84.8 (A_ADDR[3],
with 3.9 um2 of Metal3), and the copy changes 310 gate areas on 308 pins
(``5_1_grt_sram_antennas.rpt``). The hold stage returns the instances to the
kit's views and drops the copy, so the final database, the GDS and the
abstract know only the kit's LEF. The copy changes antenna areas only, so
placement, the tree and the timing repairs do not see it.

The repair's margins stay as they were (30% on global routes, 10% on the
final wires). An SRAM net that check_antennas passes reads at most 200 in
the deck, and one that it repaired on the final wires about 188. From the
logs::

  5_1_grt  [INFO GRT-0012] Found 66 antenna violations.
  5_1_grt  [INFO GRT-0302] Inserted 26 jumpers for 24 nets.
  5_1_grt  [INFO GRT-0015] Inserted 75 diodes.
  5_route  [INFO ANT-0002] Found 6 net violations.
  5_route  [INFO GRT-0015] Inserted 15 diodes.
  5_route  [INFO ANT-0002] Found 0 net violations.

Results
~~~~~~~

All on the partition alone, in this worktree's build folder
(``make THREADS=4 gds-eca_port``, about 33 min of running from synthesis).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 partition
     - first repair
     - SRAM antenna views
   * - strict deck markers / gate shapes
     - 90 / 20
     - 20 / 4
     - 0 / 0
   * - worst ratio, SRAM gate
     - 257.5
     - 248.9
     - 184.9
   * - worst ratio, any gate
     - 257.5
     - 248.9
     - 199.0
   * - gates over 150 (SRAM)
     - not listed
     - 146
     - 113 (12)
   * - sign-off setup, slow
     - +0.2
     - -0.094
     - +0.222
   * - router DRC, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0

The deck's run is ``own_checks/antenna_strict/eca_port`` (``make
check-antenna-strict STRICT_LEVELS=eca_port``, 6 min), sign-off's is
``trial_signoff`` (antenna, routing, electrical and slack only). Sign-off's
worst slack at each corner, over all four modes:

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - slow
     - +0.222
     - +0.060
   * - typical
     - +1.335
     - +0.083
   * - fast
     - +1.696
     - +0.032

The flow's own final report reads setup +0.033 and hold +0.047 at the slow
corner and hold +0.023 at the fast one, against -0.000, +0.039 and +0.028
for release 1.0. The layout holds 93 diodes (78 from global routes, 15 from
the final wires), 26 of them on SRAM nets, and 13 rebuffer cells. It has
32,972 cells, 466,626 um2 of cell area and a utilization of 52.1%.

The worst gate, at 199.0, is the input of a column repeater in
``u_bist_collar`` (``net11020``), not an SRAM. check_antennas reads the
standard cells as the deck does, and repairs only over 200, so such a gate
can stand just under the limit; the next at 196.3 is a hold buffer on
``ref_read_address[12]``.

Both guards were seen to fail, each in a session of its own on the
partition's floorplan database. With the limit cut to 100, the copy is
refused at A_ADDR[3], whose own ratio then leaves no room. Given a buffer
in place of the kit's SRAM, the swap back stops at
``lane1.u_bank_coef1/macro.u_sram``.

Not run: sign-off's DRC and LVS on this layout, the bad inputs of the
strict check, and the top on this partition. The diode count of release
1.0 was not taken here, so the table gives no diodes for it.

What release 1.1 takes
----------------------

Release 1.1 takes the antenna areas in the partition's abstract and in the
top's hand-off LEF, the strict check with its bad inputs, and the second
repair (SRAM antenna views). It does not take the diodes of the first
repair, which left one net over the limit and cost 0.094 ns of setup at
sign-off. On the release build (``runs/release_1_1.rst``) the strict deck
gives 0 markers on both levels, with a worst ratio of 199.0 in the
partition (113 gates over 150) and 199.7 at the top (311 gates over 150),
and sign-off's DRC, LVS and antenna checks pass at the partition.
