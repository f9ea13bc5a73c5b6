Placement of the two-lane build
===============================

The committed flow of commit ed274d7 was run from a clean clone by ``make test``
(synthesis, floorplan with the ten macros, grid, scan replacement, placement and its
repair, eight threads). Timing is read from the flow's own report at the slow corner
with ideal clocks and placement parasitics, before any setup repair beyond the flow's
placement step.

.. image:: place-lanes2.png

The outer rows hold T0, T1 and S0 in the north and S1 to S3 in the south. The work banks
face the band, the pin channels between the outer and inner rows are capped by hard
blockages that leave 30% of each channel open, and the band between the work banks is
271 um tall. Scan flops (blue) gather near the work banks and in the channels, where the
capture registers of the macros sit.

Lines from ``3_detailed_place.rpt`` and the placement log::

   worst slack max -0.05
   tns max -0.05
   clk period_min = 8.74 fmax = 114.39
   Design area 1412926 um^2 74% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 1,692.48 x 1,130.22 um (aspect 1.50)
   * - placed cells (fill excluded)
     - 45,001, all 3,385 flops as scan flops
   * - utilization, cells over core less macros
     - 55.0% (the specification's 56%)
   * - utilization with the macros (sign-off's figure)
     - 73.9%
   * - setup WNS / TNS, slow corner
     - -0.05 ns / -0.05 ns
   * - hold, slow corner
     - -0.72 ns at the work banks' ``B_DIN`` (no clock tree, no hold repair yet)

The worst setup path runs from the metric unit's sum into the search controller's next
rate, 8.07 ns of arrival against 8.02 ns required. The hold misses are the macro input
hold of the specification's clocking section, which the macro clock lead and delay cells
are planned to cover after the tree is built.

The floorplan check passed with no failure on this database, and failed with six on a
copy where W2 is turned to R90. ``signoff run --early`` gave SIGNOFF PARTIAL with sdc,
constrained and exceptions passing in every mode.

The check first failed on this flow with 7,660 supply pins left off the supply nets: the
buffers that placement repair adds were never joined to VDD and VSS. The flow now runs
``global_connect`` after detailed placement.

Not checked here: the scan chains (replaced, not yet stitched, so 6,770 scan inputs
float), the clock tree, routing, congestion and the ``bist`` and ``shift`` modes' slack.
