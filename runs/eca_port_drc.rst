Partition DRC and LVS on the macros
===================================

The whole sign-off run on the stitched partition (make from commit ecd2bff,
``build/signoff/eca_port``) found 60,524 M1.b and 6,336 M1.e markers and
125,398 LVS faults where wires touch the SRAMs' inner Metal1, reported at
x = 359.09 um, the middle of the macros (7.68 to 710.51 um).

Diagnosis, from the DEF, the GDS and the marker database of that run:

- The floorplan placed the macros but kept every standard-cell row across
  the full core width (``ROW ROW_0 CoreSite 7680 7560 N DO 2245``).
  ``add_pdn_stripe -followpins`` draws a Metal1 rail on every row edge, so
  148 rails (37 per macro), about 45,459 um2 of top-cell Metal1, lay on the
  macros' own Metal1. The SRAM's LEF obstructs all of Metal1, but neither
  the grid generator nor the router checks special wires against it.
- Every M1.b and M1.e marker lies inside a macro and within 0.3 um of such a
  rail; only 46 of them lie near x = 359 um. LVS names each overlap by its
  centre, which is where the middle of the macro came from.
- No router wire is on Metal1, no grid via stack stands inside a macro, and
  the stream merge is sound (sign-off's gds checks pass).

Fix: ``flow/floorplan_port.tcl`` removes the rows under the macros and their
5 um side keep-outs (``cut_rows``), and ``flow/pdn_port.tcl`` stops the
stage if any VDD or VSS Metal1 wire overlaps a macro. That check failed on
the old floorplan (``VDD Metal1 wire (7680 343760) (1085280 344200) crosses
macro lane1.u_bank_coef1/macro.u_sram``) and passes on the new one.

.. list-table::
   :header-rows: 1

   * - run
     - M1.b
     - M1.e
     - LVS faults at the macros
   * - ecd2bff, whole sign-off run
     - 60,524
     - 6,336
     - 125,398
   * - the final database of that run with the rows cut and the 156 rails
       rebuilt, streamed again; ``signoff --only drc,lvs``
     - 0
     - 0
     - 0
   * - make from the fixed scripts to GDS (partition only);
       ``signoff --only drc,lvs`` and ``placement,macros,grid,routing,antenna``
     - 0
     - 0
     - 0 (all five other checks pass)

The rebuild's timing was not judged in that run.
