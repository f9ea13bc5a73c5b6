Clock tree and global routing of the two-lane build
===================================================

The flow of commit c311c58 was run on seven threads from placement to global routing.
Timing figures are single-corner readings on placement parasitics, because in a
two-corner session the latencies behind the clock gates came out about twice as long
at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Cause and fix
   * - place, final
     - placement
     - -0.115 / -0.24 (ideal clocks)
     - -0.68 (ideal clocks)
     - n/a
     - ``scan_en`` stayed at a fanout of 3,392 because repair skips a net held by case
       analysis; the case analysis is lifted for that repair. Spare cells kept off the
       supplies by dont_touch; released around ``global_connect``.
   * - cts-1
     - clock tree
     - -5.15 / -24.3
     - +0.10
     - n/a
     - Setup repair strung 42 buffers on ``s_axis_tuser``, and the macro branch was
       measured on falling edges and overshot. Chained repair buffers are now removed
       and the lead is measured on rising edges.
   * - cts-2
     - clock tree
     - -0.65 / -0.66
     - +0.24 slow, +0.02 fast
     - n/a
     - One path left: the input unit's clock-gate enable, whose gate is clocked near
       the root (about 1.05 ns) while its enable comes from ``s_axis_tuser`` through
       eleven levels at the full tree depth.
   * - grt-1
     - global route, failed
     - n/a
     - n/a
     - 1,619
     - A layer adjustment of 0.15 left two of three TopMetal1 tracks in a gcell.
       TopMetal1 now 0, Metal4 and Metal5 0.1.
   * - grt-2 to grt-4
     - global route, failed
     - n/a
     - n/a
     - 169, then 156
     - Mostly horizontal on Metal5 along the edges of the gap between W2 and W3
       (x 600 to 712 um and 999 to 1,100 um, y 50 to 400 um), where the read data of
       S1 and S3 and the crossbar words run along the south rows to reach the gap.

Macro clock lead on the cts-2 database (``scripts/check_clock_lead.tcl``): 1.072 ns at
slow and 0.423 ns at fast, against the planned 1.0 and 0.45 ns, with the registers
spread -0.25 to +0.28 ns about their mean at slow. The check passes, and fails on the
placed database without a tree (5.41 ns).

Utilization after the tree is 61.0% (``scripts/check_utilization.tcl`` fails it): the
tree's 462 ``sg13g2_buf_16``, the scan-enable buffers, hold buffers and spares add 4.8
points. Spare coverage fails at 222.9 um, because legalization moved one cell of twelve
groups out of the capped channels. Decap filled every row gap of 1.92 um or more on a
test database.

Next: widen the gap between W2 and W3 or move S2 off its edges and keep the south buses
on TopMetal1 across the work banks, keep spare groups out of the channels, size the
outline again for the tree, and give the input unit's clock gate its own clock skew.
Not run: detailed routing, fill, GDS and the whole sign-off run.
