Runs
====

One row per decisive run. Times are slow-corner figures from the flow's own reports,
except where a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - trial synthesis, LANES 4
     - 516651c
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.784
     - trial-synthesis
   * - trial synthesis, LANES 2
     - 516651c
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.518
     - trial-synthesis
   * - place-lanes2
     - ed274d7
     - detailed placement
     - -0.05
     - -0.05
     - -0.72
     - not routed
     - not routed
     - 0.610 (55.0% of core less macros)
     - place-lanes2
   * - cts-2
     - c311c58
     - clock tree
     - -0.65
     - -0.66
     - +0.02 (fast)
     - not routed
     - not routed
     - 61.0% of core less macros
     - cts-grt-lanes2
   * - grt-4
     - c311c58
     - global route (failed)
     - n/a
     - n/a
     - n/a
     - 156
     - not routed
     - 61.0% of core less macros
     - cts-grt-lanes2
